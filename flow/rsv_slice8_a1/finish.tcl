# Final database of stepping A1

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_a1/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4
read_views
read_def $::build_dir/5_4_spliced.def

# Give the layers A0's resistance and capacitance
# The flow's databases carry the platform's layer values, which the technology LEF lacks, and the project's
# checks extract with them, so A1's database takes them as A0's did.
source $::rc_script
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
