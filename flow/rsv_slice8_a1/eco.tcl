# ID change on spare cells

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_a1/setup.tcl"}]
source flow/common/procs.tcl
source flow/common/scan.tcl
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $::start_dir/6_final.def
source $::build_dir/eco_nets.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Find the logic that the change touches
# Of the nets that decode the upper word bits, the one whose driver lies nearest the read data flops is taken.
set data_flops [lmap name [list $read_data_0 $read_data_1] { $block findInst $name }]
set word_flops {}
foreach name $word_low_inverted {
  set net [$block findNet $name]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend word_flops [$term getInst]
    }
  }
}
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [instance_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  flow_fail "net [$net getName] has no driver"
}
lassign [centre_of $data_flops] data_x data_y
set upper ""
set upper_distance 1e9
foreach name $word_upper_zero {
  set net [$block findNet $name]
  lassign [instance_centre [net_driver $net]] x y
  set distance [expr {hypot($x - $data_x, $y - $data_y)}]
  if {$distance < $upper_distance} {
    set upper $net
    set upper_distance $distance
  }
}
set old_data [lmap inst $data_flops { [$inst findITerm D] getNet }]
set touched [concat $data_flops $word_flops [list [net_driver $upper]]]
lassign [centre_of $touched] centre_x centre_y
puts [format "eco: change centred at (%.1f, %.1f) um, upper word decode %s" $centre_x $centre_y [$upper getName]]

# Find the free spare gates
# A gate is free while its output is open.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set open 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open && ![string match *tie_* [$inst getName]]} {
    lappend free $inst
  }
}
puts "eco: [llength $free] free spare gates"

# Take the nearest free spare of a kind
proc take_spare {master} {
  set best ""
  set best_distance 1e9
  foreach inst $::free {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [instance_centre $inst] x y
    set distance [expr {hypot($x - $::centre_x, $y - $::centre_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare $master is left"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  lappend ::used [list $best $best_distance]
  return $best
}

# Connect a spare: inputs off their tie, output on a new net
set changed [dict create]
proc connect_spare {inst inputs output_name} {
  foreach {pin net} $inputs {
    set term [$inst findITerm $pin]
    set tie [$term getNet]
    $tie setDoNotTouch 0
    $term disconnect
    dict set ::changed [$tie getName] $tie
    $term connect $net
    dict set ::changed [$net getName] $net
  }
  set net [odb::dbNet_create $::block $output_name]
  [$inst findITerm Y] connect $net
  dict set ::changed $output_name $net
  return $net
}

# Decode the ID word and steer the two low read data bits
# With the upper word bits zero (upper) and the inverted low bits all high, the word is the ID. Under
# reset both read data bits load zero, and for the ID word bit 0 loads the inverted reset, so bit 0 stands
# in for the reset on bit 1.
set used {}
lassign [lmap name $word_low_inverted { $block findNet $name }] low_0 low_1 low_2 low_3
set low_01 [connect_spare [take_spare NAND2x1_ASAP7_75t_L] [list A $low_0 B $low_1] eco_a1_word_low_01]
set low_23 [connect_spare [take_spare NAND2x1_ASAP7_75t_L] [list A $low_2 B $low_3] eco_a1_word_low_23]
set low_zero [connect_spare [take_spare NOR2x1_ASAP7_75t_L] [list A $low_01 B $low_23] eco_a1_word_low_zero]
set not_id [connect_spare [take_spare NAND2x1_ASAP7_75t_L] [list A $upper B $low_zero] eco_a1_word_not_id]
lassign $old_data data_0 data_1
set data_0_inverted [connect_spare [take_spare INVx1_ASAP7_75t_L] [list A $data_0] eco_a1_data_0_inverted]
set data_1_inverted [connect_spare [take_spare INVx1_ASAP7_75t_L] [list A $data_1] eco_a1_data_1_inverted]
set data_0_new [connect_spare [take_spare AOI21x1_ASAP7_75t_L] \
  [list A1 $upper A2 $low_zero B $data_0_inverted] eco_a1_data_0]
set data_1_new [connect_spare [take_spare OAI21x1_ASAP7_75t_L] \
  [list A1 $data_0_inverted A2 $not_id B $data_1_inverted] eco_a1_data_1]

# Move the read data flops onto the new bits
foreach flop $data_flops net [list $data_0_new $data_1_new] old [list $data_0 $data_1] {
  set term [$flop findITerm D]
  $term disconnect
  $term connect $net
  dict set changed [$old getName] $old
}

# Drop the wiring of every net whose pins changed
# Their wires are routed again in a session of their own.
set layers {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch 0
}

# Record the change
set stream [open $::build_dir/eco_spares_used.txt w]
foreach entry $used {
  lassign $entry inst distance
  set line [format "%s %s %.1f" [$inst getName] [[$inst getMaster] getName] $distance]
  puts $stream $line
  puts "eco: spare $line um from the change"
}
close $stream
set stream [open $::build_dir/eco_nets_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
puts "eco: [llength $used] spare gates connected, [dict size $changed] nets changed"

# Check that no cell was added or removed
set cells [llength [$block getInsts]]
if {$cells != $cells_before} {
  flow_fail "the change has $cells instances against $cells_before in A0"
}
puts "eco: $cells instances, as in A0"
write_def $::build_dir/5_1_patch.def
puts "eco: wrote $::build_dir/5_1_patch.def"
