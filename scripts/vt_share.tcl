# SLVT share of the cells

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
set netlist [lindex $argv 0]
set limit_percent 28.0
puts "vt_share: reading $netlist"
if {[catch {open $netlist} handle]} {
  puts "vt_share: FAIL, cannot read $netlist"
  exit 1
}

# Count instances by threshold voltage
# Physical cells (taps, fill, decap) and macros have no logic and are left out.
array set count {L 0 SL 0 R 0 SRAM 0}
set macros 0
set unknown {}
set modules {}
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line found module]} {
    lappend modules $module
    continue
  }
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line found cell]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $cell found vt]} {
    incr count($vt)
  } elseif {[string match fakeram* $cell]} {
    incr macros
  } else {
    lappend unknown $cell
  }
}
close $handle

# Check that the netlist is the design's own
if {$modules ne [list $design_top]} {
  puts "vt_share: FAIL, $netlist holds the modules {$modules}, not $design_top alone"
  exit 1
}

# Judge the share
set cells [expr {$count(L) + $count(SL) + $count(R) + $count(SRAM)}]
puts "vt_share: $cells cells: LVT $count(L), SLVT $count(SL), RVT $count(R), SRAM $count(SRAM); $macros macros"
if {[llength $unknown] > 0} {
  puts "vt_share: FAIL, instances of cells the check does not know: [lsort -unique $unknown]"
  exit 1
}
if {$cells == 0} {
  puts "vt_share: FAIL, no cell was found in $netlist"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit_percent} {
  puts [format "vt_share: FAIL, SLVT is %.2f%% of the cells, over %.0f%%" $share $limit_percent]
  exit 1
}
puts [format "vt_share: PASS, SLVT is %.2f%% of the cells, within %.0f%%" $share $limit_percent]
