# Shared flow procedures

# Read technology, cells, macros and the slow corner
proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $::liberty_files {
        read_liberty $lib
    }

    # Give the mesh layers a resistance: the kit has none for M8 and M9, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Stop the run on a failure
proc flow_fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Convert database units to microns
proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Convert microns to database units
proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Fail on constraint gaps: unconstrained endpoints, unclocked registers, ports without delays
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -generated_clocks -multiple_clock > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
        foreach line [lrange $lines 0 19] {
            puts "  $line"
        }
        flow_fail "constraint gaps, listed in $report"
    }
    puts "check: every endpoint is constrained and every register clocked"
}

# Fail on a constraint query that matches nothing, by running each object query of the SDC file again
proc check_sdc_matches {sdc_file} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set queries {}
    set start 0
    while {[regexp -indices -start $start {\[(get_ports|get_pins|get_cells|get_nets|get_lib_cells|get_clocks) } $text found]} {
        set first [lindex $found 0]
        set depth 0
        for {set last $first} {$last < [string length $text]} {incr last} {
            set char [string index $text $last]
            if {$char eq "\["} {
                incr depth
            } elseif {$char eq "\]"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        lappend queries [string range $text [expr {$first + 1}] [expr {$last - 1}]]
        set start [expr {$last + 1}]
    }
    set empty 0
    foreach query $queries {
        if {[catch {uplevel #0 $query} objects] || [llength $objects] == 0} {
            puts "  matches nothing: $query"
            incr empty
        }
    }
    if {$empty > 0} {
        flow_fail "$empty queries of $sdc_file match nothing"
    }
    puts "check: all [llength $queries] queries of $sdc_file match design objects"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "  $name is not fixed ([$inst getPlacementStatus])"
            incr bad
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "  $name is off the manufacturing grid"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  $name lies outside the core"
            incr bad
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners ax ay bx by
            if {[lindex $corners 0] < $bx && $ax < [lindex $corners 2] && [lindex $corners 1] < $by && $ay < [lindex $corners 3]} {
                puts "  $name overlaps $other"
                incr bad
            }
        }
        lappend boxes $name $corners
    }
    if {$bad > 0} {
        flow_fail "$bad macro faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros fixed, on the grid, inside the core and apart"
}

# Fail on a supply pin without a net, or a supply net whose grid is broken
proc check_supplies {stage} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                if {$loose < 10} {
                    puts "  [$inst getName]/[[$term getMTerm] getName] has no supply net"
                }
                incr loose
            }
        }
    }
    if {$loose > 0} {
        flow_fail "$loose supply pins are unconnected"
    }
    set options [expr {$stage eq "legal" ? "" : "-floorplanning"}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            flow_fail "supply net $net: $message"
        }
    }
    puts "check: every supply pin is connected and both grids are whole"
}

# Write the database and its DEF
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "saved $::build_dir/$name.odb and .def"
}

# Report slack and worst paths
proc report_stage_timing {name} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $::build_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::build_dir/$name.hold.rpt
    report_design_area
}
