# ECO on the routed slice

source flow/rsv_slice/setup.tcl
source flow/common/procs.tcl
set_thread_count 8
set start $::env(ECO_START)
set eco_sdc eco/rsv_slice.func.sdc
file mkdir $::build_dir

# Read the routed base at both repair corners
# The macros have one typical view, which serves every corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $start
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
source $::rc_script

# Set the hold margin
# Chip-level flat timing reads hold inside a block a few picoseconds worse than the block alone, so the ECO
# repairs hold to the 8 ps margin of the base flow's tree stage, on top of the ECO's 10 ps uncertainty.
set hold_uncertainty 10
set hold_margin 8

# Count the hold endpoints within the margin
proc hold_short_count {margin} {
  set report $::build_dir/eco_hold_short.rpt
  report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report
  set count 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

# Count what the tighter limits break on the routed wires
# Slew is counted and repaired with the scan enable free, because case analysis hides the slew of its net.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
set hold_short [hold_short_count $hold_margin]
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $hold_short hold endpoints within the $hold_margin ps margin and $slew_misses pins over the ECO limits before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $::build_dir/eco_slew_before.rpt

# Freeze the clock network
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set clock_cells 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr clock_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "eco: $clock_cells clock tree cells held as they are"

# Free the delay cells for hold
# The platform bars every *xp* cell to ease congestion, which also bars the HB delay cells that pad hold
# with the fewest cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

# Repair and route in rounds until the routed wires meet the limits
# Repair works on estimated wires, so a second round mends what extraction still finds.
set hold_cells {}
for {set round 1} {$round <= 2 && $hold_short + $slew_misses > 0} {incr round} {

  # Hold every standing cell in place
  # Only the cells that the repair adds or resizes may then move, which keeps the change count small.
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }

  # Repair slew, then hold to the margin, on incremental routes
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 {*}$::repair_design_options
  set_case_analysis 0 [get_ports scan_en]
  set cells_before_hold [get_cells *]

  # Repair hold to the margin through the uncertainty
  # The margin is added to the hold uncertainty and the repair gets a margin just under zero, because with a
  # margin above zero the router's repair also pads endpoints that already meet it, against crosstalk that
  # sign-off does not count. That took 1,660 delay cells where 119 endpoints were short of the margin.
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.01 -setup_margin 0
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set hold_cells [concat $hold_cells [delete_from_list [get_cells *] $cells_before_hold]]
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Fill the rows and route the changes
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $::build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

  # Count what the routed wires still break
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
  set hold_short [hold_short_count $hold_margin]
  set setup_misses [sta::endpoint_violation_count max]
  unset_case_analysis [get_ports scan_en]
  set slew_misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: after round $round, $hold_short hold endpoints within the margin, $setup_misses setup endpoints and $slew_misses pins over the ECO limits"
  report_worst_slack -min -digits 1
}

# Record the cells that hold repair added
set hold_list [open $::build_dir/hold_cells.eco.txt w]
foreach cell $hold_cells {
  puts $hold_list [get_full_name $cell]
}
close $hold_list
puts "eco: hold repair added [llength $hold_cells] cells"

# Report the result
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the stage
save_stage 5_route
