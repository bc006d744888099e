# Repair and detailed placement stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count $place_threads

# Read the global placement and the functional constraints
read_views
read_db $build_dir/3_1_global.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells

# Repair slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design {*}$::repair_design_options

# Repair setup with ideal clocks
repair_timing -setup
save_stage 3_2_repair

# Legalize and check the rows
detailed_placement
if {$::spare_radius ne ""} {
    source flow/common/spares.tcl
    spare_pull_back $::spare_cover $::spare_reach
}
optimize_mirroring
check_placement -verbose

# Check constraints, macros and supplies
check_constraints $build_dir/3_place.constraints.rpt
check_macros
check_supplies legal

# Save the stage and its netlist
save_stage 3_place
write_verilog $build_dir/3_place.v
report_stage_timing 3_place
