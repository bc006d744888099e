# Error code field and ID change on spare cells

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice8_b1/setup.tcl"}]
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

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "no net $name"
  }
  return $net
}

# Find the free spares
# A gate is free while its output is open, and a flop while its data input is on its cluster's tie. A cluster
# whose tie net reaches a held layer is passed over, because a tie net that loses a pin is routed again.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster] || [string match *tie_* [$inst getName]] ||
      [lsearch -exact $::avoid_spares [$inst getName]] >= 0 || [lsearch -exact $high_ties ${cluster}_low] >= 0} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    if {[string match spare_*_low [[[$inst findITerm D] getNet] getName]]} {
      lappend free $inst
    }
    continue
  }
  set open 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    lappend free $inst
  }
}
puts "eco: [llength $free] free spare cells"

# Take a group of free spares from the one cluster nearest a point that holds them all
set used {}
proc take_group {masters at {reach 1e9}} {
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
    set d [distance [centre_of $taken] $at]
    if {$d < $best_distance} {
      set best $taken
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    flow_fail "no cluster within $reach um of ([join $at {, }]) holds free [join $masters {, }]"
  }
  foreach inst $best {
    set ::free [lsearch -all -inline -not -exact $::free $inst]
    lappend ::used [list $inst $best_distance]
  }
  return $best
}

# Connect a spare: inputs off their tie, output on a new net
# A flop keeps its output on the scan chain, and the chain's net takes the new loads.
set changed [dict create]
proc connect_spare {inst inputs output_name} {
  foreach {pin net} $inputs {
    set term [$inst findITerm $pin]
    set tie [$term getNet]
    if {![string match spare_*_low [$tie getName]]} {
      flow_fail "[$inst getName]/$pin is on [$tie getName], not on its tie"
    }
    $tie setDoNotTouch 0
    $term disconnect
    dict set ::changed [$tie getName] $tie
    $term connect $net
    dict set ::changed [$net getName] $net
  }
  if {[[$inst getMaster] isSequential]} {
    return [[$inst findITerm QN] getNet]
  }
  set net [odb::dbNet_create $::block $output_name]
  [$inst findITerm Y] connect $net
  dict set ::changed $output_name $net
  return $net
}

# Move a pin of the design to another net
proc move_pin {term net} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  dict set ::changed [$old getName] $old
  dict set ::changed [$net getName] $net
}

# Carry a net to a point through the spare buffers of the clusters on the way
# The spare gates are x1 cells, which cannot drive a long wire within the slew limit, so the first hop from a
# small gate is short, and the buffers hop between clusters. The chain is the one with the least sum of squared
# hops, because a wire's slew grows with the square of its length.
proc hop_net {net from to span name {first_span ""}} {
  if {$first_span eq ""} {
    set first_span $span
  }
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
    set limit [expr {$node == 0 ? $first_span : $span}]
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $done $index]} {
        continue
      }
      set length [distance [lindex $points $node] [lindex $points $index]]
      set next_cost [expr {$node_cost + $length * $length + $::hop_cost}]
      if {$length <= $limit && $next_cost < [lindex $cost $index]} {
        lset cost $index $next_cost
        lset previous $index $node
      }
    }
  }
  if {[lindex $previous $target] < 0} {
    if {$span < $::long_span} {
      puts "eco: $name takes hops of up to $::long_span um"
      return [hop_net $net $from $to $::long_span $name $first_span]
    }
    if {$first_span < $span} {
      puts "eco: $name takes a first hop of up to $span um"
      return [hop_net $net $from $to $span $name $span]
    }
    flow_fail "no chain of free buffers leads from ($from) to ($to) for $name"
  }
  set chain {}
  for {set node [lindex $previous $target]} {$node > 0} {set node [lindex $previous $node]} {
    set chain [linsert $chain 0 [lindex $buffers $node]]
  }
  set at $from
  set hop 0
  foreach inst $chain {
    set ::free [lsearch -all -inline -not -exact $::free $inst]
    set length [distance [instance_centre $inst] $at]
    lappend ::used [list $inst $length]
    set net [connect_spare $inst [list A $net] ${name}_hop_[incr hop]]
    puts [format "eco: %s hop %d to %s, %.1f um on" $name $hop [$inst getName] $length]
    set at [instance_centre $inst]
  }
  return $net
}

# Take the net of a list whose driver lies nearest a point
proc nearest_net {names at} {
  set best ""
  foreach name $names {
    set candidate [net $name]
    set d [distance [instance_centre [net_driver $candidate]] $at]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Take a buffered net of a reset tree with a given polarity, the one whose driver lies nearest a point
# Delay cells and the smallest drivers are passed over, because a load on them slows the next buffer's input.
proc reset_near {root inverted_wanted at} {
  set best ""
  set best_cost 1e9
  set nets [list [list [net $root] 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] candidate inverted
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$candidate getName]]} {
      continue
    }
    dict set seen [$candidate getName] 1
    set driver [net_driver $candidate]
    set cost [distance [instance_centre $driver] $at]
    if {$inverted == $inverted_wanted && $cost < $best_cost && [regexp {^(BUF|INV)x\d} [[$driver getMaster] getName]]} {
      set best $candidate
      set best_cost $cost
    }
    foreach term [$candidate getITerms] {
      set cell [[[$term getInst] getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $cell]} {
        continue
      }
      set output [[$term getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {[string match INV* $cell] ? !$inverted : $inverted}]]
      }
    }
  }
  if {$best eq ""} {
    flow_fail "no buffered net of the tree under $root"
  }
  puts [format "eco: reset from %s, driver %.1f um from (%.1f, %.1f)" [$best getName] $best_cost {*}$at]
  return $best
}

# Find the read data terms
# Each read data bit is an OR of terms for its words, driven out to the read data flop. A term that the change
# reroutes is an input of that OR with a single load and wiring off the held layers.
proc read_data_gate {bit} {
  set flop [[ord::get_db_block] findInst [dict get $::read_data $bit]]
  set net [[$flop findITerm D] getNet]
  while 1 {
    set driver [net_driver $net]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![regexp {^OR[2-5]x} [[$driver getMaster] getName]]} {
    flow_fail "read data bit $bit ends in [[$driver getMaster] getName], not an OR"
  }
  return $driver
}

proc term_to_take {gate masters} {
  set best ""
  set best_length 1e9
  foreach term [$gate getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set net [$term getNet]
    if {[llength [$net getITerms]] != 2 || [lsearch -exact $::low_terms [$net getName]] < 0} {
      continue
    }
    set length [cluster_distance $masters [instance_centre [net_driver $net]]]
    if {$length < $best_length} {
      set best $term
      set best_length $length
    }
  }
  if {$best eq ""} {
    flow_fail "no two-pin input of [$gate getName] to take"
  }
  return $best
}

# List the clusters that hold free spares of the given kinds, with those spares
proc free_clusters {masters} {
  set clusters [dict create]
  foreach inst $::free {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
  }
  set complete [dict create]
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
    if {$taken ne ""} {
      dict set complete $cluster $taken
    }
  }
  return $complete
}

# Find the distance from a point to the nearest cluster that holds free spares of the given kinds
proc cluster_distance {masters at} {
  set clusters [dict create]
  foreach inst $::free {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
  }
  set best 1e9
  dict for {cluster insts} $clusters {
    set kinds [lmap inst $insts { [$inst getMaster] getName }]
    set complete 1
    foreach master $masters {
      set index [lsearch -exact $kinds $master]
      if {$index < 0} {
        set complete 0
        break
      }
      set kinds [lreplace $kinds $index $index]
    }
    if {$complete} {
      set best [expr {min($best, [distance [centre_of $insts] $at])}]
    }
  }
  return $best
}

# Take the gates that join the read data terms first
# The terms' drivers are small gates beside the read data ORs, so each joining gate lies within a short reach of
# its term, and the two clusters there hold them all. ID bit 1 takes NOR2 and an inverter. A STATUS bit takes OAI21
# with an inverter on the term, or where no OAI21 is left, AOI21 with inverters on its output and on the
# decode and a NAND2 that turns the field.
set id_kinds {NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set id_gate [read_data_gate 1]
set id_term_1 [term_to_take $id_gate $id_kinds]
set id_group [take_group $id_kinds [instance_centre [net_driver [$id_term_1 getNet]]] $join_reach]
set oai_kinds {OAI21x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set aoi_kinds {AOI21x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set joins [dict create]
foreach status_bit {28 29 30} {
  set gate [read_data_gate $status_bit]
  set form oai
  if {[cluster_distance $oai_kinds [instance_centre [read_data_gate $status_bit]]] > 2 * $join_reach} {
    set form aoi
  }
  set kinds [expr {$form eq "oai" ? $oai_kinds : $aoi_kinds}]
  set term [term_to_take $gate $kinds]
  if {[cluster_distance $kinds [instance_centre [net_driver [$term getNet]]]] > $join_reach} {
    set form aoi
    set kinds $aoi_kinds
    set term [term_to_take $gate $kinds]
  }
  dict set joins $status_bit [list $form $term [take_group $kinds [instance_centre [net_driver [$term getNet]]] \
    $join_reach]]
}

# Sample the code and hold the field beside each joining gate
# The enable is the error event out of reset, which the event counter's register takes. A flop has only QN, so the
# hold mux selects the inverted code or the held flop's QN, and a NOR2 with the reset inverts the result back onto
# D. With the enable low the flop then keeps its value instead of toggling. Each cluster's buffer drives the held
# field to its joining gate.
set strong_event {}
foreach name $error_event {
  if {![regexp {xp\d} [[[net_driver [net $name]] getMaster] getName]]} {
    lappend strong_event $name
  }
}
set error_event $strong_event
set field_kinds {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L}
# Choose the three clusters together, for the fewest hops
# Every cluster has one buffer, and the code and the enable each need a hop for every span that they cross, so the
# clusters are chosen together, each within one buffered span of its joining gate, so that the field needs no hop
# and the buffers between the verdict register and the read data are left to the code.
proc hops {length} {
  expr {$length <= $::span ? 0 : int(ceil($length / $::span)) - 1}
}
set candidates [dict create]
set costs [dict create]
foreach status_bit {28 29 30} {
  lassign [dict get $joins $status_bit] form term group
  set join_at [centre_of $group]
  set code_at [instance_centre [net_driver [nearest_net [dict get $code_true [expr {$status_bit - 9}]] $join_at]]]
  set ranked {}
  foreach {cluster insts} [free_clusters $field_kinds] {
    set at [centre_of $insts]
    if {[distance $at $join_at] > $long_span} {
      continue
    }
    set capture_at [instance_centre [net_driver [nearest_net $error_event $at]]]
    set cost [expr {[hops [distance $code_at $at]] + [hops [distance $capture_at $at]] + [hops [distance $at $join_at]] +
      ([distance $code_at $at] + [distance $capture_at $at] + [distance $at $join_at]) / 1000.0}]
    lappend ranked [list $cluster $cost]
  }
  dict set candidates $status_bit [lrange [lsort -real -index 1 $ranked] 0 9]
}
set best ""
set best_cost 1e9
foreach first [dict get $candidates 28] {
  foreach second [dict get $candidates 29] {
    foreach third [dict get $candidates 30] {
      set clusters [lmap entry [list $first $second $third] { lindex $entry 0 }]
      if {[llength [lsort -unique $clusters]] < 3} {
        continue
      }
      set cost [expr {[lindex $first 1] + [lindex $second 1] + [lindex $third 1]}]
      if {$cost < $best_cost} {
        set best $clusters
        set best_cost $cost
      }
    }
  }
}
if {$best eq ""} {
  flow_fail "no three clusters hold the field's spares"
}
set fields [dict create]
foreach status_bit {28 29 30} cluster $best {
  dict set fields $status_bit [take_group $field_kinds [centre_of [dict get [free_clusters $field_kinds] $cluster]]]
}
puts [format "eco: field clusters %s, %.0f hops estimated" [join $best {, }] $best_cost]
set order [lsort -real -decreasing -index 1 [lmap status_bit {28 29 30} {
  list $status_bit [lindex [centre_of [dict get $fields $status_bit]] 1]
}]]
foreach entry $order {
  set status_bit [lindex $entry 0]
  set bit [expr {$status_bit - 9}]
  lassign [dict get $fields $status_bit] sample hold mux invert_capture nor_reset buffer_field
  set at [centre_of [list $sample $hold]]
  set code [nearest_net [dict get $code_true $bit] $at]
  set code [hop_net $code [instance_centre [net_driver $code]] $at $span eco_b1_code_$bit $tap_span]
  set sampled_n [connect_spare $sample [list D $code] ""]
  set capture_net [nearest_net $error_event $at]
  set capture_net [hop_net $capture_net [instance_centre [net_driver $capture_net]] $at $span eco_b1_capture_$bit \
    $tap_span]
  set capture_n [connect_spare $invert_capture [list A $capture_net] eco_b1_capture_n_$bit]
  set held_n [[$hold findITerm QN] getNet]
  set next_n [connect_spare $mux [list A1 $capture_net A2 $sampled_n B1 $capture_n B2 $held_n] eco_b1_next_n_$bit]
  set reset [reset_near $core_reset_inverted 0 $at]
  set reset [hop_net $reset [instance_centre [net_driver $reset]] $at $span eco_b1_reset_$bit $tap_span]
  set next [connect_spare $nor_reset [list A $next_n B $reset] eco_b1_next_$bit]
  connect_spare $hold [list D $next] ""
  puts [format "eco: code bit %d from %s, sampled by %s and held by %s at (%.1f, %.1f) um" $bit \
    [[nearest_net [dict get $code_true $bit] $at] getName] [$sample getName] [$hold getName] {*}$at]

  # Join the field to its term of the OR
  # OAI21 takes the inverted field, the inverted decode and the inverted term. AOI21 takes the field, the decode
  # and the term, and its output is inverted.
  lassign [dict get $joins $status_bit] form term group
  set term_net [$term getNet]
  set join_at [centre_of $group]
  set field_n [connect_spare $buffer_field [list A $held_n] eco_b1_field_$status_bit]
  set field_n [hop_net $field_n [instance_centre $buffer_field] $join_at $span eco_b1_field_$status_bit]
  set status_n [nearest_net $word_status_inverted $join_at]
  if {$form eq "oai"} {
    lassign $group oai_field invert_term
    set term_n [connect_spare $invert_term [list A $term_net] eco_b1_status_${status_bit}_term_n]
    set new_term [connect_spare $oai_field [list A1 $field_n A2 $status_n B $term_n] eco_b1_status_${status_bit}_term]
  } else {
    lassign $group aoi_field nand_field invert_status invert_out
    set field [connect_spare $nand_field [list A $field_n B $field_n] eco_b1_field_${status_bit}_true]
    set status [connect_spare $invert_status [list A $status_n] eco_b1_status_${status_bit}_decode]
    set new_term_n [connect_spare $aoi_field [list A1 $field A2 $status B $term_net] eco_b1_status_${status_bit}_term_n]
    set new_term [connect_spare $invert_out [list A $new_term_n] eco_b1_status_${status_bit}_term]
  }
  move_pin $term $new_term
  puts [format "eco: STATUS bit %d joins term %s of %s by %s, driver %.1f um away" $status_bit \
    [[$term getMTerm] getName] [[$term getInst] getName] [string toupper $form] \
    [distance [instance_centre [net_driver $term_net]] $join_at]]
}

# Set ID bit 1 and clear bit 0
# The ID word's decode is one net, a term of the OR of every bit that is set in the ID. Bit 0's OR takes a spare
# tie instead, and bit 1's OR gets it through NOR2 and an inverter on one of its terms.
set gate [read_data_gate 0]
set id_term ""
foreach term [$gate getITerms] {
  if {[$term getNet] ne "NULL" && [lsearch -exact $word_id [[$term getNet] getName]] >= 0} {
    set id_term $term
    set id [$term getNet]
  }
}
if {$id_term eq ""} {
  flow_fail "bit 0's OR [$gate getName] has no term on the ID word's decode"
}
set tie ""
set tie_distance 1e9
foreach candidate [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$candidate getName]]} {
    set d [distance [instance_centre [net_driver $candidate]] [instance_centre $gate]]
    if {$d < $tie_distance} {
      set tie $candidate
      set tie_distance $d
    }
  }
}
move_pin $id_term $tie
puts [format "eco: ID bit 0 term of %s on %s, %.1f um away" [$gate getName] [$tie getName] $tie_distance]

set term $id_term_1
set term_net [$term getNet]
lassign $id_group nor_id invert_id
set id_n [connect_spare $nor_id [list A $term_net B $id] eco_b1_id_1_term_n]
set id_term [connect_spare $invert_id [list A $id_n] eco_b1_id_1_term]
move_pin $term $id_term
puts [format "eco: ID bit 1 on term %s of %s" [[$term getMTerm] getName] [$id_gate getName]]

# Record the change
set stream [open $::build_dir/eco_spares_used.txt w]
foreach entry $used {
  lassign $entry inst d
  set line [format "%s %s %.1f" [$inst getName] [[$inst getMaster] getName] $d]
  puts $stream $line
  puts "eco: spare $line um from its place in the change"
}
close $stream
set stream [open $::build_dir/eco_nets_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
set clusters [lsort -unique [lmap entry $used { regsub {^(spare_\d+)_.*} [[lindex $entry 0] getName] {\1} }]]
puts "eco: [llength $used] spare cells in [llength $clusters] clusters connected, [dict size $changed] nets changed"

# Check that no cell was added or removed
set cells [llength [$block getInsts]]
if {$cells != $cells_before} {
  flow_fail "the change has $cells instances against $cells_before in B0"
}
puts "eco: $cells instances, as in B0"
write_def $::build_dir/5_1_patch.def
write_verilog $::build_dir/5_1_patch.v
puts "eco: wrote $::build_dir/5_1_patch.def and .v"
