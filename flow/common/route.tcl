# Routing stage

source flow/rsv_slice/setup.tcl
set_thread_count 8

# Read the clocked design at both repair corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::sdc_func
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# The route stops with an error where overflow remains, so detailed routing never starts on a congested die.
global_route -congestion_iterations 50 -congestion_report_file $::flow_dir/5_route_congestion.rpt \
  -guide_file $::flow_dir/5_route.guide
report_wire_length -summary -global_route

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set cells_before_hold [get_cells *]
repair_timing -hold -hold_margin 5 -setup_margin 0
set hold_cells [delete_from_list [get_cells *] $cells_before_hold]
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/5_route_congestion.rpt

# Record the cells that hold repair added
set hold_list [open $::flow_dir/hold_cells.route.txt w]
foreach cell $hold_cells {
  puts $hold_list [get_full_name $cell]
}
close $hold_list
puts "route: hold repair added [llength $hold_cells] cells"

# Check antennas on the global routes
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break the antenna rules after global routing"

# Route in detail
detailed_route -output_drc $::flow_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $::flow_dir/5_route_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules after detailed routing"

# Report the stage
report_wire_length -summary -detailed_route
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# Save the stage
write_db $::flow_dir/5_route.odb
write_def $::flow_dir/5_route.def
puts "route: wrote $::flow_dir/5_route.odb"
