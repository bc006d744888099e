# Hand-off views of one corner

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
set_thread_count 4
set corner $::env(VIEW_CORNER)
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : $::func_sdc}]
set views $::build_dir/views
file mkdir $views

# Read the final design at this corner alone
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
foreach lib $::liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::build_dir/6_final.odb

# Extract the routed wires
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $views/$::design_top.$corner.spef
read_spef $views/$::design_top.$corner.spef

# Read the constraints without port drivers
# The driving cell would be counted into every arc of the timing model. The wires are read first, because the
# port budgets take their reference register from the routed clock arrivals.
set ::clock_tree_built 1
set ::hand_off_views 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${::design_top}_$corner $views/$::design_top.$corner.lib
puts "views: wrote $views/$::design_top.$corner.lib and .spef from $sdc"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::design_top.lef
  puts "views: wrote $views/$::design_top.lef"
}
