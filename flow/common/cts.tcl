# Clock tree stage

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Read the placed design at both repair corners
# The macros have one typical view, which serves every corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $::build_dir/3_place.odb
set ::clock_tree_built 0
read_sdc $::func_sdc
source $::rc_script

# Buffer the inputs that meet logic directly
# Sign-off wants a cell between every port and its logic, and the register-interface inputs fed gates.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
      incr port_buffers
      break
    }
  }
}
puts "cts: $port_buffers input ports buffered"

# Build the tree
source flow/rsv_slice/clock.tcl

# Reorder the scan chains along the leaf clock nets
# Flops that share a leaf shift into each other, which spares most of the hold padding on scan inputs.
source flow/common/scan.tcl
reorder_chains_by_clock $::build_dir/scan_chains.txt $::build_dir/scan_chains.cts.txt

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pick the port reference registers again with the wires estimated
# The constraints pick them as they are read, and without parasitics the tree's arrivals rank other registers
# nearest the mean than sign-off's extracted ones do.
if {$::port_references_with_wires} {
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
puts "cts: tree built, timing before repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load with the scan enable free
# Case analysis holds scan_en in this mode, which hides the slew of its net from repair, and sign-off
# judges that slew in both modes.
unset_case_analysis [get_ports scan_en]
repair_design {*}$::repair_design_options
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::setup_margin

# Free the delay cells for hold
# The platform bars every *xp* cell to ease congestion, which also bars the HB delay cells that pad hold
# with the fewest cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set cells_before_hold [get_cells *]
repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -max_buffer_percent 20
set hold_cells [delete_from_list [get_cells *] $cells_before_hold]

# Record the cells that hold repair added
set hold_list [open $::build_dir/hold_cells.cts.txt w]
foreach cell $hold_cells {
  puts $hold_list [get_full_name $cell]
}
close $hold_list
puts "cts: hold repair added [llength $hold_cells] cells"

# Legalize
detailed_placement
if {[info exists ::spare_pull_back_after_tree]} {
    source flow/common/spares.tcl
    spare_pull_back $::spare_cover $::spare_reach
}
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Save the stage
save_stage 4_cts
