# Capture probes of a netlist

set netlist [lindex $argv 0]
set work [lindex $argv 1]
set prefix [lindex $argv 2]
set chain_count 16

# Trace the scan chains
set argv [list $netlist $chain_count $work/chains.txt]
source [file join [file dirname [info script]] scan_trace.tcl]
puts "capture: $traced scan flops traced on $chain_count chains"

# Report a query that cannot finish
proc cannot_find {message} {
  puts "capture: trace failed, $message"
  exit 1
}

# Find the instances of a hierarchy by cell pattern
# The design's own instance prefix (u_slice/ in a wrapper) stands ahead of every unit's name.
proc find_instances {scope pattern} {
  set found {}
  foreach inst [lsort [array names ::cell_of]] {
    if {[string first "\\$::prefix$scope/" $inst] == 0 && [regexp $pattern $::cell_of($inst)]} {
      lappend found $inst
    }
  }
  return $found
}

# Follow a net through buffers and inverters to the input pins it reaches, with their inversion parity
proc reach {net} {
  set reached {}
  set queue [list [list [resolve $net] 0]]
  set visited {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $current] || ![info exists ::loads($current)]} {
      continue
    }
    dict set visited $current 1
    foreach load $::loads($current) {
      lassign $load inst pin
      set cell $::cell_of($inst)
      if {$pin in {Y Q QN GCLK CON SN}} {
        continue
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
        lappend queue [list [resolve [dict get $::pins_of($inst) Y]] $parity]
      } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $cell]} {
        lappend queue [list [resolve [dict get $::pins_of($inst) Y]] [expr {1 - $parity}]]
      } else {
        lappend reached [list $inst $pin $parity]
      }
    }
  }
  return $reached
}

# Find the divider's clock gate and enable flop
set gates [find_instances u_clock_divider {^ICG}]
set flops [find_instances u_clock_divider {^SDF[HL]x}]
if {[llength $gates] != 1 || [llength $flops] != 1} {
  cannot_find "u_clock_divider holds [llength $gates] clock gates and [llength $flops] scan flops, not one of each"
}
set gate [lindex $gates 0]
set enable_flop [lindex $flops 0]
puts "capture: divider gate $gate ($cell_of($gate)), enable flop $enable_flop"

# Check that the flop drives the gate's enable
set enable_parity {}
foreach stop [reach [dict get $pins_of($enable_flop) QN]] {
  lassign $stop inst pin parity
  if {$inst eq $gate && $pin eq "ENA"} {
    set enable_parity $parity
  }
}
if {$enable_parity eq {}} {
  cannot_find "the output of $enable_flop does not reach the enable of $gate through buffers"
}

# Find the enable flop in its chain
# The flop stores the inverse of its scan input and gives it out on QN.
set chain $on_chain($enable_flop)
set net "scan_in\[$chain\]"
set position 0
set inversions 0
while 1 {
  lassign [lindex [next_stops $net "scan_out\[$chain\]"] 0] kind inst parity
  incr inversions $parity
  if {$inst eq $enable_flop} {
    break
  }
  incr position
  incr inversions
  set net [dict get $pins_of($inst) QN]
}
set load_bit [expr {($inversions + $enable_parity) % 2}]
puts "capture: enable flop is flop $position of chain $chain, scan bit $load_bit opens the gate"

# Collect the flops that the gated clock reaches through the tree
# The gates inside the register interface clock flops of their own and are not followed.
set register_flops {}
set other_flops 0
set sub_gates 0
set unexpected {}
foreach stop [reach [dict get $pins_of($gate) GCLK]] {
  lassign $stop inst pin parity
  set cell $cell_of($inst)
  if {$pin ne "CLK" || $parity != 0 || ![regexp {^(SDF|DFF|ICG)} $cell]} {
    lappend unexpected "$inst/$pin ($cell, parity $parity)"
  } elseif {[regexp {^ICG} $cell]} {
    incr sub_gates
  } elseif {[string first "\\${prefix}u_axil_regs/" $inst] == 0} {
    lappend register_flops $inst
  } else {
    incr other_flops
  }
}
if {[llength $unexpected] > 0} {
  cannot_find "the gated clock reaches [llength $unexpected] pins that are no clock pin: [lrange $unexpected 0 7]"
}
if {[llength $register_flops] == 0} {
  cannot_find "the gated clock reaches no flop of u_axil_regs"
}
puts "capture: the gated clock reaches [llength $register_flops] flops of u_axil_regs,\
  $other_flops other flops and $sub_gates clock gates"

# Write the probes as a module of hierarchical references
set handle [open $work/probes.v w]
puts $handle "module capture_probes #(parameter int LIMIT = 1) ("
puts $handle "  output wire \[LIMIT-1:0\] clocks,"
puts $handle "  output wire gate_enable,"
puts $handle "  output int count"
puts $handle ");"
puts $handle "  assign count = [llength $register_flops];"
puts $handle "  assign gate_enable = capture_tb.dut.$gate .ENA;"
set index 0
foreach flop $register_flops {
  puts $handle "  assign clocks\[$index\] = capture_tb.dut.$flop .CLK;"
  incr index
}
puts $handle "  assign clocks\[LIMIT-1:$index\] = '0;"
puts $handle "endmodule"
close $handle

# Write the enable flop's place
set handle [open $work/enable.txt w]
puts $handle "$chain $position $load_bit"
close $handle
puts "capture: probes written to $work/probes.v"
