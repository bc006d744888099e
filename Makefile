# Heron-RSV verifier slice

# Stage files, in build/flow:
#   1_synth.v                       synthesis
#   2_floorplan.odb, .def           outline, macros, pins, taps, power grid, scan flops
#   3_1_global.odb, .def, .v        global placement, scan chains stitched (scan_chains.txt)
#   3_2_repair.odb, .def            slew, load and fanout repair
#   3_place.odb, .def, .v           detailed placement
#   4_cts, 5_route, 6_final         clock tree, routing and final database (flow/back_end.mk)
# DESIGN=rsv_slice8 builds the eight-engine derivative in build/flow8 with the same targets, and
# DESIGN=rsv_slice8_g1094 its 1093.75 MHz speed grade in build/flow8g, and DESIGN=rsv_slice8_a1 its metal stepping A1
# in build/flow8a1, from the frozen sources patched in build/flow8a1/src. DESIGN=rsv_slice8_b0 builds the full-layer
# stepping B0 in build/flow8b0 from the frozen sources patched in build/flow8b0/src, and DESIGN=rsv_slice8_b1 the
# functional metal stepping B1 in build/flow8b1 from B0's routed database and the sources patched in build/flow8b1/src.
DESIGN ?= rsv_slice
ifeq ($(DESIGN),rsv_slice)
FLOW_DIR := build/flow
NUM_ENGINES ?= 6
RTL_FILES = rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv rtl/rsv_slice8.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETUP := flow/rsv_slice/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice/setup.tcl flow/common/procs.tcl $(LAYOUT_TOOL_FILES)
else ifeq ($(DESIGN),rsv_slice8)
FLOW_DIR := build/flow8
NUM_ENGINES :=
RTL_FILES = rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETUP := flow/rsv_slice8/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice8/setup.tcl flow/rsv_slice/setup.tcl flow/common/procs.tcl $(LAYOUT_TOOL_FILES)
else ifeq ($(DESIGN),rsv_slice8_g1094)
FLOW_DIR := build/flow8g
NUM_ENGINES :=
RTL_FILES = rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETUP := flow/rsv_slice8_g1094/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice8_g1094/setup.tcl flow/rsv_slice8/setup.tcl flow/rsv_slice/setup.tcl flow/common/procs.tcl \
	flow/common/port_reference.tcl \
	$(LAYOUT_TOOL_FILES)
else ifeq ($(DESIGN),rsv_slice8_a1)
FLOW_DIR := build/flow8a1
NUM_ENGINES :=
DESIGN_TOP := rsv_slice8
RTL_FILES = $(addprefix $(FLOW_DIR)/src/,rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC := constraints/rsv_slice8.func.sdc
SHIFT_SDC := constraints/rsv_slice8.shift.sdc
SYNTH_SDC := constraints/rsv_slice8.func.sdc
PIN_ORDER := flow/rsv_slice8/pin_order.txt
PIN_TABLE := doc/pin_order_rsv_slice8.rst
FLOW_SETUP := flow/rsv_slice8_a1/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice8_a1/setup.tcl flow/rsv_slice8/setup.tcl flow/rsv_slice/setup.tcl flow/common/procs.tcl \
	$(LAYOUT_TOOL_FILES)
else ifeq ($(DESIGN),rsv_slice8_b0)
FLOW_DIR := build/flow8b0
NUM_ENGINES :=
DESIGN_TOP := rsv_slice8
RTL_FILES = $(addprefix $(FLOW_DIR)/src/,rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC := constraints/rsv_slice8.func.sdc
SHIFT_SDC := constraints/rsv_slice8.shift.sdc
SYNTH_SDC := constraints/rsv_slice8.func.sdc
PIN_ORDER := flow/rsv_slice8/pin_order.txt
PIN_TABLE := doc/pin_order_rsv_slice8.rst
FLOW_SETUP := flow/rsv_slice8_b0/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice8_b0/setup.tcl flow/rsv_slice8/setup.tcl flow/rsv_slice/setup.tcl flow/common/procs.tcl \
	$(LAYOUT_TOOL_FILES)
else ifeq ($(DESIGN),rsv_slice8_b1)
FLOW_DIR := build/flow8b1
NUM_ENGINES :=
DESIGN_TOP := rsv_slice8
RTL_FILES = $(addprefix $(FLOW_DIR)/src/,rtl/rsv_pkg.sv $(filter-out rtl/rsv_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC := constraints/rsv_slice8.func.sdc
SHIFT_SDC := constraints/rsv_slice8.shift.sdc
SYNTH_SDC := constraints/rsv_slice8.func.sdc
PIN_ORDER := flow/rsv_slice8/pin_order.txt
PIN_TABLE := doc/pin_order_rsv_slice8.rst
EQUIV_CANDIDATE := $(FLOW_DIR)/1_synth.v
FLOW_SETUP := flow/rsv_slice8_b1/setup.tcl
LAYOUT_SETTINGS = flow/rsv_slice8_b1/setup.tcl flow/rsv_slice8_b0/setup.tcl flow/rsv_slice8/setup.tcl \
	flow/rsv_slice/setup.tcl flow/common/procs.tcl $(LAYOUT_TOOL_FILES)
else
$(error DESIGN is rsv_slice, rsv_slice8, rsv_slice8_g1094, rsv_slice8_a1, rsv_slice8_b0 or rsv_slice8_b1, not $(DESIGN))
endif
export FLOW_DIR FLOW_SETUP
FUNC_SDC ?= constraints/$(DESIGN).func.sdc
SHIFT_SDC ?= constraints/$(DESIGN).shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
IMAGE_PNG := doc/images/$(if $(filter rsv_slice,$(DESIGN)),layout.png,layout_$(DESIGN).png)

# The speed grade is the eight-engine block: same cell, netlist, pins and outline
ifeq ($(DESIGN),rsv_slice8_g1094)
DESIGN_TOP := rsv_slice8
SYNTH_SDC := constraints/rsv_slice8.func.sdc
PIN_ORDER := flow/rsv_slice8/pin_order.txt
PIN_TABLE := doc/pin_order_rsv_slice8.rst
else ifeq ($(filter rsv_slice8_a1 rsv_slice8_b0 rsv_slice8_b1,$(DESIGN)),)
DESIGN_TOP := $(DESIGN)
SYNTH_SDC := $(FUNC_SDC)
PIN_ORDER := flow/$(DESIGN)/pin_order.txt
PIN_TABLE := doc/$(if $(filter rsv_slice,$(DESIGN)),pin_order.rst,pin_order_$(DESIGN).rst)
endif
VIEW_CELL := $(DESIGN_TOP)
.PHONY: bench-compare derivative grade stepping stepping-b0 stepping-b1 derive-pin-order spare-check all synth floorplan global place bench engine-bench xprop ci ci-flow ci-signoff check-floorplan pin-table early equiv image clean-flow FORCE
all: gds views eco-gds eco-views derivative grade stepping stepping-b0

# Build the eight-engine derivative and its views
derivative:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8 gds views

# Build the speed grade and its views
grade:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_g1094 gds views

# Build the metal stepping A1, its reference synthesis and its views
stepping:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_a1 synth gds views

# Build the full-layer stepping B0 and its views
stepping-b0:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_b0 gds views

# Build the metal stepping B1, its reference synthesis and its views
# B1's stage was written for B0's database of release 1.4 and stops at its slew check, so neither the default
# target, make signoff nor CI runs it.
stepping-b1:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_b1 synth gds views

include tools/tools.mk

# Rewrite a stamp only when the content of its inputs changes, so that stages follow content, not dates
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

# Synthesize
$(FLOW_DIR)/synth.hash: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIZE))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.hash
	@echo "synth: $(DESIGN_TOP), $(words $(RTL_FILES)) RTL files"
	$(SYNTHESIZE) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040" $(FLOW_DIR)/1_synth.log || true
	@head -4 $(FLOW_DIR)/synth_cells.rpt | tail -1

synth: $(FLOW_DIR)/1_synth.v

# Build floorplan, grid and scan flops
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/1_synth.v $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/common/floorplan.tcl \
		flow/rsv_slice/floorplan.tcl $(PIN_ORDER) flow/common/pin_order.tcl flow/common/pdn.tcl flow/common/scan.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.hash
	@echo "floorplan: running, log in $(FLOW_DIR)/2_floorplan.log"
	$(LAYOUT_RUN) flow/common/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	@grep -E "^(floorplan|check|scan):" $(FLOW_DIR)/2_floorplan.log

floorplan: $(FLOW_DIR)/2_floorplan.odb

# Place globally and stitch scan
$(FLOW_DIR)/global.hash: $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/common/global_place.tcl \
		flow/common/scan.tcl flow/common/spares.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/global.hash
	@echo "global placement: running, log in $(FLOW_DIR)/3_1_global.log"
	$(LAYOUT_RUN) flow/common/global_place.tcl > $(FLOW_DIR)/3_1_global.log 2>&1 || { tail -20 $(FLOW_DIR)/3_1_global.log; exit 1; }
	@grep -E "^(check|scan: [0-9]|worst|tns)" $(FLOW_DIR)/3_1_global.log

$(FLOW_DIR)/3_1_global.v $(FLOW_DIR)/3_1_global.def: $(FLOW_DIR)/3_1_global.odb

global: $(FLOW_DIR)/3_1_global.odb

# Repair and legalize
$(FLOW_DIR)/place.hash: $(FLOW_DIR)/3_1_global.odb $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/common/detail_place.tcl \
		flow/common/spares.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.hash
	@echo "placement: running, log in $(FLOW_DIR)/3_place.log"
	$(LAYOUT_RUN) flow/common/detail_place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	@grep -E "^(check|worst|tns|Design area|spares: [0-9])" $(FLOW_DIR)/3_place.log

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/3_place.odb

place: $(FLOW_DIR)/3_place.odb

# Check floorplan and scan targets
CHECK_DEF ?= $(FLOW_DIR)/3_1_global.def
CHECK_STAGE ?= global
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) FLOW_BUILD=$(FLOW_DIR) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# Check the spare clusters' reach and mix
spare-check: $(CHECK_DEF)
	python3 scripts/spare_check.py $(CHECK_DEF) $(FLOW_SETUP)

# Draw the layout picture from the routed database
image: $(FLOW_DIR)/6_final.odb
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_WORK=$(FLOW_DIR)/image IMAGE_PNG=$(IMAGE_PNG) \
		openroad -no_init -exit -threads 4 flow/common/image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail $(FLOW_DIR)/image.log; exit 1; }
	@grep "^image:" $(FLOW_DIR)/image.log

# Write the pin table of the documents from the pin order
pin-table:
	tclsh scripts/pin_table.tcl $(PIN_ORDER) $(PIN_TABLE)

# Derive the eight-engine pin order from the six-engine one for the frozen derivative die
DERIVATIVE_DIE := 230.796 342.090
derive-pin-order:
	tclsh scripts/derive_pin_order.tcl flow/rsv_slice/pin_order.txt 213.300 315.630 $(DERIVATIVE_DIE) \
		flow/rsv_slice8/pin_order.txt

# Check constraints and taps early
early: $(FLOW_DIR)/3_1_global.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early_$(DESIGN)

# Prove the CI netlist equal
equiv: equiv-run

# Run continuous integration
# Testbench runs and the four-state check of control outputs after reset
BENCH_DESIGN := $(if $(filter rsv_slice8 rsv_slice8_g1094,$(DESIGN)),designs/rsv_slice8.json,design.json)
bench:
	BENCH_DESIGN=$(BENCH_DESIGN) scripts/bench.sh

# Run the twelve runs in both simulators and compare their counts
bench-compare:
	BENCH_DESIGN=$(BENCH_DESIGN) BENCH_COMPARE=1 scripts/bench.sh

# Walk engine unit testbench
engine-bench:
	scripts/engine_bench.sh

xprop:
	scripts/xprop_check.sh

comma := ,
CI_GROUPS_rsv_slice := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
CI_GROUPS_rsv_slice8 := lock$(comma)design$(comma)bench
# The speed grade runs the eight-engine bench, which CI already runs for the derivative
CI_GROUPS_rsv_slice8_g1094 := lock$(comma)design
# A1's checks run in make signoff, since no landing changes its patched copy
CI_GROUPS_rsv_slice8_a1 := lock$(comma)design
CI_GROUPS_rsv_slice8_b0 := lock$(comma)design$(comma)bench
CI_GROUPS_rsv_slice8_b1 := lock$(comma)design$(comma)bench
CI_GROUPS := $(CI_GROUPS_$(DESIGN))
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) --out build/signoff_ci_$(DESIGN)

ci-flow: $(FLOW_DIR)/3_1_global.odb

# Run in this order and stop at the first failure
# Each step's time is printed as it ends, and the total at the end. The grade's layout after global placement
# and A1's steps leave CI for make signoff, because no landing changes their inputs.
CI_STEPS := ci-signoff engine-bench ci-flow check-floorplan early equiv \
	DESIGN=rsv_slice8:ci-signoff DESIGN=rsv_slice8:ci-flow DESIGN=rsv_slice8:check-floorplan \
	DESIGN=rsv_slice8:spare-check DESIGN=rsv_slice8:early \
	DESIGN=rsv_slice8_g1094:ci-signoff \
	DESIGN=rsv_slice8_b0:synth DESIGN=rsv_slice8_b0:ci-flow DESIGN=rsv_slice8_b0:check-floorplan \
	DESIGN=rsv_slice8_b0:spare-check DESIGN=rsv_slice8_b0:early DESIGN=rsv_slice8_b0:equiv \
	DESIGN=rsv_slice8_b0:ci-signoff
ci:
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
		case $$step in *:*) design=$${step%%:*}; target=$${step#*:} ;; *) design=; target=$$step ;; esac; \
		begin=$$(date +%s); \
		$(MAKE) --no-print-directory $$design $$target || { echo "ci: FAIL in $$step"; exit 1; }; \
		echo "ci: $$step took $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "ci: PASS, $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - start )) s"

clean-flow:
	rm -rf $(FLOW_DIR) build/equiv build/signoff_early_$(DESIGN)

-include flow/stepping.mk
-include flow/back_end.mk
