# Clock tree of the verifier slice

set block [ord::get_db_block]
set ::setup_margin 10
set ::hold_margin 8
set ::insertion_target 330

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree builder puts macros on a branch of their own, clocked well ahead of the registers, so they are
# hung on the register tree once it is built.
# Where a clock gate stands ahead of each macro, the gate's clock pin is taken off in place of the macro's.
set macro_clock_gates [expr {[info exists ::macro_clock_gates] && $::macro_clock_gates}]
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {$macro_clock_gates} {
      set gate [[[$pin getNet] getFirstOutput] getInst]
      dict set macro_gates [$gate getName] $inst
      set pin [$gate findITerm CLK]
    }
    set root_net [$pin getNet]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off [$root_net getName]"

# Build the tree through every clock gate
# The gates drive 16 to 64 registers spread over up to 150 um, more than a gate can drive within the clock
# slew limit, so each gets a level of buffers below it and the tree builder balances it against free registers.
set divider [$block findInst ${::hier_prefix}u_clock_divider/u_gate/u_cell]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 40 \
  -apply_ndr root_only

# Find the leaf buffers of the ungated register tree
set leaf_buffers {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master] && $net ne $root_net} {
      lappend leaf_buffers [[$net getFirstOutput] getInst]
    }
  }
}
set leaf_buffers [lsort -unique $leaf_buffers]
puts "clock: [llength $leaf_buffers] leaf buffers drive ungated registers"

# Average the clock arrival over the register clock pins of one clock
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq $clock} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Hang each macro on a branch of two buffers from the grandparent net of its nearest leaf
# The head buffer stands beside the grandparent's driver and the tail buffer at the macro's clock pin, so
# the pin sits at register depth, and the long way to the pin edge loads no net that registers share.
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]
set count 0
set branch_heads {}
foreach pin $macro_clock_pins {
  set macro [$pin getInst]
  if {$macro_clock_gates} {
    set gate $macro
    set macro [dict get $macro_gates [$gate getName]]
  }
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set best_distance 1e18
  foreach buffer $leaf_buffers {
    set distance [expr {abs([lindex [$buffer getLocation] 0] - $pin_x) + abs([lindex [$buffer getLocation] 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set parent [[[$nearest findITerm A] getNet] getFirstOutput]
  set feed_net [[[$parent getInst] findITerm A] getNet]
  lassign [[[$feed_net getFirstOutput] getInst] getLocation] x y
  $pin connect $feed_net
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins "[$macro getName]/clk"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name macro_clock_tail_$count -net_name macro_clock_pin_net_$count
  set branch_pin [[[[[$macro findITerm clk] getNet] getFirstOutput] getInst] findITerm A]

  # Put the gate at the macro's pin, between the head and the tail buffer
  if {$macro_clock_gates} {
    $gate setLocation $pin_x $pin_y
    set branch_pin [$gate findITerm CLK]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [get_pins "[[$branch_pin getInst] getName]/[[$branch_pin getMTerm] getName]"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name macro_clock_head_$count -net_name macro_clock_branch_net_$count
  lappend branch_heads [list [[$branch_pin getNet] getFirstOutput] "[$macro getName]/clk" $pin_x $pin_y]
  incr count
}
estimate_parasitics -placement

# Count the buffers between a clock net and the root
proc clock_net_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}

# Find the tree net at a net's depth whose driver lies nearest a pin, within a limit
proc level_feed {upper pin_x pin_y limit} {
  set depth [clock_net_depth $upper]
  set best ""
  set best_length $limit
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]] || $net eq $upper} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$length <= $best_length && [clock_net_depth $net] == $depth} {
      set best $net
      set best_length $length
    }
  }
  return $best
}

# Feed a late macro branch from one level nearer the root
# A branch is kept under 140 um from its head to the macro's pin, unless the design's settings give
# macro_branch_limit. Its wire sets the slew at the tail buffer, which read 89 ps at SS on a 137 um branch and
# 102.3 ps on a 179 um one, over the ECO's 100 ps, and the ECO keeps the tree as it is.
set core_mean [mean_arrival clk_core]
set branch_limit [expr {[info exists ::macro_branch_limit] ? $::macro_branch_limit : 140.0}]
foreach branch $branch_heads {
  lassign $branch head_output macro_name pin_x pin_y
  set head [$head_output getInst]
  set feed [$head findITerm A]
  set lag [expr {[get_property [get_pins $macro_name] arrival_max_rise] - $core_mean}]
  for {set step 0} {$step < 2 && $lag > 15.0} {incr step} {
    set driver [[$feed getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set lower [$feed getNet]
    lassign [$head getLocation] lower_x lower_y
    set upper [[[$driver getInst] findITerm A] getNet]
    lassign [[[$upper getFirstOutput] getInst] getLocation] x y
    set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$length > $branch_limit && [info exists ::macro_branch_level_feed]} {
      set level_net [level_feed $upper $pin_x $pin_y $branch_limit]
      if {$level_net ne ""} {
        puts [format "clock: %s takes %s at the depth of %s, which lies %.1f um from the pin" $macro_name \
          [$level_net getName] [$upper getName] $length]
        set upper $level_net
        lassign [[[$upper getFirstOutput] getInst] getLocation] x y
        set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      }
    }
    if {$length > $branch_limit} {
      puts [format "clock: %s kept on its feed, since %s lies %.1f um from the pin" $macro_name [$upper getName] $length]
      break
    }
    $feed disconnect
    $feed connect $upper
    $head setLocation $x $y
    estimate_parasitics -placement
    set moved_lag [expr {[get_property [get_pins $macro_name] arrival_max_rise] - $core_mean}]
    if {abs($moved_lag) >= abs($lag)} {
      $feed disconnect
      $feed connect $lower
      $head setLocation $lower_x $lower_y
      estimate_parasitics -placement
      break
    }
    puts [format "clock: %s fed from %s, %.1f ps from the register mean (was %.1f)" $macro_name \
      [$upper getName] $moved_lag $lag]
    set lag $moved_lag
  }
  puts [format "clock: %s arrives %.1f ps from the register mean" $macro_name $lag]
}
detailed_placement

# Move the divider's gate along the trunk until the divided registers arrive with the core registers
# The gate and the tree behind it add about a level and a half, so the gate is fed from a net nearer the root.
set divider_clock [$divider findITerm CLK]
for {set step 0} {$step < 10} {incr step} {
  set lag [expr {[mean_arrival clk_lite] - [mean_arrival clk_core]}]
  puts [format "clock: divided registers arrive %.1f ps after core registers" $lag]
  set driver [[$divider_clock getNet] getFirstOutput]
  if {$lag > 10.0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent_net [[[$driver getInst] findITerm A] getNet]
    $divider_clock disconnect
    $divider_clock connect $parent_net
    puts "clock: divider gate moved up to [$parent_net getName]"
  } elseif {$lag < -10.0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins ${::hier_prefix}u_clock_divider/u_gate/u_cell/CLK] \
      -buffer_name divider_delay_$step -net_name divider_delay_net_$step
    puts "clock: delay buffer put ahead of the divider gate"
  } else {
    break
  }
  estimate_parasitics -placement
}

# Find the latest clock arrival over the register clock pins of one clock
proc latest_arrival {clock} {
  set latest 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_property $pin clocks]] eq $clock} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Pad the trunk up to the neighbours' insertion
# The parser and the action stage are built to 350 ps, so the mean at the slow corner is brought near the
# middle of its window, leaving room under the ceiling for the spread of the leaves.
unset_timing_derate
for {set step 0} {$step < 12} {incr step} {
  set mean [mean_arrival clk_core]
  puts [format "clock: core registers arrive at %.1f ps on average" $mean]
  if {$mean >= $::insertion_target - 8.0} {
    break
  }
  insert_buffer -buffer_cell $::trunk_pad_cell -net [$root_net getName] \
    -buffer_name trunk_pad_$step -net_name trunk_pad_net_$step
  estimate_parasitics -placement

  # Take the pad off again where it takes the latest register past the ceiling
  # A pad adds 7 to 16 ps, so the one that reaches the mean's window can leave the leaves' late end over 350 ps.
  if {$::insertion_ceiling ne "" && [latest_arrival clk_core] > $::insertion_ceiling} {
    set pad [[lindex [$root_net getITerms] 0] getInst]
    set pad_net [[$pad findITerm Y] getNet]
    foreach load [$pad_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $root_net
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    estimate_parasitics -placement
    puts [format "clock: pad %d taken off, it took the latest register past %.1f ps" $step $::insertion_ceiling]
    puts [format "clock: core registers arrive at %.1f ps on average, the latest at %.1f ps" \
      [mean_arrival clk_core] [latest_arrival clk_core]]
    break
  }
}
detailed_placement
