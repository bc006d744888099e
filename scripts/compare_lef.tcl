# Pin and outline comparison of two abstracts

if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/compare_lef.tcl BASE.lef ECO.lef"
    exit 2
}
lassign $argv base_lef eco_lef

proc fail {message} {
    puts "compare_lef: FAIL: $message"
    exit 1
}

# Read the macro's outline statements, and every pin's direction, use and shapes
# Statements are split at semicolons. Shapes are kept as layer and rounded corners, sorted, so that only a
# moved, added or lost shape counts. A statement that is not known here stops the check.
proc read_abstract {file} {
    if {![file readable $file]} {
        fail "$file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all -line {#.*$} $text {} text

    set macro ""
    set outline {}
    set pins {}
    set obstructions {}
    set section macro
    set pin ""
    set layer ""
    foreach statement [split $text ";"] {
        set words [regexp -all -inline {\S+} $statement]
        while {[llength $words] > 0} {
            set keyword [lindex $words 0]
            if {$macro eq ""} {
                set start [lsearch -exact $words MACRO]
                if {$start < 0} {
                    break
                }
                set macro [lindex $words $start+1]
                set words [lrange $words $start+2 end]
                continue
            }
            if {$keyword eq "END"} {
                set name [lindex $words 1]
                if {$section eq "port"} {
                    set section pin
                    set words [lrange $words 1 end]
                } elseif {$section eq "pin" && $name eq $pin} {
                    dict set pins $pin shapes [lsort [dict get $pins $pin shapes]]
                    set section macro
                    set words [lrange $words 2 end]
                } elseif {$section eq "obs"} {
                    set section macro
                    set words [lrange $words 1 end]
                } elseif {$section eq "macro" && $name eq $macro} {
                    set section done
                    set words {}
                } else {
                    fail "$file: END $name does not close the $section section"
                }
                continue
            }
            switch -- $section/$keyword {
                macro/PIN {
                    set pin [lindex $words 1]
                    if {[dict exists $pins $pin]} {
                        fail "$file: pin $pin is given twice"
                    }
                    dict set pins $pin [dict create DIRECTION "" USE "" SHAPE "" shapes {}]
                    set section pin
                    set words [lrange $words 2 end]
                    continue
                }
                macro/OBS {
                    set section obs
                    set words [lrange $words 1 end]
                    continue
                }
                macro/CLASS - macro/FOREIGN - macro/ORIGIN - macro/SIZE - macro/SYMMETRY - macro/SITE {
                    dict set outline $keyword [lrange $words 1 end]
                }
                pin/DIRECTION - pin/USE - pin/SHAPE {
                    dict set pins $pin $keyword [lindex $words 1]
                }
                pin/PORT {
                    set section port
                    set layer ""
                    set words [lrange $words 1 end]
                    continue
                }
                port/LAYER - obs/LAYER {
                    set layer [lindex $words 1]
                    if {$section eq "obs"} {
                        lappend obstructions $layer
                    }
                }
                port/RECT - port/POLYGON {
                    if {$layer eq ""} {
                        fail "$file: pin $pin has a shape before its layer"
                    }
                    set points {}
                    foreach value [lrange $words 1 end] {
                        if {![string is double -strict $value]} {
                            fail "$file: cannot read the shape of pin $pin: [join $words { }]"
                        }
                        lappend points [format %.4f $value]
                    }
                    dict with pins $pin {
                        lappend shapes [concat $layer $keyword $points]
                    }
                }
                obs/RECT - obs/POLYGON {
                }
                default {
                    fail "$file: cannot read '[join $words { }]' in the $section section"
                }
            }
            break
        }
    }
    if {$macro eq ""} {
        fail "$file has no macro"
    }
    if {$section ne "done"} {
        fail "$file ends inside the $section section of $macro"
    }
    if {![dict exists $outline SIZE]} {
        fail "$file gives no SIZE for $macro"
    }
    if {[dict size $pins] == 0} {
        fail "$file has no pins"
    }
    dict create macro $macro outline $outline pins $pins obstructions $obstructions
}

# Read both abstracts
set base [read_abstract $base_lef]
set eco [read_abstract $eco_lef]
puts "compare_lef: $base_lef has [dict size [dict get $base pins]] pins, $eco_lef has [dict size [dict get $eco pins]]"

# Compare the outlines
set faults {}
if {[dict get $base macro] ne [dict get $eco macro]} {
    lappend faults "the macro is [dict get $base macro] in the base and [dict get $eco macro] in the ECO"
}
foreach keyword [lsort -unique [concat [dict keys [dict get $base outline]] [dict keys [dict get $eco outline]]]] {
    set before [expr {[dict exists $base outline $keyword] ? [dict get $base outline $keyword] : "none"}]
    set after [expr {[dict exists $eco outline $keyword] ? [dict get $eco outline $keyword] : "none"}]
    if {$before ne $after} {
        lappend faults "$keyword is '$before' in the base and '$after' in the ECO"
    }
}

# Compare every pin
dict for {pin before} [dict get $base pins] {
    if {![dict exists $eco pins $pin]} {
        lappend faults "pin $pin is missing from the ECO"
        continue
    }
    set after [dict get $eco pins $pin]
    foreach field {DIRECTION USE SHAPE} {
        if {[dict get $before $field] ne [dict get $after $field]} {
            lappend faults "pin $pin has $field '[dict get $before $field]' in the base and '[dict get $after $field]' in the ECO"
        }
    }
    if {[dict get $before shapes] ne [dict get $after shapes]} {
        lappend faults "pin $pin has shapes {[join [dict get $before shapes] {, }]} in the base and\
            {[join [dict get $after shapes] {, }]} in the ECO"
    }
}
dict for {pin after} [dict get $eco pins] {
    if {![dict exists $base pins $pin]} {
        lappend faults "pin $pin is new in the ECO"
    }
}

# Note changed obstruction layers
# Both abstracts block every layer in use over the whole die, so a change here is told but does not fail.
if {[lsort [dict get $base obstructions]] ne [lsort [dict get $eco obstructions]]} {
    puts "compare_lef: note: obstructions on [join [dict get $base obstructions] { }] in the base and\
        [join [dict get $eco obstructions] { }] in the ECO"
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "compare_lef: MISS $fault"
    }
    fail "[llength $faults] differences in pins or outline"
}
puts "compare_lef: PASS, [dict size [dict get $base pins]] pins and the outline\
    ([dict get $base outline SIZE]) are equal"
