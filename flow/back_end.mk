# Back end: clock tree, routing, final database, GDS, hand-off views and sign-off

FLOW_DIR ?= build/flow
ECO_DIR := $(FLOW_DIR)/eco
CHECK_DIR ?= build/checks
VIEW_CORNERS := SS TT FF
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_SETTINGS ?= flow/rsv_slice/setup.tcl flow/common/procs.tcl
FUNC_SDC ?= constraints/rsv_slice.func.sdc
SHIFT_SDC ?= constraints/rsv_slice.shift.sdc
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_FILES = $(shell echo 'source flow/rsv_slice/setup.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)

# The layout command with the ECO's folder as its build folder
ECO_LAYOUT_RUN = $(subst FLOW_BUILD=$(FLOW_DIR),FLOW_BUILD=$(ECO_DIR),$(LAYOUT_RUN))

.PHONY: cts route hold final gds views eco-views signoff signoff-views signoff-base signoff-eco signoff-derivative signoff-grade signoff-stepping signoff-stepping-b0 signoff-stepping-b1 signoff-disk signoff-record own-checks eco eco-gds tool-commands

# Stop with a clear message where the tool commands are missing
tool-commands:
	@test -n "$(LAYOUT_RUN)" || { echo "back end: LAYOUT_RUN is not set, tools/tools.mk gives it"; exit 1; }

# Clock tree
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/3_place.odb $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/common/cts.tcl flow/rsv_slice/clock.tcl \
		flow/common/scan.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.hash | tool-commands
	@echo "cts: running, log in $(FLOW_DIR)/4_cts.log"
	@$(LAYOUT_RUN) flow/common/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }
	@grep -E "^(clock|cts):|worst slack|tns" $(FLOW_DIR)/4_cts.log | tail -12

cts: $(FLOW_DIR)/4_cts.odb

# Global and detailed routing
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/common/route.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.hash | tool-commands
	@echo "route: running, log in $(FLOW_DIR)/5_route.log"
	@$(LAYOUT_RUN) flow/common/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	@grep -E "^route:|Number of violations|worst slack|tns" $(FLOW_DIR)/5_route.log | tail -8

route: $(FLOW_DIR)/5_route.odb

# Hold after detailed routing, in the eight-engine databases
# The functional mode goes first, then the shift mode, each timed at both corners and repaired to the margin
# of the repair on the global routes.
ROUTED_STAGE := $(if $(filter rsv_slice8 rsv_slice8_g1094 rsv_slice8_b0,$(DESIGN)),5_3_hold,5_route)

$(FLOW_DIR)/hold.hash: $(FLOW_DIR)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/common/hold_restore.tcl \
		flow/common/extract_rc.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/5_3_hold.odb: $(FLOW_DIR)/hold.hash | tool-commands
	@echo "hold: running, logs in $(FLOW_DIR)/5_2_hold.log and 5_3_hold.log"
	@HOLD_MODE=func HOLD_START=5_route HOLD_STAGE=5_2_hold $(LAYOUT_RUN) flow/common/hold_restore.tcl \
		> $(FLOW_DIR)/5_2_hold.log 2>&1 || { tail -20 $(FLOW_DIR)/5_2_hold.log; exit 1; }
	@HOLD_MODE=shift HOLD_START=5_2_hold HOLD_STAGE=5_3_hold $(LAYOUT_RUN) flow/common/hold_restore.tcl \
		> $(FLOW_DIR)/5_3_hold.log 2>&1 || { tail -20 $(FLOW_DIR)/5_3_hold.log; exit 1; }
	@grep -h -E "^hold:|worst slack max" $(FLOW_DIR)/5_2_hold.log $(FLOW_DIR)/5_3_hold.log

hold: $(FLOW_DIR)/5_3_hold.odb

# Final database and netlist
ifeq ($(DESIGN),rsv_slice8_a1)

# Metal stepping A1 from the routed A0 database
# The change is made on spare cells by query, the changed nets are routed in a session in which every other
# net is special wiring, and their wiring is spliced into the patched DEF.
A0_DIR := build/flow8
TECH_LEF = $(shell echo 'source flow/rsv_slice/setup.tcl; puts $$tech_lef' | tclsh)

$(A0_DIR)/6_final.def $(A0_DIR)/6_final.v:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8 final

$(FLOW_DIR)/stepping.hash: $(A0_DIR)/6_final.def $(A0_DIR)/6_final.v $(LAYOUT_SETTINGS) flow/rsv_slice8_a1/word_decode.py \
		flow/rsv_slice8_a1/eco.tcl flow/rsv_slice8_a1/def_wiring.py flow/rsv_slice8_a1/route_change.tcl \
		flow/rsv_slice8_a1/finish.tcl flow/rsv_slice8_a1/report_change.tcl flow/common/extract_rc.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stepping.hash | tool-commands
	@echo "stepping: ID change on the spares of $(A0_DIR), logs in $(FLOW_DIR)"
	@python3 flow/rsv_slice8_a1/word_decode.py $(A0_DIR)/6_final.v $(FLOW_DIR)/eco_nets.tcl
	@$(LAYOUT_RUN) flow/rsv_slice8_a1/eco.tcl > $(FLOW_DIR)/5_1_patch.log 2>&1 || { tail -20 $(FLOW_DIR)/5_1_patch.log; exit 1; }
	@grep "^eco:" $(FLOW_DIR)/5_1_patch.log
	@python3 flow/rsv_slice8_a1/def_wiring.py hold $(FLOW_DIR)/5_1_patch.def $(FLOW_DIR)/eco_nets_changed.txt $(TECH_LEF) \
		$(FLOW_DIR)/5_2_held.def
	@$(LAYOUT_RUN) flow/rsv_slice8_a1/route_change.tcl > $(FLOW_DIR)/5_3_change.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/5_3_change.log; exit 1; }
	@grep -E "^route_change:|Number of violations" $(FLOW_DIR)/5_3_change.log | tail -3
	@python3 flow/rsv_slice8_a1/def_wiring.py splice $(FLOW_DIR)/5_1_patch.def $(FLOW_DIR)/5_3_change.def \
		$(FLOW_DIR)/eco_nets_changed.txt $(A0_DIR)/6_final.def $(FLOW_DIR)/5_4_spliced.def \
		"$$(echo 'source $(FLOW_SETUP); puts $$held_layers' | tclsh)" > $(FLOW_DIR)/5_4_splice.log \
		|| { cat $(FLOW_DIR)/5_4_splice.log; exit 1; }
	@cat $(FLOW_DIR)/5_4_splice.log
	@$(LAYOUT_RUN) flow/rsv_slice8_a1/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(FLOW_DIR)/6_final.log
	@$(LAYOUT_RUN) flow/rsv_slice8_a1/report_change.tcl > $(FLOW_DIR)/change_timing.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/change_timing.log; exit 1; }
	@grep "^report_change:" $(FLOW_DIR)/change_timing.log

else ifeq ($(DESIGN),rsv_slice8_b1)

# Metal stepping B1 from the routed B0 database
# The change is made on spare cells by query, and its netlist runs the patched testbench's directed run before it
# is routed. The nets that it taps keep their wiring and get a branch from their driver, the nets that it cuts
# keep the side that stays connected, and the new nets are routed whole, in a session in which every other wire is
# held as special wiring. The splice compares every held layer with B0's DEF.
B0_DIR := build/flow8b0
LAYOUT_LEFS = $(shell echo 'source flow/rsv_slice/setup.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)
HELD_LAYERS = $(shell echo 'source $(FLOW_SETUP); puts $$held_layers' | tclsh)
B1_STAGE := scripts/gate_bench.sh $(FLOW_DIR)/src/patches.sha256 flow/rsv_slice8_b1/change_nets.py flow/rsv_slice8_a1/word_decode.py flow/rsv_slice8_b1/eco.tcl \
	flow/rsv_slice8_b1/wiring.py flow/rsv_slice8_a1/def_wiring.py flow/rsv_slice8_b1/route_change.tcl \
	flow/rsv_slice8_a1/finish.tcl flow/rsv_slice8_b1/report_change.tcl flow/common/extract_rc.tcl

$(B0_DIR)/6_final.def $(B0_DIR)/6_final.v:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_b0 final

$(FLOW_DIR)/stepping.hash: $(B0_DIR)/6_final.def $(B0_DIR)/6_final.v $(LAYOUT_SETTINGS) $(B1_STAGE) FORCE
	$(call stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stepping.hash | tool-commands
	@echo "stepping: error code field and ID change on the spares of $(B0_DIR), logs in $(FLOW_DIR)"
	@python3 flow/rsv_slice8_b1/change_nets.py $(B0_DIR)/6_final.v $(B0_DIR)/6_final.def "$(HELD_LAYERS)" \
		$(FLOW_DIR)/eco_nets.tcl
	@$(LAYOUT_RUN) flow/rsv_slice8_b1/eco.tcl > $(FLOW_DIR)/5_1_patch.log 2>&1 || { tail -20 $(FLOW_DIR)/5_1_patch.log; exit 1; }
	@grep -E "^eco: ([0-9]+ spare cells|field|STATUS|ID)" $(FLOW_DIR)/5_1_patch.log
	@scripts/gate_bench.sh $(FLOW_DIR)/5_1_patch.v $(FLOW_DIR)/gate_bench error_codes > $(FLOW_DIR)/5_1_gate_bench.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/5_1_gate_bench.log; exit 1; }
	@grep -E "^gate_bench: (PASS|FAIL)" $(FLOW_DIR)/5_1_gate_bench.log
	@python3 flow/rsv_slice8_b1/wiring.py plan $(B0_DIR)/6_final.def $(FLOW_DIR)/5_1_patch.def $(FLOW_DIR)/eco_nets_changed.txt \
		$(FLOW_DIR)/wiring_plan.json "$(HELD_LAYERS)" $(LAYOUT_LEFS) > $(FLOW_DIR)/5_2_plan.log || { tail -5 $(FLOW_DIR)/5_2_plan.log; exit 1; }
	@tail -1 $(FLOW_DIR)/5_2_plan.log
	@python3 flow/rsv_slice8_b1/wiring.py hold $(FLOW_DIR)/5_1_patch.def $(FLOW_DIR)/wiring_plan.json $(firstword $(LAYOUT_LEFS)) \
		$(FLOW_DIR)/5_2_held.def
	@$(LAYOUT_RUN) flow/rsv_slice8_b1/route_change.tcl > $(FLOW_DIR)/5_3_change.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/5_3_change.log; exit 1; }
	@python3 flow/rsv_slice8_b1/wiring.py session $(FLOW_DIR)/5_3_change_drc.rpt $(FLOW_DIR)/wiring_plan.json
	@python3 flow/rsv_slice8_b1/wiring.py splice $(FLOW_DIR)/5_1_patch.def $(FLOW_DIR)/5_3_change.def $(FLOW_DIR)/wiring_plan.json \
		$(B0_DIR)/6_final.def $(FLOW_DIR)/5_4_spliced.def "$(HELD_LAYERS)" $(FLOW_DIR)/layers_changed.txt \
		> $(FLOW_DIR)/5_4_splice.log || { cat $(FLOW_DIR)/5_4_splice.log; exit 1; }
	@cat $(FLOW_DIR)/5_4_splice.log
	@$(LAYOUT_RUN) flow/rsv_slice8_a1/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(FLOW_DIR)/6_final.log
	@$(LAYOUT_RUN) flow/rsv_slice8_b1/report_change.tcl > $(FLOW_DIR)/change_timing.log 2>&1 \
		|| { grep -E "^report_change" $(FLOW_DIR)/change_timing.log; tail -3 $(FLOW_DIR)/change_timing.log; exit 1; }
	@grep "^report_change:" $(FLOW_DIR)/change_timing.log

else
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/$(ROUTED_STAGE).odb $(LAYOUT_SETTINGS) flow/common/finish.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.hash | tool-commands
	@ROUTED_STAGE=$(ROUTED_STAGE) $(LAYOUT_RUN) flow/common/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(FLOW_DIR)/6_final.log
endif

final: $(FLOW_DIR)/6_final.odb

# Merged GDS
# The kit has no layout of the SRAM macros, which stay empty cells.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/common/stream.py
	@klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -rd allow_empty=fakeram \
		-rd "lef_files=$(LEF_FILES)" -rd "gds_files=$(CELL_GDS)"

gds: $(FLOW_DIR)/6_final.gds

# Hand-off views of one database, in its views folder
# $(1) is the database folder, $(2) and $(3) its functional and shift constraints, and $(4) names the layout command.
# Timing views take one corner a session. The constraints are written out flat, so that they need neither the
# files that they source nor the sign-off helper. The checksum list is written last and stands for the set.
VIEW_CELL ?= rsv_slice
VIEW_FILES = $(foreach kind,gds lef v func.sdc shift.sdc,$(VIEW_CELL).$(kind)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CELL).$(corner).lib $(VIEW_CELL).$(corner).spef)

define write_views
	@rm -rf $(1)/views
	@mkdir -p $(1)/views
	@for corner in $(VIEW_CORNERS); do \
		echo "views: $$corner corner of $(1)"; \
		VIEW_CORNER=$$corner VIEW_SDC=$(2) $($(4)) flow/common/views.tcl > $(1)/views.$$corner.log 2>&1 \
			|| { tail -20 $(1)/views.$$corner.log; exit 1; }; \
	done
	@for sdc in $(2) $(3); do \
		mode=$$(basename $$sdc .sdc); \
		echo "views: $$sdc written flat"; \
		VIEW_SDC=$$sdc $($(4)) flow/common/view_constraints.tcl > $(1)/views.$$mode.log 2>&1 \
			|| { tail -20 $(1)/views.$$mode.log; exit 1; }; \
	done
	@cp $(1)/6_final.v $(1)/views/$(VIEW_CELL).v
	@cp $(1)/6_final.gds $(1)/views/$(VIEW_CELL).gds
	@tclsh scripts/view_corners.tcl $(1)/views $(VIEW_CELL)
	@python3 scripts/view_names.py $(1)/views $(VIEW_CELL)
endef

define list_views
	@cd $(1)/views && sha256sum $(VIEW_FILES) > $(VIEW_CELL).sha256.new && mv $(VIEW_CELL).sha256.new $(VIEW_CELL).sha256
	@echo "views: $(words $(VIEW_FILES)) files in $(1)/views, listed in $(VIEW_CELL).sha256"
endef

$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/views.hash: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds $(FUNC_SDC) $(SHIFT_SDC) \
		$(LAYOUT_SETTINGS) flow/common/views.tcl flow/common/view_constraints.tcl scripts/view_corners.tcl \
		scripts/view_names.py FORCE
	$(call stamp)

# The speed grade's, A1's, B0's and B1's abstracts must keep the 937.5 MHz database's pins and outline
DROP_IN_LEF := $(if $(filter rsv_slice8_g1094 rsv_slice8_a1 rsv_slice8_b0 rsv_slice8_b1,$(DESIGN)),build/flow8/views/rsv_slice8.lef)

$(FLOW_DIR)/views/$(VIEW_CELL).sha256: $(FLOW_DIR)/views.hash $(DROP_IN_LEF) | tool-commands
	$(call write_views,$(FLOW_DIR),$(FUNC_SDC),$(SHIFT_SDC),LAYOUT_RUN)
	$(if $(DROP_IN_LEF),@tclsh scripts/compare_lef.tcl $(DROP_IN_LEF) $(FLOW_DIR)/views/$(VIEW_CELL).lef)
	$(call list_views,$(FLOW_DIR))

build/flow8/views/rsv_slice8.lef:
	$(MAKE) --no-print-directory DESIGN=rsv_slice8 views

views: $(FLOW_DIR)/views/$(VIEW_CELL).sha256

# ECO on the routed base, in a folder of its own
$(ECO_DIR)/eco.hash: $(FLOW_DIR)/6_final.odb eco/rsv_slice.func.sdc $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/rsv_slice/eco.tcl FORCE
	$(call stamp)

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/eco.hash | tool-commands
	@echo "eco: running, log in $(ECO_DIR)/5_route.log"
	@ECO_START=$(FLOW_DIR)/6_final.odb $(ECO_LAYOUT_RUN) flow/rsv_slice/eco.tcl > $(ECO_DIR)/5_route.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/5_route.log; exit 1; }
	@grep -E "^eco:|Number of violations" $(ECO_DIR)/5_route.log | tail -8

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_route.odb flow/common/finish.tcl | tool-commands
	@$(ECO_LAYOUT_RUN) flow/common/finish.tcl > $(ECO_DIR)/6_final.log 2>&1 || { tail -20 $(ECO_DIR)/6_final.log; exit 1; }
	@grep "^finish:" $(ECO_DIR)/6_final.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/common/stream.py
	@klayout -zz -r flow/common/stream.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$@ -rd allow_empty=fakeram \
		-rd "lef_files=$(LEF_FILES)" -rd "gds_files=$(CELL_GDS)"

eco: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

# Hand-off views of the ECO, whose abstract must keep the base's pins and outline
$(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/views.hash: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.gds eco/rsv_slice.func.sdc \
		eco/rsv_slice.shift.sdc $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/common/views.tcl \
		flow/common/view_constraints.tcl scripts/view_corners.tcl scripts/view_names.py scripts/compare_lef.tcl \
		$(FLOW_DIR)/views/rsv_slice.sha256 FORCE
	$(call stamp)

$(ECO_DIR)/views/rsv_slice.sha256: $(ECO_DIR)/views.hash | tool-commands
	$(call write_views,$(ECO_DIR),eco/rsv_slice.func.sdc,eco/rsv_slice.shift.sdc,ECO_LAYOUT_RUN)
	@tclsh scripts/compare_lef.tcl $(FLOW_DIR)/views/rsv_slice.lef $(ECO_DIR)/views/rsv_slice.lef
	$(call list_views,$(ECO_DIR))

eco-views: $(ECO_DIR)/views/rsv_slice.sha256

# Sign-off of both databases: the command's checks, then the project's own
# Every part runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the figures
# to runs/signoff.csv.
signoff: signoff-disk $(FLOW_DIR)/6_final.gds $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory DESIGN=rsv_slice8 gds
	@$(MAKE) --no-print-directory DESIGN=rsv_slice8_g1094 gds
	@$(MAKE) --no-print-directory DESIGN=rsv_slice8_a1 synth gds
	@$(MAKE) --no-print-directory DESIGN=rsv_slice8_b0 gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-views || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8 signoff-derivative || status=1; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_g1094 signoff-grade || status=1; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_a1 signoff-stepping || status=1; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_b0 signoff-stepping-b0 || status=1; \
	exit $$status

# Build the hand-off views of every database in the checkout that signs them off
# The drop-in levels compare their LEF with the 937.5 MHz database's as their views are written.
signoff-views:
	@$(MAKE) --no-print-directory views eco-views
	@status=0; \
	for design in rsv_slice8 rsv_slice8_g1094 rsv_slice8_a1 rsv_slice8_b0; do \
		$(MAKE) --no-print-directory DESIGN=$$design views || status=1; \
	done; \
	exit $$status

# Check that the disk holds the six databases and their sign-off folders
# The 1.3 release took about 4 GB for each eight-engine database's stages and 3.6 GB for each of its sign-off
# folders, so 60 GB leaves room for six of each.
SIGNOFF_DISK_GB ?= 60
signoff-disk:
	@mkdir -p build
	@free=$$(df -Pk build/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_DISK_GB) ]; then \
		echo "signoff: FAIL, $${free:-no} GB free under build/, $(SIGNOFF_DISK_GB) GB needed"; exit 1; \
	fi; \
	echo "signoff: $$free GB free under build/, $(SIGNOFF_DISK_GB) GB needed"

signoff-base: $(FLOW_DIR)/6_final.gds
	@echo "signoff: base, log in build/signoff_base.log"
	@signoff run signoff/rsv_slice.toml $(SIGNOFF_FLAGS) > build/signoff_base.log 2>&1; status=$$?; tail -40 build/signoff_base.log; \
	$(MAKE) --no-print-directory own-checks DESIGN_DIR=$(FLOW_DIR) HOLD_LISTS="cts route" || status=1; \
	exit $$status

signoff-eco: $(ECO_DIR)/6_final.gds
	@echo "signoff: ECO, log in build/signoff_eco.log"
	@signoff run signoff/rsv_slice_eco.toml $(SIGNOFF_FLAGS) > build/signoff_eco.log 2>&1; status=$$?; tail -40 build/signoff_eco.log; \
	$(MAKE) --no-print-directory own-checks DESIGN_DIR=$(ECO_DIR) CHECK_DIR=build/checks_eco HOLD_LISTS="cts route" \
		EXTRA_HOLD_LISTS=$(ECO_DIR)/hold_cells.eco.txt ECO_CHECK=1 || status=1; \
	exit $$status

signoff-derivative: $(FLOW_DIR)/6_final.gds
	@echo "signoff: eight-engine derivative, log in build/signoff_rsv_slice8.log"
	@signoff run signoff/rsv_slice8.toml $(SIGNOFF_FLAGS) > build/signoff_rsv_slice8.log 2>&1; status=$$?; \
	tail -40 build/signoff_rsv_slice8.log; \
	$(MAKE) --no-print-directory own-checks DESIGN_DIR=$(FLOW_DIR) CHECK_DIR=build/checks8 HOLD_LISTS="cts route 5_2_hold 5_3_hold" \
		|| status=1; \
	exit $$status

signoff-grade: $(FLOW_DIR)/6_final.gds
	@echo "signoff: speed grade, log in build/signoff_rsv_slice8_g1094.log"
	@signoff run signoff/rsv_slice8_g1094.toml $(SIGNOFF_FLAGS) > build/signoff_rsv_slice8_g1094.log 2>&1; status=$$?; \
	tail -40 build/signoff_rsv_slice8_g1094.log; \
	$(MAKE) --no-print-directory own-checks DESIGN_DIR=$(FLOW_DIR) CHECK_DIR=build/checks8g HOLD_LISTS="cts route 5_2_hold 5_3_hold" \
		|| status=1; \
	exit $$status

# A1 takes A0's placement, chains and hold lists for the project's checks, and keeps its spare count
signoff-stepping: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v
	@echo "signoff: metal stepping A1, log in build/signoff_rsv_slice8_a1.log"
	@signoff run signoff/rsv_slice8_a1.toml $(SIGNOFF_FLAGS) > build/signoff_rsv_slice8_a1.log 2>&1; status=$$?; \
	tail -40 build/signoff_rsv_slice8_a1.log; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8 own-checks DESIGN_DIR=$(FLOW_DIR) CHECK_DIR=build/checks8a1 \
		HOLD_LISTS="cts route 5_2_hold 5_3_hold" SPARE_CHECK= || status=1; \
	exit $$status

# B1 takes B0's placement, chains and hold lists for the project's checks, on its patched RTL, and reports its
# spares as a figure, not as a pass
signoff-stepping-b1: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v
	@echo "signoff: metal stepping B1, log in build/signoff_rsv_slice8_b1.log"
	@signoff run signoff/rsv_slice8_b1.toml $(SIGNOFF_FLAGS) > build/signoff_rsv_slice8_b1.log 2>&1; status=$$?; \
	tail -40 build/signoff_rsv_slice8_b1.log; \
	$(MAKE) --no-print-directory DESIGN=rsv_slice8_b0 own-checks DESIGN_DIR=$(FLOW_DIR) CHECK_DIR=build/checks8b1 \
		HOLD_LISTS="cts route 5_2_hold 5_3_hold" XPROP_RTL_DIR=$(FLOW_DIR)/src/rtl SPARE_CHECK= || status=1; \
	python3 scripts/spare_check.py $(FLOW_DIR)/6_final.def flow/rsv_slice8_b0/setup.tcl > build/checks8b1/spare_report.log 2>&1; \
	grep -E "^spare_check: (nearest|spare cells by|[0-9]+ placed|free)" build/checks8b1/spare_report.log || true; \
	exit $$status

# B0 is a layout of its own, checked with its own chains, hold lists and spares, on its patched RTL
signoff-stepping-b0: $(FLOW_DIR)/6_final.gds
	@echo "signoff: full-layer stepping B0, log in build/signoff_rsv_slice8_b0.log"
	@signoff run signoff/rsv_slice8_b0.toml $(SIGNOFF_FLAGS) > build/signoff_rsv_slice8_b0.log 2>&1; status=$$?; \
	tail -40 build/signoff_rsv_slice8_b0.log; \
	$(MAKE) --no-print-directory own-checks DESIGN_DIR=$(FLOW_DIR) CHECK_DIR=build/checks8b0 \
		HOLD_LISTS="cts route 5_2_hold 5_3_hold" XPROP_RTL_DIR=$(FLOW_DIR)/src/rtl || status=1; \
	exit $$status

# Sign-off of the base with its figures recorded in runs/signoff.csv
signoff-record: $(FLOW_DIR)/6_final.gds
	signoff run signoff/rsv_slice.toml --record

# The project's own sign-off scripts on one database
# The eight-engine databases also hold their spare cells to the reach of the flow's settings.
SPARE_CHECK ?= $(if $(filter rsv_slice8 rsv_slice8_g1094 rsv_slice8_b0,$(DESIGN)),1)
own-checks: | tool-commands
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DESIGN=$(DESIGN_DIR)/6_final.odb \
			$(LAYOUT_RUN) scripts/clock_check.tcl > $(CHECK_DIR)/clock.$$mode.$$corner.log 2>&1 \
			|| failed="$$failed clock_check.$$mode.$$corner"; \
		grep -E "^clock_check: (MISS|PASS|FAIL|$$mode)" $(CHECK_DIR)/clock.$$mode.$$corner.log; \
	done; done; \
	tclsh scripts/vt_share.tcl $(DESIGN_DIR)/6_final.v || failed="$$failed vt_share"; \
	tclsh scripts/hold_buffers.tcl $(DESIGN_DIR)/6_final.def $(foreach stage,$(HOLD_LISTS),$(FLOW_DIR)/hold_cells.$(stage).txt) \
		$(EXTRA_HOLD_LISTS) || failed="$$failed hold_buffers"; \
	scripts/scan_shift.sh $(DESIGN_DIR)/6_final.v $(CHECK_DIR)/scan_shift > $(CHECK_DIR)/scan_shift.log 2>&1 \
		|| failed="$$failed scan_shift"; \
	grep -E "^scan_(trace|shift): (all|chain [0-9]+,|PASS|FAIL)" $(CHECK_DIR)/scan_shift.log; \
	scripts/capture_check.sh $(DESIGN_DIR)/6_final.v $(CHECK_DIR)/capture > $(CHECK_DIR)/capture.log 2>&1 \
		|| failed="$$failed capture"; \
	grep -E "^capture: (PASS|FAIL)" $(CHECK_DIR)/capture.log; \
	XPROP_DIR=$(CHECK_DIR)/xprop XPROP_RTL_DIR=$(XPROP_RTL_DIR) scripts/xprop_check.sh > $(CHECK_DIR)/xprop.log 2>&1 || failed="$$failed xprop"; \
	grep -E "^xprop: (PASS|FAIL)" $(CHECK_DIR)/xprop.log; \
	CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_STAGE=legal FLOW_BUILD=$(FLOW_DIR) openroad -no_init -exit -threads 4 \
		scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 || failed="$$failed check_floorplan"; \
	grep -E "^check_floorplan: (PASS|FAIL|MISS|cells)" $(CHECK_DIR)/floorplan.log; \
	CHECK_DEF=$(DESIGN_DIR)/6_final.def CHECK_STAGE=legal CHECK_CHAINS=$(FLOW_DIR)/scan_chains.cts.txt FLOW_BUILD=$(FLOW_DIR) \
		openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_final.log 2>&1 \
		|| failed="$$failed check_floorplan_final"; \
	grep -E "^check_floorplan: (reading|PASS|FAIL|MISS|[0-9]+ signal pins)" $(CHECK_DIR)/floorplan_final.log; \
	if [ -n "$(SPARE_CHECK)" ]; then \
		python3 scripts/spare_check.py $(DESIGN_DIR)/6_final.def $(FLOW_SETUP) > $(CHECK_DIR)/spare_check.log 2>&1 \
			|| failed="$$failed spare_check"; \
		grep -E "^spare_check: (PASS|FAIL|nearest|spare cells by)" $(CHECK_DIR)/spare_check.log; \
	fi; \
	if [ -n "$(ECO_CHECK)" ]; then \
		tclsh scripts/eco_count.tcl $(FLOW_DIR)/6_final.def $(DESIGN_DIR)/6_final.def || failed="$$failed eco_count"; \
	fi; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"
