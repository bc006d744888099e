# Slice settings

# Design
set design_top rsv_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set func_sdc constraints/rsv_slice.func.sdc
set shift_sdc constraints/rsv_slice.shift.sdc

# Hierarchy above the slice's units, empty where the slice is the top
set hier_prefix ""

# Libraries: slow corner, LVT and SLVT
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_256x32.lef]
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t

# Floorplan
set core_utilization 0.52
set core_aspect 1.5

# Fix the core outline from the frozen RTL's synthesis with scan flops (52% and 3:2)
set core_frozen {204.660 306.990}
set die_margin 4.32
set macro_halo 1.0
set channel_min 20.0
set pair_channel 12.0
set edge_min 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_file flow/rsv_slice/pin_order.txt
set pin_table doc/pin_order.rst

# Clock tree
# A BUFx4 pad on the trunk adds about 24 ps at the slow corner and took the latest register of the slice
# to 350.5 ps and of the eight-engine tree past 350 ps, so the trunk takes a faster pad.
set trunk_pad_cell BUFx12f_ASAP7_75t_L

# Latest register arrival at the slow corner that a trunk pad may reach, in ps
# A second pad took the slice's mean from 318.3 to 334.3 ps in the estimate, so a pad that takes the latest
# register past 342 ps is taken off again, as in the eight-engine databases.
set insertion_ceiling 342

# Feed a macro branch whose parent net lies beyond the branch limit from the nearest tree net at that net's depth
# Engine 3's transition bank lay 141.3 um from its parent net, and kept on its feed it reached 362.1 ps at SS.
set macro_branch_level_feed 1

# Pick the port reference registers again once the wires are estimated, where the constraints ask for them
set port_references_with_wires 0

# Hold margin of the repair on the global routes, in ps
set route_hold_margin 2

# Buffer on each scan input
# With the trunk's mean at about 314 ps, four scan input paths missed hold at FF by up to 2.5 ps at sign-off,
# also with an 8 ps margin, because the flow's port budgets count from a register that it reads late. A delay
# cell there drove its net at 169 ps at SS, so each scan input gets a BUFx2.
set scan_in_pad_cell BUFx2_ASAP7_75t_L

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Scan
set scan_chains 16
set scan_lite_chains 1

# Spare cells, none where the grid radius is empty
set spare_radius ""

# Placement
set place_threads 8
set place_seed 1
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Tool options
# Options that only the current router takes stand in the file that LAYOUT_OPTIONS names, so that these
# scripts keep to OpenROAD's commands. Without it the router runs with its defaults.
set extract_options {}
set place_options {}
set repair_design_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}
