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

# Find an instance's centre and a net's driver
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

# Find the logic that the change touches
# The word decode sits by the word register, and each read data bit by its flop and the driver of its D.
set word_flops [lmap name $word_low_inverted { net_driver [$block findNet $name] }]
set upper ""
set upper_distance 1e9
lassign [centre_of $word_flops] word_x word_y
foreach name $word_upper_zero {
  set net [$block findNet $name]
  lassign [instance_centre [net_driver $net]] x y
  set distance [expr {hypot($x - $word_x, $y - $word_y)}]
  if {$distance < $upper_distance} {
    set upper $net
    set upper_distance $distance
  }
}
set decode_at [centre_of [concat $word_flops [list [net_driver $upper]]]]
proc bit_flop {bit} {
  [ord::get_db_block] findInst [dict get $::read_data $bit]
}

# Take each bit's gates beside its read data flop
# The x1 gates drive a short wire within the slew limit, while the data net's own driver already drives its
# wire to the flop in A0. Bit 1's data comes down from the engines through a BUFx16f about 63 um from its flop,
# and an inverter halfway between them reached its D at 110 ps.
proc bit_at {bit} {
  centre_of [list [bit_flop $bit]]
}
puts [format "eco: word decode at (%.1f, %.1f) um, upper word bits by %s" {*}$decode_at [$upper getName]]
puts [format "eco: read data bit 0 at (%.1f, %.1f) um, bit 1 at (%.1f, %.1f) um" {*}[bit_at 0] {*}[bit_at 1]]

# Take the inverted reset from the net of its buffer tree that lies nearest the decode
# The reset flop's own net spans the register interface on M6, so a net of the tree with the same polarity,
# driven by a buffer, is taken instead. Delay cells are passed over: one more load on a hold delay cell's
# output took the next buffer's input from 58.7 to 81.7 ps.
set reset ""
set reset_cost 1e9
set nets [list [list [$block findNet $reset_inverted] 0]]
set seen [dict create]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set box [$net getTermBBox]
  set span [expr {[to_um [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]}]
  set driver [net_driver $net]
  lassign [instance_centre $driver] x y
  set cost [expr {hypot($x - [lindex $decode_at 0], $y - [lindex $decode_at 1]) + $span}]
  if {!$inverted && $cost < $reset_cost && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set reset $net
    set reset_cost $cost
  }
  foreach term [$net getITerms] {
    set cell [[[$term getInst] getMaster] getName]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} $cell]} {
      continue
    }
    set output [[$term getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend nets [list [$output getNet] [expr {[string match INV* $cell] ? !$inverted : $inverted}]]
    }
  }
}
puts [format "eco: inverted reset from %s, %.1f um from the decode and across" [$reset getName] $reset_cost]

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

# Take a group of free spares from the one cluster nearest a point that holds them all
# A change's x1 gates then sit together, and only buffers carry its signals between clusters.
proc take_group {masters at} {
  lassign $at target_x target_y
  set clusters [dict create]
  foreach inst $::free {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
  }
  set best ""
  set best_distance 1e9
  dict for {cluster insts} $clusters {
    set pool $insts
    set taken {}
    foreach master $masters {
      set index [lsearch -exact [lmap inst $pool { [$inst getMaster] getName }] $master]
      if {$index < 0} {
        set taken ""
        break
      }
      lappend taken [lindex $pool $index]
      set pool [lreplace $pool $index $index]
    }
    if {$taken eq ""} {
      continue
    }
    lassign [centre_of $insts] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$distance < $best_distance} {
      set best $taken
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no cluster holds free [join $masters {, }]"
  }
  foreach inst $best {
    set ::free [lsearch -all -inline -not -exact $::free $inst]
    lappend ::used [list $inst $best_distance]
  }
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

# Carry a net to a point through the spare buffers of the clusters on the way
# The change's gates are x1 cells and the spare buffers x2, which cannot drive a long wire within the slew
# limit. The chain of free buffers is the one with the least sum of squared hops, none longer than the span,
# because a wire's slew grows with the square of its length.
proc hop_net {net from to span name} {
  set points [list $from]
  set buffers [list ""]
  foreach inst $::free {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      lappend points [instance_centre $inst]
      lappend buffers $inst
    }
  }
  lappend points $to
  lappend buffers ""
  set count [llength $points]
  set target [expr {$count - 1}]
  set cost [lrepeat $count 1e18]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset cost 0 0.0
  while 1 {
    set node -1
    set node_cost 1e18
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index] && [lindex $cost $index] < $node_cost} {
        set node $index
        set node_cost [lindex $cost $index]
      }
    }
    if {$node < 0 || $node == $target} {
      break
    }
    lset done $node 1
    lassign [lindex $points $node] x0 y0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $done $index]} {
        continue
      }
      lassign [lindex $points $index] x1 y1
      set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
      if {$length <= $span && $node_cost + $length * $length < [lindex $cost $index]} {
        lset cost $index [expr {$node_cost + $length * $length}]
        lset previous $index $node
      }
    }
  }
  if {[lindex $previous $target] < 0 && [lindex $cost $target] > 0} {
    flow_fail "no chain of free buffers with hops of at most $span um leads from ($from) to ($to)"
  }
  set chain {}
  for {set node [lindex $previous $target]} {$node > 0} {set node [lindex $previous $node]} {
    set chain [linsert $chain 0 [lindex $buffers $node]]
  }
  set at $from
  set hop 0
  foreach inst $chain {
    set ::free [lsearch -all -inline -not -exact $::free $inst]
    set length [expr {hypot([lindex [instance_centre $inst] 0] - [lindex $at 0], [lindex [instance_centre $inst] 1] - [lindex $at 1])}]
    lappend ::used [list $inst $length]
    set net [connect_spare $inst [list A $net] ${name}_[incr hop]]
    puts [format "eco: %s hop %d to %s, %.1f um on" $name $hop [$inst getName] $length]
    set at [instance_centre $inst]
  }
  return $net
}
set span 46.0

# Decode the ID word by the word register, out of reset
# With the upper word bits zero and the inverted low bits all high, the word is the ID, and the register
# interface's reset, which sits there too, must be off. Each AO22 keeps its second pair tied low and is an
# AND2, and the AOI21 keeps B tied low and is a NAND2, so the decode takes one cluster.
set used {}
lassign [lmap name $word_low_inverted { $block findNet $name }] low_0 low_1 low_2 low_3
lassign [take_group {AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L} $decode_at] and_01 and_23 nand_low nor_reset nand_upper \
  invert_id buffer_id
set low_01 [connect_spare $and_01 [list A1 $low_0 A2 $low_1] eco_a1_word_low_01]
set low_23 [connect_spare $and_23 [list A1 $low_2 A2 $low_3] eco_a1_word_low_23]
set low_not_zero [connect_spare $nand_low [list A $low_01 B $low_23] eco_a1_word_low_not_zero]
set low_out_of_reset [connect_spare $nor_reset [list A $low_not_zero B $reset] eco_a1_word_low_out_of_reset]
set not_id [connect_spare $nand_upper [list A1 $upper A2 $low_out_of_reset] eco_a1_word_not_id]
set id [connect_spare $invert_id [list A $not_id] eco_a1_word_id]
set id [connect_spare $buffer_id [list A $id] eco_a1_word_id_buffered]
set decode_at [instance_centre $buffer_id]

# Buffer a NOR2's output to its read data flop where the flop is far
# The NOR2's rise goes through two transistors in series, so it drives a wire about half as far as the
# inverter that drives bit 1's flop. Bit 0's NOR2 drove a 30 um route to its flop 21.7 um away at 83 ps, over
# the stage's 80 ps, so a NOR2 more than 15 um from its flop drives it through its own cluster's buffer.
proc buffer_far {net gate flop name} {
  lassign [instance_centre $gate] x0 y0
  lassign [instance_centre $flop] x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$length <= 15.0} {
    return $net
  }
  regexp {^(spare_\d+)_} [$gate getName] -> cluster
  set buffer [$::block findInst ${cluster}_buf]
  if {$buffer eq "NULL" || [lsearch -exact $::free $buffer] < 0} {
    flow_fail "no free buffer in $cluster for a gate [format %.1f $length] um from its flop"
  }
  set ::free [lsearch -all -inline -not -exact $::free $buffer]
  lappend ::used [list $buffer $length]
  puts [format "eco: %s buffered by %s, %.1f um from its flop" $name [$buffer getName] $length]
  connect_spare $buffer [list A $net] ${name}_buffered
}

# Set bit 1 for the ID word
set bit_1_flop [bit_flop 1]
set data_1 [[$bit_1_flop findITerm D] getNet]
lassign [take_group {NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L} [bit_at 1]] nor_1 invert_1
set id_1 [hop_net $id $decode_at [instance_centre $nor_1] $span eco_a1_word_id_bit_1]
set data_1_inverted [connect_spare $nor_1 [list A $data_1 B $id_1] eco_a1_data_1_inverted]
set data_1_new [connect_spare $invert_1 [list A $data_1_inverted] eco_a1_data_1]

# Clear bit 0 for the ID word
set bit_0_flop [bit_flop 0]
set data_0 [[$bit_0_flop findITerm D] getNet]
lassign [take_group {INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L} [bit_at 0]] invert_0 nor_0
set id_0 [hop_net $id_1 [instance_centre $nor_1] [instance_centre $nor_0] $span eco_a1_word_id_bit_0]
set data_0_inverted [connect_spare $invert_0 [list A $data_0] eco_a1_data_0_inverted]
set data_0_new [connect_spare $nor_0 [list A $data_0_inverted B $id_0] eco_a1_data_0]
set data_0_new [buffer_far $data_0_new $nor_0 $bit_0_flop eco_a1_data_0]

# Move the read data flops onto the new bits
foreach flop [list $bit_0_flop $bit_1_flop] net [list $data_0_new $data_1_new] old [list $data_0 $data_1] {
  set term [$flop findITerm D]
  $term disconnect
  $term connect $net
  dict set changed [$old getName] $old
}

# Drop the wiring of every net whose pins changed
# Their wires are routed again in a session of their own.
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
  puts "eco: spare $line um from its place in the change"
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
