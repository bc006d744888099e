# Hold after detailed routing

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 8
set mode $::env(HOLD_MODE)
set start $::env(HOLD_START)
set stage $::env(HOLD_STAGE)
set sdc [expr {$mode eq "shift" ? $::shift_sdc : $::func_sdc}]

# Read the routed design at both repair corners
# The macros have one typical view, which serves every corner.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $::build_dir/$start.odb
source $::rc_script

# Time the mode on the extracted wires
# The constraints are read after extraction, so that the port budgets take their reference registers from
# the routed clock tree.
# Where the settings ask for it, the wires are extracted from the DEF by OpenROAD's extractor, which puts each
# run's coupling where sign-off's parasitics have it, instead of by the router's own.
proc time_mode {} {
  if {[info exists ::signoff_rc] && $::signoff_rc} {
    set def $::build_dir/${::stage}_rc.def
    set spef $::build_dir/${::stage}_rc.spef
    write_def $def
    exec env -u LAYOUT_OPTIONS RC_DEF=$def RC_SPEF=$spef openroad -no_init -exit -threads 4 \
      flow/common/extract_rc.tcl > $::build_dir/${::stage}_rc.log 2>@1
    file delete $def
    read_spef $spef
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
  }
  set ::clock_tree_built 1
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
}

# Write the endpoints short of the margin and count them
proc hold_short {margin report} {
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

# Report the worst hold path at each corner
proc report_hold {label} {
  foreach corner {SS FF} {
    set report $::build_dir/${::stage}_hold_$corner.rpt
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set slacks [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
    if {[llength $slacks] == 0} {
      flow_fail "no hold path in $report"
    }
    set worst [lindex [lsort -real [lmap {match slack} $slacks { set slack }]] 0]
    puts "hold: $label, $::mode mode, $corner corner, worst hold slack $worst ps"
  }
}

# Count the pins over the slew limit less the margin
# Slew is counted with the scan enable free, because case analysis hides the slew of its net.
# Sign-off's parasitics put a long run's coupling at its far end, which read a 90 um net's slew 1.44 times the
# router's extraction (102.1 against 70.7 ps), so on that extraction the flow holds slew to 70% of the
# constraints' 100 ps. On sign-off's own extraction the settings give a smaller margin.
set slew_limit 100
set slew_margin [expr {[info exists ::routed_slew_margin] ? $::routed_slew_margin : 30}]
proc slew_misses {} {
  unset_case_analysis [get_ports scan_en]
  set_max_transition [expr {$::slew_limit * (100.0 - $::slew_margin) / 100}] [current_design]
  set misses [sta::max_slew_violation_count]
  set_max_transition $::slew_limit [current_design]
  set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  return $misses
}

time_mode
set margin [expr {[info exists ::routed_hold_margin] ? $::routed_hold_margin : $::route_hold_margin}]
set short [hold_short $margin $::build_dir/${stage}_short_before.rpt]
set slew [slew_misses]
report_hold "detailed routes"
puts "hold: $short endpoints of the $mode mode below the $margin ps margin and $slew pins over $slew_margin% under the slew limit after detailed routing"

# Restore the margin and the slew limit on the routed database
# Every standing cell is locked, so only the cells that the repairs add or resize can move. Slew goes first,
# because a scan input's delay cell drove a chain that the spare flops had lengthened at 164 ps. The hold
# margin goes into the hold uncertainty and the repair gets a margin just under zero, because a margin above
# zero also pads endpoints that meet it already.
set hold_cells {}
if {$short + $slew > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin {*}$::repair_design_options
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set cells_before [get_cells *]

  # Widen the hold uncertainty by the margin
  # The constraints give every clock 10 ps of hold uncertainty in both modes.
  set hold_uncertainty 10
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.01 -setup_margin 0
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set hold_cells [delete_from_list [get_cells *] $cells_before]

  # Widen the nets that repair could not buffer
  # A net that crosses the replay banks along a seam between two macros has no room for a buffer, so it
  # takes wires of twice the width, which halve its resistance, and is routed again.
  set report $::build_dir/${stage}_slew.rpt
  unset_case_analysis [get_ports scan_en]
  set_max_transition [expr {$slew_limit * (100.0 - $slew_margin) / 100}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $slew_limit [current_design]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  set widened {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
      if {$net ne "NULL" && [lsearch -exact $widened $net] < 0 && [$net getSigType] eq "SIGNAL"} {
        lappend widened $net
      }
    }
  }
  close $stream
  if {[llength $widened] > 0} {
    create_ndr -name slew_wide_$stage -width *2 -spacing *2
    foreach net $widened {
      assign_ndr -ndr slew_wide_$stage -net [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "hold: [llength $widened] nets widened for slew: [lmap net $widened { $net getName }]"
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Fill the rows and route the changes
  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $::build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

  # Time the mode again
  time_mode
  set short [hold_short $margin $::build_dir/${stage}_short_after.rpt]
  set slew [slew_misses]
  report_hold "after repair"
  puts "hold: $short endpoints of the $mode mode below the $margin ps margin and $slew pins over $slew_margin% under the slew limit after repair"
}

# Record the cells that the repair added
set hold_list [open $::build_dir/hold_cells.$stage.txt w]
foreach cell $hold_cells {
  puts $hold_list [get_full_name $cell]
}
close $hold_list
puts "hold: repair added [llength $hold_cells] cells in the $mode mode"
report_worst_slack -max -digits 1
report_tns -digits 1

# Save the stage
save_stage $stage
