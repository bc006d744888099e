# Clock insertion and skew check

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DESIGN)
set sdc [set ::${mode}_sdc]
puts "clock_check: $design, mode $mode, corner $corner"

# Set the limits, in ps
# The window of the mean insertion follows the neighbours' trees, scaled from the slow corner by the ratio
# of clock-buffer delay.
array set window {SS {310 350} TT {218 263} FF {161 207}}
array set ceiling {clk_core 350 clk_lite 420 clk_scan 420}
if {$corner eq "SS" && [info exists ::insertion_latest_limit]} {
  set ceiling(clk_core) $::insertion_latest_limit
}
set skew_limit 80
set failures 0

# Report one miss
proc miss {message} {
  puts "clock_check: MISS $message"
  incr ::failures
}

# Read the routed design at this corner alone
foreach lib $::liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $design
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options

# Time insertion without on-chip variation
unset_timing_derate

# Walk the clock network from the clock port
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set nets [list $root_net]
set visited [dict create]
set network_pins {}
set sinks {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    lappend network_pins $pin_name
    if {![$term isInputSignal]} {
      continue
    }
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      lappend sinks $pin_name
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      lappend sinks $pin_name
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend network_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    } else {
      miss "$pin_name is a $cell on the clock network, which the check cannot trace"
    }
  }
}
puts "clock_check: [llength $sinks] sinks and [llength [lsort -unique $network_pins]] pins on the clock network"
if {[llength $sinks] == 0} {
  miss "no clock sink was found from port clk"
}

# Gather the arrival at each sink by clock
array set arrivals {}
array set register_arrivals {}
foreach pin_name $sinks {
  set pin [get_pins $pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    miss "$pin_name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_full_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    miss "$pin_name has no arrival"
    continue
  }
  lappend arrivals($clock) [list $arrival $pin_name]
  if {![string match *fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend register_arrivals($clock) $arrival
  }
}

# Judge each clock
foreach clock [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set total 0.0
  foreach arrival $register_arrivals($clock) {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $register_arrivals($clock)]}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock_check: %s %s %s: %d sinks, register mean %.1f, earliest %.1f (%s), latest %.1f (%s), skew %.1f ps" \
    $mode $corner $clock [llength $sorted] $mean $earliest $earliest_pin $latest $latest_pin $skew]
  puts [format "FIGURE clock_mean_ps.%s.%s.%s %.1f" $mode $corner $clock $mean]
  puts [format "FIGURE clock_skew_ps.%s.%s.%s %.1f" $mode $corner $clock $skew]
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps is over %d ps" $clock $skew $skew_limit]
  }
  if {$latest > $ceiling($clock)} {
    miss [format "%s reaches %s at %.1f ps, over %d ps" $clock $latest_pin $latest $ceiling($clock)]
  }
  if {$clock eq "clk_core"} {
    lassign $window($corner) low high
    if {$mean < $low || $mean > $high} {
      miss [format "clk_core register mean %.1f ps lies outside %d..%d ps" $mean $low $high]
    }
  }
}
if {$mode eq "func" && ![info exists arrivals(clk_core)]} {
  miss "no clk_core sink was timed"
}

# Check the slew on the clock network where the constraints limit it
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -- {set_max_transition\s+-clock_path\s+([0-9.]+)} $text found limit]} {
  set over 0
  foreach pin_name [lsort -unique $network_pins] {
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $limit} {
      if {$over < 10} {
        miss [format "slew %.1f ps at %s is over %s ps" $slew $pin_name $limit]
      }
      incr over
    }
  }
  puts "clock_check: clock-path slew limit $limit ps, $over pins over it"
} else {
  puts "clock_check: the constraints set no clock-path slew limit, so clock slew is not judged here"
}

# Give the verdict
if {$failures > 0} {
  puts "clock_check: FAIL, $failures misses in mode $mode at $corner"
  exit 1
}
puts "clock_check: PASS in mode $mode at $corner"
