# Routing stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 8

# Read the clocked design at both repair corners
# The macros have one typical view, which serves every corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $::build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
source $::rc_script
set_wire_rc -clock -layer M5

# Keep signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_global_routing_layer_adjustment $::signal_layers 0.25

# Route globally
# The route stops with an error where overflow remains, so detailed routing never starts on a congested die.
global_route -congestion_iterations 50 -congestion_report_file $::build_dir/5_route_congestion.rpt \
  -guide_file $::build_dir/5_route.guide
report_wire_length -summary -global_route

# Repair timing on the global routes
estimate_parasitics -global_routing
if {$::port_references_with_wires} {
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design {*}$::repair_design_options
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5

# Free the delay cells for hold
# The platform bars every *xp* cell to ease congestion, which also bars the HB delay cells that pad hold
# with the fewest cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set cells_before_hold [get_cells *]
repair_timing -hold -hold_margin $::route_hold_margin -setup_margin 0

# Pad the scan inputs
# In shift mode the port budgets count from the scan clock's mean arrival, which the functional repair does not
# see, and a chain's first flop then missed hold at FF by a fraction of a picosecond.
if {$::scan_in_pad_cell ne ""} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    insert_buffer -buffer_cell $::scan_in_pad_cell -net [$net getName] \
      -buffer_name scan_in_pad_$chain -net_name scan_in_pad_net_$chain
  }
  puts "route: $::scan_chains scan inputs padded with $::scan_in_pad_cell"
}
set hold_cells [delete_from_list [get_cells *] $cells_before_hold]
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/5_route_congestion.rpt

# Record the cells that hold repair added
set hold_list [open $::build_dir/hold_cells.route.txt w]
foreach cell $hold_cells {
  puts $hold_list [get_full_name $cell]
}
close $hold_list
puts "route: hold repair added [llength $hold_cells] cells"

# Check antennas on the global routes
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break the antenna rules after global routing"

# Fill the rows ahead of detailed routing
# Decap cells carry first-metal obstructions, so they go in while the router can still see them.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

# Route in detail
detailed_route -output_drc $::build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $::build_dir/5_route_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules after detailed routing"

# Report the stage
report_wire_length -summary -detailed_route
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
if {$::port_references_with_wires} {
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

# Save the stage
save_stage 5_route
