# Route the branches and new nets alone

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_b1/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Read the patched design with every other net held as special wiring
# The router moves neighbouring wires, clock trunks among them, even where they are marked fixed, so this
# session holds every wire that the change keeps, and routes only the branches and the new nets.
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $::build_dir/5_2_held.def
set routable [llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] { $net isSpecial }] 1]]
puts "route_change: $routable nets to route"

# Route on the change's layers
set_routing_layers -signal $::change_layers
global_route -guide_file $::build_dir/5_3_change.guide
detailed_route -output_drc $::build_dir/5_3_change_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::build_dir/5_3_change.def
puts "route_change: wrote $::build_dir/5_3_change.def"
