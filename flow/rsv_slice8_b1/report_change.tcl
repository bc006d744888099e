# Timing of the change's paths

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_b1/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Extract the final layout as sign-off does
# OpenROAD's extractor reproduced sign-off's parasitics on B0, so the change's slews are judged on them.
set spef $::build_dir/6_final_rc.spef
exec env -u LAYOUT_OPTIONS RC_DEF=$::build_dir/6_final.def RC_SPEF=$spef openroad -no_init -exit -threads 4 \
  flow/common/extract_rc.tcl > $::build_dir/6_final_rc.log 2>@1

# Read B1 at both corners with its extracted wires
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $::build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]

# Report the worst path through each new net at each corner
set report $::build_dir/change_timing.rpt
set stream [open $report w]
close $stream
set names [lsort [lmap net [get_nets eco_b1_*] { get_full_name $net }]]
foreach name $names {
  foreach corner {SS FF} {
    foreach delay {max min} {
      report_checks -through [get_nets $name] -corner $corner -path_delay $delay -format end >> $report
    }
  }
}

# Report the paths into the field and STATUS in full, with slews
foreach bit {28 29 30} {
  report_checks -through [get_nets eco_b1_status_${bit}_term] -corner SS -path_delay max -fields {slew capacitance} \
    >> $report
}
foreach bit {19 20 21} {
  report_checks -through [get_nets eco_b1_next_$bit] -corner SS -path_delay max -fields {slew capacitance} >> $report
  report_checks -through [get_nets eco_b1_next_n_$bit] -corner FF -path_delay min -fields {slew capacitance} >> $report
}
report_checks -through [get_nets eco_b1_id_1_term] -corner SS -path_delay max -fields {slew capacitance} >> $report

# Summarize the slacks
set stream [open $report]
set check ""
set worst [dict create setup 1e9 hold 1e9]
foreach line [split [read $stream] \n] {
  if {[regexp {^(max|min)_delay/(setup|hold)} $line -> delay kind]} {
    set check $kind
  } elseif {$check ne "" && [regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
    dict set worst $check [expr {min([dict get $worst $check], $slack)}]
    set check ""
  }
}
close $stream
if {[dict get $worst setup] > 1e8 || [dict get $worst hold] > 1e8} {
  flow_fail "no path through the change's nets was reported"
}
puts [format "report_change: %d new nets, worst setup slack through them %.1f ps, worst hold slack %.1f ps, paths in %s" \
  [llength $names] [dict get $worst setup] [dict get $worst hold] $report]

# Hold the changed nets' slew under the flow's band
# The slew is read on sign-off's extraction, so the band is the routed stages' own.
unset_case_analysis [get_ports scan_en]
set stream [open $::build_dir/eco_nets_changed.txt]
set changed [split [string trim [read $stream]] \n]
close $stream
set worst_slew 0.0
set worst_pin ""
foreach name $changed {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set slew_bound [expr {100.0 * (1.0 - $::routed_slew_margin / 100.0)}]
puts [format "report_change: worst slew on the changed nets %.1f ps at %s, bound %.1f ps" $worst_slew $worst_pin \
  $slew_bound]
if {$worst_slew > $slew_bound} {
  flow_fail "a changed net's slew is over $slew_bound ps"
}
