# Timing of the changed paths

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_a1/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Extract the final layout as sign-off does
# OpenROAD's extractor reproduces sign-off's parasitics, so the change's slews are judged on them.
set spef $::build_dir/6_final_rc.spef
exec env -u LAYOUT_OPTIONS RC_DEF=$::build_dir/6_final.def RC_SPEF=$spef openroad -no_init -exit -threads 4 \
  flow/common/extract_rc.tcl > $::build_dir/6_final_rc.log 2>@1

# Read A1 at both corners with its extracted wires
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
foreach net [lsort [get_nets eco_a1_*]] {
  foreach corner {SS FF} {
    foreach delay {max min} {
      report_checks -through $net -corner $corner -path_delay $delay -format end >> $report
    }
  }
}
report_checks -through [get_nets eco_a1_data_0] -corner SS -path_delay max -fields {slew capacitance} >> $report
report_checks -through [get_nets eco_a1_data_1] -corner FF -path_delay min -fields {slew capacitance} >> $report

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
puts [format "report_change: %d new nets, worst setup slack through them %.1f ps, worst hold slack %.1f ps, paths in %s" \
  [llength [get_nets eco_a1_*]] [dict get $worst setup] [dict get $worst hold] $report]

# Hold the changed nets' slew under a bound
# The slews come from sign-off's extraction, so the bound keeps 5% of the 100 ps limit in hand, as B0's flow
# does after routing.
unset_case_analysis [get_ports scan_en]
set stream [open $::build_dir/eco_nets_changed.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set worst_slew 0.0
set worst_pin ""
foreach name $names {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "report_change: worst slew on the changed nets %.1f ps at %s" $worst_slew $worst_pin]
if {$worst_slew > 95.0} {
  flow_fail "a changed net's slew is over 95 ps"
}
