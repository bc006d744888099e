# Back end: clock tree, routing, final database, GDS, hand-off views and sign-off

FLOW_DIR ?= build/flow
ECO_DIR ?= $(FLOW_DIR)/eco
CHECK_DIR ?= build/checks
VIEW_CORNERS := SS TT FF
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLICE_SETUP := flow/rsv_slice/setup.tcl flow/common/procs.tcl
FUNC_SDC := constraints/rsv_slice.func.sdc

.PHONY: cts route final gds views signoff signoff-record own-checks eco eco-gds eco-signoff eco-checks

# Stop with a clear message where the tool commands are missing
tool_commands:
	@test -n "$(LAYOUT_RUN)" || { echo "back end: LAYOUT_RUN is not set, tools/tools.mk gives it"; exit 1; }

# Clock tree
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/common/cts.tcl flow/rsv_slice/clock.tcl $(SLICE_SETUP) $(FUNC_SDC) | tool_commands
	@echo "back end: clock tree, log in $(FLOW_DIR)/4_cts.log"
	@$(LAYOUT_RUN) flow/common/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }
	@grep "^clock:\|^cts:" $(FLOW_DIR)/4_cts.log

# Global and detailed routing
route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/common/route.tcl $(SLICE_SETUP) $(FUNC_SDC) | tool_commands
	@echo "back end: routing, log in $(FLOW_DIR)/5_route.log"
	@$(LAYOUT_RUN) flow/common/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	@grep "^route:\|Number of violations\|worst slack\|tns" $(FLOW_DIR)/5_route.log | tail -8

# Final database and netlist
final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/common/finish.tcl $(SLICE_SETUP) | tool_commands
	@echo "back end: final database, log in $(FLOW_DIR)/6_final.log"
	@$(LAYOUT_RUN) flow/common/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(FLOW_DIR)/6_final.log

# Merged GDS
# Macros have no layout in the kit and stay empty cells.
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/common/stream.py
	@echo "back end: streaming $(FLOW_DIR)/6_final.gds"
	@klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -rd allow_empty=fakeram \
	  -rd "lef_files=$$(echo 'source flow/rsv_slice/setup.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)" \
	  -rd "gds_files=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds"

# Hand-off views, one corner a session
views: $(FLOW_DIR)/views/rsv_slice.lef
$(FLOW_DIR)/views/rsv_slice.lef: $(FLOW_DIR)/6_final.gds flow/common/views.tcl | tool_commands
	@mkdir -p $(FLOW_DIR)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "back end: views at $$corner"; \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/common/views.tcl > $(FLOW_DIR)/views/views.$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views/views.$$corner.log; exit 1; }; \
	done
	@cp $(FLOW_DIR)/6_final.v $(FLOW_DIR)/views/rsv_slice.v
	@cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/views/rsv_slice.gds
	@cp constraints/rsv_slice.func.sdc constraints/rsv_slice.shift.sdc $(FLOW_DIR)/views/
	@ls $(FLOW_DIR)/views

# Sign-off of the base: the command's checks, then the project's own
signoff: $(FLOW_DIR)/6_final.gds
	@echo "back end: signoff run, log in build/signoff.log"
	@signoff run signoff/rsv_slice.toml > build/signoff.log 2>&1; status=$$?; tail -30 build/signoff.log; \
	  $(MAKE) --no-print-directory own-checks DESIGN_DIR=$(FLOW_DIR) HOLD_LISTS="cts route"; checks=$$?; \
	  test $$status -eq 0 -a $$checks -eq 0

# Sign-off with its figures recorded in runs/signoff.csv
signoff-record: $(FLOW_DIR)/6_final.gds
	signoff run signoff/rsv_slice.toml --record

# The project's own sign-off scripts
# Every script runs, and the target fails if any of them failed.
own-checks: | tool_commands
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DESIGN=$(DESIGN_DIR)/6_final.odb \
	    $(LAYOUT_RUN) scripts/clock_check.tcl > $(CHECK_DIR)/clock.$$mode.$$corner.log 2>&1 || failed="$$failed clock_check.$$mode.$$corner"; \
	  grep "^clock_check: \(MISS\|PASS\|FAIL\|$$mode\)" $(CHECK_DIR)/clock.$$mode.$$corner.log; \
	done; done; \
	tclsh scripts/vt_share.tcl $(DESIGN_DIR)/6_final.v || failed="$$failed vt_share"; \
	tclsh scripts/hold_buffers.tcl $(DESIGN_DIR)/6_final.def $(foreach stage,$(HOLD_LISTS),$(FLOW_DIR)/hold_cells.$(stage).txt) $(EXTRA_HOLD_LISTS) || failed="$$failed hold_buffers"; \
	scripts/scan_shift.sh $(DESIGN_DIR)/6_final.v $(CHECK_DIR)/scan_shift || failed="$$failed scan_shift"; \
	if [ -n "$(ECO_CHECK)" ]; then \
	  tclsh scripts/eco_count.tcl $(FLOW_DIR)/6_final.def $(DESIGN_DIR)/6_final.def || failed="$$failed eco_count"; \
	fi; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# ECO on the routed base, in a folder of its own
eco: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/5_route.odb: $(FLOW_DIR)/6_final.odb flow/rsv_slice/eco.tcl eco/rsv_slice.func.sdc $(SLICE_SETUP) $(FUNC_SDC) | tool_commands
	@mkdir -p $(ECO_DIR)
	@echo "back end: ECO, log in $(ECO_DIR)/5_route.log"
	@ECO_START=$(FLOW_DIR)/6_final.odb FLOW_BUILD=$(ECO_DIR) $(LAYOUT_RUN) flow/rsv_slice/eco.tcl > $(ECO_DIR)/5_route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/5_route.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/5_route.log
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_route.odb flow/common/finish.tcl | tool_commands
	@FLOW_BUILD=$(ECO_DIR) $(LAYOUT_RUN) flow/common/finish.tcl > $(ECO_DIR)/6_final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(ECO_DIR)/6_final.log

eco-gds: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/common/stream.py
	@klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$@ -rd allow_empty=fakeram \
	  -rd "lef_files=$$(echo 'source flow/rsv_slice/setup.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)" \
	  -rd "gds_files=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds"

# Sign-off of the ECO database against its own limits
eco-signoff: $(ECO_DIR)/6_final.gds
	@echo "back end: ECO signoff run, log in build/signoff_eco.log"
	@signoff run signoff/rsv_slice_eco.toml > build/signoff_eco.log 2>&1; status=$$?; tail -30 build/signoff_eco.log; \
	  $(MAKE) --no-print-directory own-checks DESIGN_DIR=$(ECO_DIR) CHECK_DIR=build/checks_eco HOLD_LISTS="cts route" \
	    EXTRA_HOLD_LISTS=$(ECO_DIR)/hold_cells.eco.txt ECO_CHECK=1; checks=$$?; \
	  test $$status -eq 0 -a $$checks -eq 0
