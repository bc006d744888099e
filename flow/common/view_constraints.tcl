# Hand-off constraints of one mode

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
set_thread_count 4
set sdc $::env(VIEW_SDC)
set views $::build_dir/views

# Read the final design and its slow-corner wires
foreach lib $::liberty_files {
  read_liberty $lib
}
read_db $::build_dir/6_final.odb
read_spef $views/$::design_top.SS.spef

# Read the constraints as the block was closed
# The port drivers stay in, unlike in the timing models.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write them flat
# The flat file needs neither the files that the constraints source nor the sign-off helper, and gives every
# port budget with the reference register that it resolved to.
set mode [lindex [split [file tail $sdc] .] end-1]
set flat $views/$::design_top.$mode.sdc
write_sdc -digits 3 $flat
puts "views: wrote $flat from $sdc"
