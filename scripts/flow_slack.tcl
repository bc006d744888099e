# Endpoint slack as the flow sees it

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Read the settings of this session
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting SLACK_DB $::build_dir/6_final.odb]
set corners [setting SLACK_CORNERS "SS FF"]
set parasitics [setting SLACK_PARASITICS extract]
set out_file [setting SLACK_OUT ""]
if {$out_file eq ""} {
  flow_fail "flow_slack: SLACK_OUT names no output file"
}
if {$parasitics ni {extract spef global}} {
  flow_fail "flow_slack: SLACK_PARASITICS is '$parasitics', not extract, spef or global"
}
foreach corner $corners {
  if {$corner ni {SS FF}} {
    flow_fail "flow_slack: corner '$corner' is not SS or FF"
  }
}
if {![file exists $database]} {
  flow_fail "flow_slack: no database $database"
}
puts "flow_slack: $database, corners $corners, parasitics $parasitics"

# Read the routed design at the chosen corners
# The macros have one typical view, which serves every corner.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]

# Note the reference register of each clock as the SDC chose it
# The SDC is read before the nets are annotated, as in the route stage, so this choice sees no wires.
proc note_references {} {
  set ::references {}
  foreach clock [lmap object [all_clocks] { get_full_name $object }] {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at >= 0} {
      dict set ::references $clock [get_full_name [lindex $words $at+1]]
      puts "flow_slack: $clock ports count from [dict get $::references $clock]"
    }
  }
  if {![dict size $::references]} {
    flow_fail "flow_slack: no clock has a reference register"
  }
}
note_references
source $::rc_script
set_wire_rc -clock -layer M5

# Annotate the nets
switch $parasitics {
  extract {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
  }
  spef {
    foreach corner $corners {
      set spef [setting SLACK_SPEF_$corner ""]
      if {$spef eq "" || ![file exists $spef]} {
        flow_fail "flow_slack: SLACK_SPEF_$corner names no readable SPEF"
      }
      read_spef -corner $corner $spef
    }
  }
  global {
    # Route globally again, as the route stage did before its repairs.
    # The congestion report goes beside the output, because the database folder is read only.
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers 0.25
    global_route -congestion_iterations 50 -congestion_report_file [file rootname $out_file].congestion.rpt
    estimate_parasitics -global_routing
  }
}

# Read the SDC again on the annotated nets, as sign-off does
set sdc_again [setting SLACK_SDC_AGAIN 0]
if {$sdc_again} {
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  note_references
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record the session and the reference register of each clock
set out [open $out_file w]
puts $out "setting\tdatabase\t$database"
puts $out "setting\tcorners\t[join $corners ,]"
puts $out "setting\tparasitics\t$parasitics"
puts $out "setting\tsdc_again\t$sdc_again"
dict for {clock reference} $::references {
  puts $out "reference\t$clock\t$reference"
}

# Record the clock latency of every register
set sinks 0
dict for {corner pins} [::clock_arrival::sinks clk_core] {
  dict for {pin latency} $pins {
    puts $out [format "sink\tclk_core\t%s\t%.3f\t%s" $corner $latency [get_full_name $pin]]
    incr sinks
  }
}
if {$sinks == 0} {
  flow_fail "flow_slack: no register latency was found"
}

# Classify each path by its ends
# The database escapes the hierarchy's slashes in its names, and the timer does not.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [string map {\\ {}} [$inst getName]] 1
  }
}
proc path_class {start end} {
  set start_name [get_full_name $start]
  if {[$start is_top_level_port]} {
    return [expr {[string match scan_in* $start_name] ? "scan_input" : "port_input"}]
  }
  if {[$end is_top_level_port]} {
    return port_output
  }
  foreach pin [list $start $end] {
    if {[dict exists $::macro_cells [get_full_name [$pin instance]]]} {
      return macro
    }
  }
  return register
}

# Write the slack of every endpoint, setup at the slow corner and hold at the fast one
foreach {check side corner} {setup max SS hold min FF} {
  if {$corner ni $corners} {
    continue
  }
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $out [format "slack\t%s\t%s\t%.3f\t%s\t%s\t%s" $check $corner [get_property $end slack] \
      [get_full_name $finish] [get_full_name $start] [path_class $start $finish]]
  }
  if {[llength $ends] == 0} {
    flow_fail "flow_slack: no $check path was found at $corner"
  }
  puts "flow_slack: $check at $corner, [llength $ends] endpoints"
}
close $out
puts "flow_slack: wrote $out_file"
