# Pin order of a resized outline

source flow/common/pin_order.tcl

# Read the arguments
if {[llength $argv] != 6} {
    puts "derive_pin_order: usage: tclsh scripts/derive_pin_order.tcl FROM_ORDER FROM_WIDTH FROM_HEIGHT DIE_WIDTH DIE_HEIGHT TO_ORDER"
    exit 2
}
lassign $argv from_file from_width from_height die_width die_height to_file
if {[catch {read_pin_order $from_file} rows]} {
    puts "derive_pin_order: FAIL, $rows"
    exit 1
}

# Shift each edge by the move of the die centre along it
# The shift is a whole number of 0.192 um, the common pitch of the M4 to M7 tracks, so every pin stays on
# its track, and pins keep their spacing and their place against the floorplan's bands.
set grid 0.192
set shift(west) [expr {round(($die_height - $from_height) / 2.0 / $grid) * $grid}]
set shift(east) $shift(west)
set shift(south) [expr {round(($die_width - $from_width) / 2.0 / $grid) * $grid}]
set shift(north) $shift(south)
set length(west) $die_height
set length(east) $die_height
set length(south) $die_width
set length(north) $die_width

# Rewrite the rows in place, keeping the groups and their titles
set handle [open $from_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set out [list "# Eight-engine slice pin order" \
    "# Written by scripts/derive_pin_order.tcl from $from_file for a die of $die_width x $die_height um." \
    "# Edges, orders and layers are the six-engine slice's, and each edge is shifted by the move of the die centre."]
set header_done 0
set moved 0
foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {!$header_done} {
        if {[llength $fields] == 0 || [string index $line 0] eq "#"} {
            continue
        }
        set header_done 1
        lappend out "" $line
        continue
    }
    if {[llength $fields] != 5 || [string index $line 0] eq "#"} {
        lappend out $line
        continue
    }
    lassign $fields port edge order layer position
    set position [expr {$position + $shift($edge)}]
    if {$position <= 0 || $position >= $length($edge)} {
        puts "derive_pin_order: FAIL, $port would lie off the $edge edge at $position um"
        exit 1
    }
    lappend out [format "%-20s %-6s %5d  %-6s %9.3f" $port $edge $order $layer $position]
    incr moved
}

# Write the new order and read it back
set handle [open $to_file w]
puts $handle [join $out "\n"]
close $handle
if {[catch {read_pin_order $to_file} check] || [llength $check] != [llength $rows]} {
    puts "derive_pin_order: FAIL, $to_file does not read back as [llength $rows] rows"
    exit 1
}
puts [format "derive_pin_order: %d pins written to %s, west and east shifted %.3f um, south %.3f um" \
    $moved $to_file $shift(west) $shift(south)]
