# Corner order of the timing views

# The clock-to-output and clock tree delays of every output must fall from SS to TT to FF, each corner at
# most this share of the next slower one. A view written with another corner's cells loaded keeps the slow
# figure, which would hide hold misses at the top.
set ratio_limit 0.9
set corners {SS TT FF}
set shown {clk m_vrd_valid s_pkt_tready s_hit_ready s_axil_rvalid scan_out[0]}

if {[llength $argv] ni {1 2}} {
    puts "usage: tclsh scripts/view_corners.tcl VIEWS_DIR ?CELL?"
    exit 2
}
set views [lindex $argv 0]
set cell [expr {[llength $argv] == 2 ? [lindex $argv 1] : "rsv_slice"}]

proc fail {message} {
    puts "view_corners: FAIL: $message"
    exit 1
}

# Read every clock arc at the smallest clock slew and the load of the port constraints
# The tables of the corners start at different loads, because the first load is the port's own pin
# capacitance, so each row is interpolated. Arcs are keyed by pin, early or late, and rise or fall; the
# clock pin's arcs are its tree paths.
set load 5.0

proc interpolate {indices values at} {
    set count [llength $indices]
    if {$count != [llength $values]} {
        return ""
    }
    if {$count == 1} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < $count - 2 && $at > [lindex $indices $segment+1]} {
        incr segment
    }
    lassign [lrange $indices $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc read_arcs {file} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set templates {}
    set arcs {}
    set template ""
    set pin ""
    set timing ""
    set table ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^lu_table_template\((\w+)\)} $line -> name]} {
            set template $name
        } elseif {$template ne "" && [regexp {^(variable|index)_([12]) *[:(] *"?([^";)]+)} $line -> kind axis text]} {
            dict set templates $template $kind$axis [split [string trim $text] ,]
        } elseif {[regexp {^pin\("([^"]+)"\)} $line -> name]} {
            set template ""
            set pin $name
            set timing ""
        } elseif {$line eq "timing() \{"} {
            set timing [dict create related "" type "" early 0]
        } elseif {$timing ne "" && [regexp {^related_pin : "([^"]+)"} $line -> related]} {
            dict set timing related $related
        } elseif {$timing ne "" && [regexp {^timing_type : (\w+)} $line -> type]} {
            dict set timing type $type
        } elseif {$timing ne "" && [string match "sdf_cond*" $line]} {
            dict set timing early 1
        } elseif {$timing ne "" && [regexp {^cell_(rise|fall)\((\w+)\)} $line -> edge table_template]} {
            set table [list $edge $table_template]
        } elseif {$table ne "" && [regexp {^values\("([^"]+)"} $line -> row]} {
            lassign $table edge table_template
            set table ""
            set type [dict get $timing type]
            if {$type eq "rising_edge" && [dict get $timing related] eq "clk"} {
                set side [expr {[dict get $timing early] ? "early" : "late"}]
            } elseif {$type eq "max_clock_tree_path"} {
                set side late
            } elseif {$type eq "min_clock_tree_path"} {
                set side early
            } else {
                continue
            }
            if {![dict exists $templates $table_template index1]} {
                fail "$file: table template $table_template of $pin is not defined before its use"
            }
            set shape [dict get $templates $table_template]
            set row [split $row ,]
            if {[dict exists $shape index2]} {
                if {[dict get $shape variable2] ne "total_output_net_capacitance"} {
                    fail "$file: $pin $edge table has [dict get $shape variable2] as its second index"
                }
                set value [interpolate [dict get $shape index2] $row $::load]
            } else {
                set value [lindex $row 0]
            }
            if {$value eq "" || ![string is double -strict $value]} {
                fail "$file: cannot read the $edge table of $pin"
            }
            dict set arcs [list $pin $side $edge] [list $value [lindex [dict get $shape index1] 0]]
        }
    }
    if {![dict exists $arcs [list clk late rise]] || ![dict exists $arcs [list clk early rise]]} {
        fail "$file has no clock tree paths"
    }
    if {[dict size $arcs] < 8} {
        fail "$file has only [dict size $arcs] clock arcs"
    }
    return $arcs
}

# Read the three corners
foreach corner $corners {
    set arcs($corner) [read_arcs $views/$cell.$corner.lib]
    puts "view_corners: $corner has [dict size $arcs($corner)] clock arcs"
}

# Compare every arc between neighbouring corners
set misses 0
set worst_ratio 0.0
foreach key [dict keys $arcs(SS)] {
    foreach {slow fast} {SS TT TT FF} {
        if {![dict exists $arcs($fast) $key]} {
            fail "[join $key { }] is in the $slow view but not in the $fast view"
        }
        lassign [dict get $arcs($slow) $key] slow_value slow_slew
        lassign [dict get $arcs($fast) $key] fast_value fast_slew
        if {$slow_slew != $fast_slew} {
            fail "[join $key { }]: the $slow and $fast tables start at different clock slews"
        }
        set ratio [expr {$fast_value / $slow_value}]
        set worst_ratio [expr {max($worst_ratio, $ratio)}]
        if {$ratio > $ratio_limit} {
            if {$misses < 10} {
                puts [format "view_corners: MISS %s %s %s: %s %.1f ps against %s %.1f ps" {*}$key \
                    $fast $fast_value $slow $slow_value]
            }
            incr misses
        }
    }
}
foreach corner {TT FF} {
    if {[dict size $arcs($corner)] != [dict size $arcs(SS)]} {
        fail "the $corner view has [dict size $arcs($corner)] clock arcs, the SS view [dict size $arcs(SS)]"
    }
}

# Print a few arcs, rising output
puts [format "view_corners: %-14s %-6s %8s %8s %8s" pin side SS TT FF]
foreach pin $shown {
    foreach side {late early} {
        set key [list $pin $side rise]
        if {![dict exists $arcs(SS) $key]} {
            fail "$pin has no $side rising clock arc"
        }
        puts [format "view_corners: %-14s %-6s %8.1f %8.1f %8.1f" $pin $side \
            {*}[lmap corner $corners { lindex [dict get $arcs($corner) $key] 0 }]]
    }
}

if {$misses > 0} {
    fail "$misses arcs are not at most $ratio_limit of the next slower corner"
}
puts [format "view_corners: PASS, %d arcs fall from SS to TT to FF, each at most %.2f of the slower corner" \
    [dict size $arcs(SS)] $worst_ratio]
