# Pin order reader

# Read the pin order into rows of port, edge, order, layer and position
# A malformed file raises an error that names the file and line.
proc read_pin_order {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set columns {port edge order layer position}
    set header 0
    set rows {}
    set seen {}
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string index $line 0] eq "#"} {
            continue
        }
        if {!$header} {
            if {$fields ne $columns} {
                error "$path:$number: the header is not '$columns'"
            }
            set header 1
            continue
        }
        if {[llength $fields] != 5} {
            error "$path:$number: [llength $fields] fields, not 5"
        }
        lassign $fields port edge order layer position
        if {$edge ni {west east south north}} {
            error "$path:$number: $port has no edge called $edge"
        }
        if {![string is integer -strict $order] || $order < 1} {
            error "$path:$number: $port has the order $order"
        }
        if {![string is double -strict $position]} {
            error "$path:$number: $port has the position $position"
        }
        if {[dict exists $seen $port]} {
            error "$path:$number: $port is listed before, on line [dict get $seen $port]"
        }
        dict set seen $port $number
        lappend rows $fields
    }
    if {!$header} {
        error "$path: no header line"
    }

    # Check that each edge counts up from 1 with rising positions
    foreach edge {west east south north} {
        set expected 1
        set last ""
        foreach row [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]] {
            lassign $row port - order - position
            if {$order != $expected} {
                error "$path: $port is number $order on the $edge edge, where $expected is due"
            }
            if {$last ne "" && $position <= $last} {
                error "$path: $port at $position is not beyond the pin before it on the $edge edge"
            }
            set last $position
            incr expected
        }
    }
    return $rows
}
