# Scan chain trace of a netlist

set netlist [lindex $argv 0]
set chain_count [lindex $argv 1]
set output [lindex $argv 2]
puts "scan_trace: tracing $chain_count chains in $netlist"

# Report a trace that cannot finish
proc cannot_trace {message} {
  puts "scan_trace: FAIL, $message"
  exit 1
}

# Read the netlist as statements
if {[catch {open $netlist} handle]} {
  cannot_trace "cannot read $netlist"
}
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text

# Map each net to its loads and each instance to its cell and pins
# Port names joined by assign statements are folded into one net name.
array set alias {}
array set loads {}
array set cell_of {}
array set pins_of {}
set scan_flops 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement found left right]} {
    set alias($left) $right
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$} $statement found cell inst connections]} {
    continue
  }
  if {$cell in {module input output inout wire reg}} {
    continue
  }
  set cell_of($inst) $cell
  set pins {}
  foreach {found pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $connections] {
    set net [string trim $net]
    dict set pins $pin $net
    lappend loads($net) [list $inst $pin]
  }
  set pins_of($inst) $pins
  if {[regexp {^SDF[HL]x} $cell]} {
    incr scan_flops
  }
}
puts "scan_trace: [array size cell_of] instances, $scan_flops scan flops"
if {$scan_flops == 0} {
  cannot_trace "no scan flop was found"
}

# Resolve a name through the assign statements
proc resolve {net} {
  set seen 0
  while {[info exists ::alias($net)] && $seen < 8} {
    set net $::alias($net)
    incr seen
  }
  return $net
}

# Find the scan inputs and the chain's own output reached through buffers and inverters from one net
proc next_stops {net port} {
  set stops {}
  set queue [list [list [resolve $net] 0]]
  set visited {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    if {$current eq [resolve $port]} {
      lappend stops [list port $port $parity]
    }
    if {![info exists ::loads($current)]} {
      continue
    }
    foreach load $::loads($current) {
      lassign $load inst pin
      set cell $::cell_of($inst)
      if {$pin eq "SI" && [regexp {^SDF[HL]x} $cell]} {
        lappend stops [list flop $inst $parity]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
        lappend queue [list [resolve [dict get $::pins_of($inst) Y]] $parity]
      } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $cell]} {
        lappend queue [list [resolve [dict get $::pins_of($inst) Y]] [expr {1 - $parity}]]
      }
    }
  }
  return $stops
}

# Follow each chain from its scan input to its scan output
# Every scan flop gives out the inverse of what it took, so each flop counts as one inversion.
set handle [open $output w]
set traced 0
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set port "scan_out\[$chain\]"
  set length 0
  set inversions 0
  while 1 {
    set stops [next_stops $net $port]
    if {[llength $stops] != 1} {
      set net_loads {}
      if {[info exists loads([resolve $net])]} {
        foreach load [lrange $loads([resolve $net]) 0 7] {
          lassign $load inst pin
          lappend net_loads "$inst/$pin ($cell_of($inst))"
        }
      }
      cannot_trace "chain $chain splits or ends after $length flops at net $net: [llength $stops] stops\
        ([lrange $stops 0 3]); its loads: $net_loads"
    }
    lassign [lindex $stops 0] kind inst parity
    incr inversions $parity
    if {$kind eq "port"} {
      break
    }
    if {[info exists on_chain($inst)]} {
      cannot_trace "chain $chain reaches $inst a second time"
    }
    set on_chain($inst) $chain
    incr length
    incr inversions
    set net [dict get $pins_of($inst) QN]
  }
  puts $handle "$chain $length [expr {$inversions % 2}]"
  puts "scan_trace: chain $chain has $length flops and [expr {$inversions % 2 ? "odd" : "even"}] inversion"
  incr traced $length
}
close $handle

# Check that every scan flop lies on a chain
if {$traced != $scan_flops} {
  cannot_trace "the chains hold $traced flops, but the netlist has $scan_flops"
}
puts "scan_trace: all $scan_flops scan flops lie on the $chain_count chains, written to $output"
