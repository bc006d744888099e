# Hold-buffer share of the cell area

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
set def_file [lindex $argv 0]
set listings [lrange $argv 1 end]
set limit_percent 10.0
puts "hold_buffers: reading $def_file and [llength $listings] listings of hold cells"

# Report a check that cannot run
proc cannot_run {message} {
  puts "hold_buffers: FAIL, $message"
  exit 1
}

# Read cell sizes from the LEF views
array set cell_area {}
foreach lef [concat [list $::tech_lef] $::cell_lefs] {
  if {[catch {open $lef} handle]} {
    cannot_run "cannot read $lef"
  }
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line found macro]} {
      set current $macro
    } elseif {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line found width height] && [info exists current]} {
      set cell_area($current) [expr {$width * $height}]
    }
  }
  close $handle
}

# Read the cells that repair added for hold
array set listed {}
foreach listing $listings {
  if {[catch {open $listing} handle]} {
    cannot_run "cannot read $listing"
  }
  foreach name [split [string trim [read $handle]] "\n"] {
    set listed([string map {\\ {}} $name]) 1
  }
  close $handle
}

# Sum the standard cell area and the hold cells' share of it
# Taps, fill and decap cells hold no logic and stay out of the cell area, as do the macros.
if {[catch {open $def_file} handle]} {
  cannot_run "cannot read $def_file"
}
set in_components 0
set design {}
set cells 0
set total_area 0.0
set hold_area 0.0
set hold_cells 0
set named_only 0
array set hold_masters {}
while {[gets $handle line] >= 0} {
  if {[regexp {^DESIGN\s+(\S+)\s*;} $line found design]} {
    continue
  }
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
    continue
  }
  if {!$in_components || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line found name master]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match fakeram* $master]} {
    continue
  }
  if {![info exists cell_area($master)]} {
    cannot_run "no LEF size for $master"
  }
  incr cells
  set total_area [expr {$total_area + $cell_area($master)}]
  set name [string map {\\ {}} $name]
  set is_listed [info exists listed($name)]
  if {$is_listed || [string match hold* $name]} {
    if {!$is_listed} {
      incr named_only
    }
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area($master)}]
    incr hold_masters($master)
  }
}
close $handle
if {$design ne $design_top} {
  cannot_run "$def_file holds the design '$design', not $design_top"
}
if {$cells == 0} {
  cannot_run "no standard cell was found in $def_file"
}

# Judge the share
set share [expr {100.0 * $hold_area / $total_area}]
puts [format "hold_buffers: %d cells, %.1f um2; %d hold cells, %.1f um2 (%d by name alone)" \
  $cells $total_area $hold_cells $hold_area $named_only]
foreach master [lsort [array names hold_masters]] {
  puts "hold_buffers:   $master $hold_masters($master)"
}
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
if {$share >= $limit_percent} {
  puts [format "hold_buffers: FAIL, hold cells are %.2f%% of the cell area, not under %.0f%%" $share $limit_percent]
  exit 1
}
puts [format "hold_buffers: PASS, hold cells are %.2f%% of the cell area, under %.0f%%" $share $limit_percent]
