# ECO change count

set base_def [lindex $argv 0]
set eco_def [lindex $argv 1]
set limit_percent 4.0
puts "eco_count: comparing $eco_def with $base_def"

# Read the placed instances of one DEF
# Taps, fill and decap cells are left out, because the ECO removes and refills the rows.
proc read_components {file} {
  if {[catch {open $file} handle]} {
    puts "eco_count: FAIL, cannot read $file"
    exit 1
  }
  set components [dict create]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line found name master]} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      }
      if {![regexp {\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line found status x y orient]} {
        puts "eco_count: FAIL, $name in $file has no placement on its line"
        exit 1
      }
      dict set components $name [list $master $x $y $orient]
    }
  }
  close $handle
  if {[dict size $components] == 0} {
    puts "eco_count: FAIL, no instance was found in $file"
    exit 1
  }
  return $components
}

set base [read_components $base_def]
set eco [read_components $eco_def]

# Classify each instance
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] base_master base_x base_y base_orient
  lassign $place master x y orient
  if {$master ne $base_master} {
    incr resized
  } elseif {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
    incr moved
  }
}
dict for {name place} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# Judge the share of changed instances
set instances [dict size $base]
set changed [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed / $instances}]
puts "eco_count: $instances base instances; $added added, $resized resized, $moved moved, $removed removed"
puts [format "FIGURE eco_changed_pct %.2f" $share]
if {$share > $limit_percent} {
  puts [format "eco_count: FAIL, the ECO changed %.2f%% of the instances, over %.0f%%" $share $limit_percent]
  exit 1
}
puts [format "eco_count: PASS, the ECO changed %.2f%% of the instances, within %.0f%%" $share $limit_percent]
