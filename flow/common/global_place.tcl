# Global placement stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
source flow/common/scan.tcl
set_thread_count $place_threads

# Read the floorplan and the functional constraints
read_views
read_db $build_dir/2_floorplan.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells

# Place for timing, with ideal clocks
global_placement -timing_driven -density $place_density {*}$::place_options

# Add the spare clusters
# Their flops go in ahead of the stitching, so that they join the chains like any register.
if {$::spare_radius ne ""} {
    source flow/common/spares.tcl
    place_spare_clusters $::spare_radius $::spare_cover $::spare_cluster clk scan_en
}

# Stitch the scan chains by location
stitch_scan_chains $scan_chains clk_lite $build_dir/scan_chains.txt
global_connect

# Check constraints, macros and supplies
check_sdc_matches $func_sdc
check_constraints $build_dir/3_1_global.constraints.rpt
check_macros
check_supplies global

# Save the stage and its netlist
save_stage 3_1_global
write_verilog $build_dir/3_1_global.v
report_stage_timing 3_1_global
