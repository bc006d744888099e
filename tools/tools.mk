# Tool command lines, included by the Makefile

SYNTH_THREADS := 4
EQUIV_THREADS := 4

# Synthesize netlist, counts and stages
# The stages guide the equivalence check.
SYNTHESIZE = TMPDIR=/tmp DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(FLOW_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	NUM_ENGINES=$(NUM_ENGINES) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(SYNTH_SDC) \
	gatesyn tools/synth.tcl

# Run one layout stage script
# Each script runs from the root of the checkout, with the router's own options from tools/layout_options.tcl.
LAYOUT_TOOL_FILES := tools/layout_options.tcl
LAYOUT_RUN = env TMPDIR=/tmp FLOW_BUILD=$(FLOW_DIR) LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -exit

# Simulate benches and netlists
# Netlists run without timing checks on four threads, and the top name follows the command.
SIM_RUN = env TMPDIR=/tmp poppy sim
SIM_NETLIST_RUN = env TMPDIR=/tmp poppy sim -nospecify --threads 4 --build-threads 4 --top
export LAYOUT_RUN SIM_RUN SIM_NETLIST_RUN

# Prove the placed netlist equal
# Scan enable is held off and the scan outputs are removed from both designs.
EQUIV_DIR = $(realpath build)/equiv
comma := ,
space := $(subst ,, )
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

EQUIV_CANDIDATE ?= $(FLOW_DIR)/3_1_global.v
equiv-run: $(EQUIV_CANDIDATE) $(FLOW_DIR)/1_synth.v tools/equiv.yaml tools/strip_ports.tcl
	@test -n "$(realpath build)" || { echo "equiv: FAIL, no build folder"; exit 1; }
	@echo "equiv: writing the reference and the candidate in $(EQUIV_DIR)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	TMPDIR=/tmp gatesyn ref --top $(DESIGN_TOP) $(if $(NUM_ENGINES),-G NUM_ENGINES=$(NUM_ENGINES)) --threads $(EQUIV_THREADS) \
		$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	tclsh tools/strip_ports.tcl $(EQUIV_CANDIDATE) $(EQUIV_DIR)/in/candidate.v scan_out
	cp -r $(FLOW_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@TOP@|$(DESIGN_TOP)|g' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving the candidate against the reference"
	cd $(EQUIV_DIR) && TMPDIR=/tmp eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
		if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi
	@echo "equiv: PASS"
