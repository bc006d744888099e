# Floorplan stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
source flow/common/scan.tcl
set_thread_count 4

# Read the synthesized netlist and its constraints
read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_sdc $func_sdc
source $rc_script

# Build outline, macros and pins
source flow/rsv_slice/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert taps, cutting rows at macros
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/common/pdn.tcl

# Swap in scan flops
swap_scan_flops scan_en
global_connect

# Check constraints, macros and supplies
check_sdc_matches $func_sdc
check_constraints $build_dir/2_floorplan.constraints.rpt
check_macros
check_supplies floorplan

# Save the stage
save_stage 2_floorplan
report_design_area
