# Scan insertion on the database

# Find a flop's scan twin
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

# Replace every flop with its scan twin, SE on the scan enable and SI on the flop's own D net
# The scan input joins the data net until the chains are stitched, so the flop keeps its function in both modes.
proc swap_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential]} {
            continue
        }
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            if {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
                lappend left "[$inst getName] ([$master getName])"
            }
            continue
        }
        set twin [$db findMaster $twin_name]
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        $inst rename "${name}__old"
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {[dict exists $nets D]} {
            [$scan findITerm SI] connect [dict get $nets D]
        }
        odb::dbInst_destroy $inst
        incr swapped
    }
    if {[llength $left] > 0} {
        puts "flops without a scan twin: [lrange $left 0 9]"
        flow_fail "[llength $left] flops cannot be scanned"
    }
    puts "scan: $swapped flops replaced by their scan twins"
    return $swapped
}

# Find an instance's centre
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops for one chain: up the west half of its column and down the east half
proc serpentine {flops} {
    set placed [lmap inst $flops { list $inst {*}[instance_centre $inst] }]
    set by_x [lsort -real -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# Split flops into columns of equal count, west to east
proc split_columns {flops count} {
    set placed [lsort -real -index 1 [lmap inst $flops { list $inst {*}[instance_centre $inst] }]]
    set total [llength $placed]
    set columns {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend columns [lmap entry [lrange $placed $first $last] { lindex $entry 0 }]
    }
    return $columns
}

# Get or make an output net
proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $term connect $net
    }
    return $net
}

# Remove a buffer or tie cell whose output has no load left, and then its own driver likewise
proc drop_unloaded_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Hook a chain between its ports, taking the scan output off its tie
proc connect_chain {index flops in_port out_port} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_port]
        $in_term connect $in_net
    }
    set previous $in_net
    foreach inst $flops {
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect $previous
        if {$old_net ne "NULL" && $old_net ne $previous} {
            drop_unloaded_driver $old_net
        }
        set previous [output_net $inst QN]
    }
    set out_term [$block findBTerm $out_port]
    set old_net [$out_term getNet]
    if {$old_net eq $previous} {
        return
    }
    $out_term disconnect
    drop_unloaded_driver $old_net
    $out_term connect $previous
}

# Stitch the chains by location: the register interface flops on their own chains, the rest in columns
# Shift runs every flop from one clock, since the divider's gate passes the scan clock when scan_en is
# high, so no chain needs a lockup latch.
proc stitch_scan_chains {chain_count lite_clock chain_file} {
    set block [ord::get_db_block]
    set lite_names {}
    foreach cell [all_registers -clock $lite_clock -edge_triggered] {
        dict set lite_names [get_full_name $cell] 1
    }
    set lite {}
    set core {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $lite_names [string map {\\ {}} [$inst getName]]]} {
            lappend lite $inst
        } else {
            lappend core $inst
        }
    }
    set total [expr {[llength $lite] + [llength $core]}]
    if {[llength $lite] == 0} {
        flow_fail "no scan flop is clocked by $lite_clock"
    }
    set lite_chains [expr {max(1, round(double([llength $lite]) * $chain_count / $total))}]
    set chains {}
    foreach column [split_columns $lite $lite_chains] {
        lappend chains [list $lite_clock [serpentine $column]]
    }
    foreach column [split_columns $core [expr {$chain_count - $lite_chains}]] {
        lappend chains [list core [serpentine $column]]
    }

    # Write one line a chain: index, scan input, flops in shift order, scan output
    set handle [open $chain_file w]
    set index 0
    foreach chain $chains {
        lassign $chain domain flops
        set in_port "scan_in\[$index\]"
        set out_port "scan_out\[$index\]"
        connect_chain $index $flops $in_port $out_port
        set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
        puts $handle [join [concat $index $in_port $names $out_port]]
        puts "scan: chain $index has [llength $flops] flops ($domain)"
        incr index
    }
    close $handle
    puts "scan: $total flops on $index chains, listed in $chain_file"
}

# Reorder each chain after the clock tree, so that flops on one clock net shift into each other
# Neighbours on one leaf net share their whole clock path, so the scan hops between them need no hold delay.
proc reorder_chains_by_clock {chain_file out_file} {
    set block [ord::get_db_block]
    set handle [open $chain_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set result {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        lassign $words index in_port
        set out_port [lindex $words end]
        set order {}
        set groups {}
        foreach name [lrange $words 2 end-1] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                flow_fail "chain $index names $name, which the design lacks"
            }
            set clock [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $groups $clock]} {
                lappend order $clock
            }
            dict lappend groups $clock $inst
        }
        set flops [concat {*}[lmap clock $order { dict get $groups $clock }]]
        connect_chain $index $flops $in_port $out_port
        set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
        lappend result [join [concat $index $in_port $names $out_port]]
        puts "scan: chain $index reordered over [llength $order] clock nets"
    }
    set handle [open $out_file w]
    puts $handle [join $result "\n"]
    close $handle
    puts "scan: reordered chains listed in $out_file"
}
