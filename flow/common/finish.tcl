# Final stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
read_db $::build_dir/$routed_stage.odb

# Close any gap left in the rows
# Routing filled the rows with decap cells already, and decap cells placed now could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the final database
save_stage 6_final

# Write the netlist without physical cells
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::build_dir/6_final.v
puts "finish: wrote $::build_dir/6_final.odb, .def and .v"
