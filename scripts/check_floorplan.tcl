# Floorplan and scan check

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/pin_order.tcl
set def_file $::env(CHECK_DEF)
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : [file join $build_dir scan_chains.txt]}]
set misses 0

# Count a miss and say what it was
proc miss {text} {
    global misses
    incr misses
    puts "check_floorplan: MISS $text"
}

# Name an instance by its path below the slice
proc unit_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $::hier_prefix $name] == 0} {
        set name [string range $name [string length $::hier_prefix] end]
    }
    return $name
}

# Read the placed design and the functional constraints
puts "check_floorplan: reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_def $def_file
read_sdc $func_sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach side {xMin yMin xMax yMax} {
    set core_$side [expr {double([$core $side]) / $units}]
    set die_$side [expr {double([$die $side]) / $units}]
}
set core_width [expr {$core_xMax - $core_xMin}]
set core_height [expr {$core_yMax - $core_yMin}]

# Check the flow settings
puts "check_floorplan: settings"
if {abs($core_utilization - 0.52) > 1e-9} {
    miss "the flow starts at [expr {100 * $core_utilization}]% utilization, not 52%"
}
if {abs($core_aspect - 1.5) > 1e-9} {
    miss "the flow sets a height of $core_aspect times the width, not 1.5"
}
lassign [split $signal_layers -] lowest highest
if {$highest ni {M2 M3 M4 M5 M6 M7}} {
    miss "signal routing reaches $highest, above M7"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        miss "pins may go on $layer, outside M1 to M7"
    }
}

# Check outline and utilization
puts [format "check_floorplan: core %.3f x %.3f um, ratio %.3f" $core_width $core_height [expr {$core_height / $core_width}]]
if {abs($core_height / $core_width - 1.5) > 0.01} {
    miss "the core is not 1.5 times as tall as wide"
}
# Filler and decap cells of a routed design are left out of the area, since they only close the rows.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.70} {
    miss [format "utilization %.1f%% lies outside 50%% to 70%%" [expr {100 * $utilization}]]
}

# Check macro bands and orientations
set names [lmap inst $macros { unit_name $inst }]
set engines [llength [lsearch -all -glob $names u_engine_*/u_transition/u_macro]]
set columns [expr {($engines + 1) / 2}]
puts "check_floorplan: macros of $engines engines"
if {[llength $macros] != 8 + 2 * $engines} {
    miss "[llength $macros] macros, not 8 replay banks and two for each of $engines engines"
}
set tolerance 0.1
foreach inst $macros {
    set name [unit_name $inst]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $units}]
    set y0 [expr {double([$box yMin]) / $units}]
    set x1 [expr {double([$box xMax]) / $units}]
    set y1 [expr {double([$box yMax]) / $units}]
    set orient [$inst getOrient]
    set expected ""
    if {[regexp {^u_engine_([0-7])/u_(transition|class_map)/u_macro$} $name -> engine kind]} {
        if {$engine < $columns} {
            set expected [expr {$kind eq "transition" ? "MY" : "MX"}]
            if {abs($y1 - $core_yMax) > $tolerance} {
                miss "$name is not flush with the north edge of the core"
            }
        } else {
            set expected [expr {$kind eq "transition" ? "R180" : "R0"}]
            if {abs($y0 - $core_yMin) > $tolerance} {
                miss "$name is not flush with the south edge of the core"
            }
        }
    } elseif {[regexp {^u_replay/u_bank_([0-7])/u_macro$} $name -> bank]} {
        set expected [expr {$bank < 4 ? "MY" : "R0"}]
        set middle [expr {($core_yMin + $core_yMax) / 2}]
        if {abs(($y0 + $y1) / 2 - $middle) > 1.0} {
            miss "$name is not in the middle band"
        }
        dict set bank_x $bank [list $x0 $x1]
    } else {
        miss "$name is not a macro of the floorplan"
        continue
    }
    if {$orient ne $expected} {
        miss "$name is $orient, not $expected"
    }
    foreach {gap edge} [list [expr {$x0 - $core_xMin}] west [expr {$core_xMax - $x1}] east \
            [expr {$y0 - $core_yMin}] south [expr {$core_yMax - $y1}] north] {
        if {$gap > $tolerance && $gap < $edge_min} {
            miss [format "%s lies %.2f um from the %s edge, neither flush nor %.0f um away" $name $gap $edge $edge_min]
        }
    }
}

# Check the bank pairs
for {set bank 0} {$bank < 4 && [dict size $bank_x] == 8} {incr bank} {
    lassign [dict get $bank_x $bank] west_x0 west_x1
    lassign [dict get $bank_x [expr {$bank + 4}]] east_x0 east_x1
    set channel [expr {$east_x0 - $west_x1}]
    if {$channel < $pair_channel - 0.2} {
        miss [format "banks %d and %d leave a %.2f um channel, under %.1f um" $bank [expr {$bank + 4}] $channel $pair_channel]
    }
    if {$bank > 0 && $west_x0 < [lindex [dict get $bank_x [expr {$bank + 3}]] 1] - $tolerance} {
        miss "bank pair $bank is not east of pair [expr {$bank - 1}]"
    }
}
if {[dict size $bank_x] == 8} {
    set intake [expr {[lindex [dict get $bank_x 0] 0] - $core_xMin}]
    puts [format "check_floorplan: intake %.1f um wide, pair channels %.1f um" $intake $pair_channel]
}

# Measure the band channels
set north_band 1e9
set south_band -1e9
set replay_low 1e9
set replay_high -1e9
foreach inst $macros {
    set name [unit_name $inst]
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $units}]
    set y1 [expr {double([$box yMax]) / $units}]
    if {[regexp {^u_engine_([0-7])/} $name -> engine]} {
        if {$engine < $columns} {
            set north_band [expr {min($north_band, $y0)}]
        } else {
            set south_band [expr {max($south_band, $y1)}]
        }
    } else {
        set replay_low [expr {min($replay_low, $y0)}]
        set replay_high [expr {max($replay_high, $y1)}]
    }
}
foreach {low high label} [list $replay_high $north_band north $south_band $replay_low south] {
    puts [format "check_floorplan: %s channel %.1f um" $label [expr {$high - $low}]]
    if {$high - $low < $channel_min} {
        miss [format "the %s channel is %.1f um, under %.0f um" $label [expr {$high - $low}] $channel_min]
    }
}

# Check macro keep-outs
# Cells are judged on a legal placement only, since a global placement may still overlap.
set legal [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "legal"}]
puts "check_floorplan: keep-outs"
set halo [expr {round($macro_halo * $units) - 1}]
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $halos {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr rows_in
            break
        }
    }
}
if {$rows_in > 0} {
    miss "$rows_in rows reach into macro keep-outs"
}
set intruders 0
foreach inst [expr {$legal ? $cells : {}}] {
    set box [$inst getBBox]
    foreach area $halos {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 5} {
                miss "[$inst getName] lies inside a macro keep-out"
            }
            incr intruders
            break
        }
    }
}
if {$intruders > 0} {
    miss "$intruders cells in macro keep-outs"
}
if {!$legal} {
    puts "check_floorplan: cells are not judged against keep-outs before legalization (CHECK_STAGE=legal on 3_place.def does)"
}

# Check pin edges and layers
puts "check_floorplan: pins"
set sides {
    s_pkt_* west
    s_hit_* west
    m_vrd_* east
    s_axil_* south
    clk south
    rst_n south
    lite_clock_enable south
    scan_* south
}
if {[catch {read_pin_order $pin_file} rows]} {
    miss $rows
    set rows {}
}
set planned {}
foreach row $rows {
    dict set planned [lindex $row 0] [lrange $row 1 end]
}
set tolerance_dbu 0.5
set differing 0
set packet_top -1e9
set hit_bottom 1e9
set pins 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {[dict exists $planned $name]} {
        lassign [dict get $planned $name] planned_edge order planned_layer position
        dict unset planned $name
    } else {
        miss "port $name is not in $pin_file"
        set planned_edge ""
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        miss "port $name has no edge in the pin plan"
        continue
    }
    set placed 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set placed 1
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set found [expr {abs($x - $die_xMin) < 1 ? "west" : abs($x - $die_xMax) < 1 ? "east" : abs($y - $die_yMin) < 1 ? "south" : abs($y - $die_yMax) < 1 ? "north" : "inside"}]
            if {$found ne $side} {
                miss "port $name lies on the $found edge, not $side"
            }
            set direction [[$box getTechLayer] getDirection]
            if {($side in {west east} && $direction ne "HORIZONTAL") || ($side in {south north} && $direction ne "VERTICAL")} {
                miss "port $name is on $layer, across its edge's direction"
            }
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
                miss "port $name is on $layer, outside M1 to M7"
            }

            # Compare the pin with its row in the pin order
            set along [expr {$found in {south north} ? $x : $y}]
            if {$planned_edge ne "" && ($found ne $planned_edge || $layer ne $planned_layer
                    || abs($along - $position) * $units > $tolerance_dbu)} {
                incr differing
                if {$differing <= 10} {
                    miss [format "port %s lies on the %s edge at %.3f on %s, the pin order gives %s at %.3f on %s" \
                        $name $found $along $layer $planned_edge $position $planned_layer]
                }
            }
            if {[string match s_pkt_* $name]} {
                set packet_top [expr {max($packet_top, $y)}]
            }
            if {[string match s_hit_* $name]} {
                set hit_bottom [expr {min($hit_bottom, $y)}]
            }
        }
    }
    if {!$placed} {
        miss "port $name has no pin shape"
    }
    incr pins
}
if {$hit_bottom <= $packet_top} {
    miss "the hit pins are not above the packet stream"
}
if {$differing > 10} {
    miss "$differing pins in all differ from $pin_file"
}
foreach name [dict keys $planned] {
    miss "$pin_file lists $name, which the design lacks"
}
puts "check_floorplan: $pins signal pins on their edges, [expr {[llength $rows] - [dict size $planned]}] of [llength $rows] rows of $pin_file compared"

# Check that the pin table of the documents follows the pin order
if {[catch {exec tclsh scripts/pin_table.tcl -check $pin_file $pin_table} result]} {
    miss [lindex [split $result "\n"] 0]
} else {
    puts "check_floorplan: $result"
}

# Check supply pins on M9
set supply_layers {}
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
        miss "no block pin for $net"
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
if {[dict keys $supply_layers] ne "M9"} {
    miss "supply pins are on [dict keys $supply_layers], not M9 alone"
}

# Check wire layers
set high_wires 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    for {set step [$decoder next]} {$step != $odb::dbWireDecoder_END_DECODE} {set step [$decoder next]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
            incr high_wires
        }
    }
}
puts "check_floorplan: wire layers of $routed_nets routed signal nets"
if {$high_wires > 0} {
    miss "$high_wires signal wire steps above M7"
}

# Check the scan chains
puts "check_floorplan: scan chains from $chain_file"
if {![file exists $chain_file]} {
    miss "no chain list $chain_file"
} else {
    set lite {}
    foreach cell [all_registers -clock clk_lite -edge_triggered] {
        dict set lite [get_full_name $cell] 1
    }
    set scan_flops {}
    foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
        }
    }
    set handle [open $chain_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $lines] != $scan_chains} {
        miss "[llength $lines] chains, not $scan_chains"
    }
    set seen {}
    set core_lengths {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set index [lindex $words 0]
        set flops [lrange $words 2 end-1]
        set in_port [lindex $words 1]
        set out_port [lindex $words end]
        if {$in_port ne "scan_in\[$index\]" || $out_port ne "scan_out\[$index\]"} {
            miss "chain $index runs from $in_port to $out_port"
        }
        set lite_count 0
        foreach name $flops {
            if {[dict exists $seen $name]} {
                miss "$name is on two chains"
            }
            dict set seen $name 1
            if {[dict exists $lite $name]} {
                incr lite_count
            }
        }
        if {$lite_count > 0 && $lite_count < [llength $flops]} {
            miss "chain $index mixes register-interface and core flops"
        }
        if {$lite_count == 0} {
            lappend core_lengths [llength $flops]
        }

        # Follow the chain through the netlist, over buffers and inverters the repair may have added
        set driver [[$block findBTerm $in_port] getNet]
        set broken 0
        foreach name [concat $flops [list $out_port]] {
            if {$name eq $out_port} {
                set load_net [[$block findBTerm $out_port] getNet]
            } elseif {[dict exists $scan_flops $name]} {
                set load_net [[[dict get $scan_flops $name] findITerm SI] getNet]
            } else {
                miss "chain $index lists $name, which is no scan flop"
                set broken 1
                break
            }
            while {$load_net ne "NULL" && $load_net ne $driver} {
                set source ""
                foreach term [$load_net getITerms] {
                    if {[$term isOutputSignal]} {
                        set source [$term getInst]
                    }
                }
                if {$source eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
                    break
                }
                set load_net [[$source findITerm A] getNet]
            }
            if {$load_net ne $driver} {
                miss "chain $index is broken before $name"
                set broken 1
                break
            }
            if {$name ne $out_port} {
                set driver [[[dict get $scan_flops $name] findITerm QN] getNet]
            }
        }
    }
    if {[dict size $seen] != [dict size $scan_flops]} {
        miss "[dict size $scan_flops] scan flops, [dict size $seen] on chains"
    }
    if {[llength $core_lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$core_lengths]
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        puts "check_floorplan: [dict size $seen] flops on [llength $lines] chains, core chains $shortest to $longest long"
        if {$longest - $shortest > 1} {
            miss "core chains differ in length by [expr {$longest - $shortest}]"
        }
    }
}

# Report the verdict
if {$misses > 0} {
    puts "check_floorplan: FAIL ($misses misses)"
    exit 1
}
puts "check_floorplan: PASS"
