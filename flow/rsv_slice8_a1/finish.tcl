# Final database of stepping A1

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_a1/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $::build_dir/5_4_spliced.def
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
