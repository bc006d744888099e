# Layout picture

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
source flow/common/scan.tcl
set work [file normalize $::env(IMAGE_WORK)]
set picture [file normalize $::env(IMAGE_PNG)]
file mkdir $work

# Read the views and the routed DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [to_um [$die xMin]]
set die_y [to_um [$die yMin]]
set die_right [to_um [$die xMax]]
set die_top [to_um [$die yMax]]

# Draw the cells and macros without wires, fill or names
# Cells under a pixel are not drawn, so the layout is drawn at 0.125 um a pixel and shrunk afterwards.
set options {}
foreach {control visible} {
    Nets/* false
    Instances/Physical/* false
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $visible]
}
save_image -area [list $die_x $die_y $die_right $die_top] -resolution 0.125 {*}$options $work/layout_full.png

# Fit the die into a picture 600 pixels wide, with margins for the pin labels
set width 600
set left 40
set right 40
set top 8
set bottom 36
set scale [expr {($width - $left - $right) / ($die_right - $die_x)}]
set die_pixels_x [expr {$width - $left - $right}]
set die_pixels_y [expr {round(($die_top - $die_y) * $scale)}]
set height [expr {$top + $die_pixels_y + $bottom}]

# Convert microns to picture pixels
proc pixel_x {x} {
    format %.1f [expr {$::left + ($x - $::die_x) * $::scale}]
}

proc pixel_y {y} {
    format %.1f [expr {$::top + ($::die_top - $y) * $::scale}]
}

# Shrink the layout by averaging, then smooth it to a few greys
# Shrunk cell outlines leave a fine noise that would triple the size of the file.
exec convert $work/layout_full.png -scale ${die_pixels_x}x${die_pixels_y}! -blur 0x1.0 -colorspace Gray \
    -posterize 8 $work/layout_small.png

# Start the overlay with the shrunk layout
set drawing [list "viewbox 0 0 $width $height" "fill black" "rectangle 0,0 $width,$height" \
    "image over $left,$top $die_pixels_x,$die_pixels_y '$work/layout_small.png'"]
lappend drawing "font 'DejaVu-Sans-Condensed'" "stroke-width 1"

# Name each macro by its unit, coloured by kind
set units {
    {^u_replay/u_bank_(\d+)/}         {{replay bank %s} #e3bd6d 12}
    {^u_engine_(\d+)/u_transition/}   {{engine %s transition} #82b3e0 12}
    {^u_engine_(\d+)/u_class_map/}    {{engine %s class map} #98d185 10}
}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $hier_prefix $name] == 0} {
        set name [string range $name [string length $hier_prefix] end]
    }
    set label ""
    foreach {pattern unit} $units {
        if {[regexp $pattern $name -> number]} {
            lassign $unit text colour size
            set label [format $text $number]
            break
        }
    }
    if {$label eq ""} {
        flow_fail "macro $name belongs to no known unit"
    }
    set box [$inst getBBox]
    set x0 [pixel_x [to_um [$box xMin]]]
    set y0 [pixel_y [to_um [$box yMax]]]
    set x1 [pixel_x [to_um [$box xMax]]]
    set y1 [pixel_y [to_um [$box yMin]]]
    set centre_x [expr {($x0 + $x1) / 2 + $size / 3}]
    set centre_y [expr {($y0 + $y1) / 2}]
    lappend drawing "fill '$colour'" "stroke '#202020'" "rectangle $x0,$y0 $x1,$y1" "stroke none" "fill '#101010'" \
        "font-size $size" "text-anchor middle" "push graphic-context" "translate $centre_x,$centre_y" "rotate -90" \
        "text 0,0 '$label'" "pop graphic-context"
    incr macros
}

# Mark each spare cluster at its centre
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        dict lappend clusters $index [instance_centre $inst]
    }
}
dict for {index centres} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
    set px [pixel_x $x]
    set py [pixel_y $y]
    lappend drawing "fill '#ff4040'" "stroke '#000000'" \
        "rectangle [expr {$px - 3}],[expr {$py - 3}] [expr {$px + 3}],[expr {$py + 3}]"
}
if {[dict size $clusters] > 0} {
    lappend drawing "stroke none" "fill '#ff4040'" "font-size 12" "text-anchor end" \
        "text [expr {$width - 4}],[expr {$top + $die_pixels_y + 30}] 'spare clusters'"
}

# Mark every pin on its edge, coloured by interface
set interfaces {
    s_pkt_*      {{packet stream} #ff9d3b}
    s_hit_*      {hits #ffe04a}
    m_vrd_*      {verdicts #4fd8ff}
    s_axil_*     {AXI4-Lite #ff6fcf}
    scan_*       {scan #bdbdbd}
    clk          {{} #ffffff}
    rst_n        {{} #ffffff}
    lite_clock_* {{} #ffffff}
}
set spans {}
set pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set found ""
    foreach {pattern interface} $interfaces {
        if {[string match $pattern $name]} {
            set found $interface
            break
        }
    }
    if {$found eq ""} {
        flow_fail "pin $name belongs to no known interface"
    }
    lassign $found label colour
    set box [$term getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - $die_x}]] [list east [expr {$die_right - $x}]] \
        [list south [expr {$y - $die_y}]] [list north [expr {$die_top - $y}]]]] 0 0]
    switch $edge {
        west {
            set from [list [expr {[pixel_x $x] - 9}] [pixel_y $y]]
            set to [list [expr {[pixel_x $x] - 1}] [pixel_y $y]]
            set along $y
        }
        east {
            set from [list [expr {[pixel_x $x] + 1}] [pixel_y $y]]
            set to [list [expr {[pixel_x $x] + 9}] [pixel_y $y]]
            set along $y
        }
        south {
            set from [list [pixel_x $x] [expr {[pixel_y $y] + 1}]]
            set to [list [pixel_x $x] [expr {[pixel_y $y] + 9}]]
            set along $x
        }
        north {
            flow_fail "pin $name is on the north edge, which the picture leaves no room to label"
        }
    }
    lappend drawing "stroke '$colour'" "line [join $from ,] [join $to ,]"
    incr pins
    if {$label ne ""} {
        dict lappend spans [list $label $edge $colour] $along
    }
}

# Name each interface beside its pins
# Groups of one interface on one edge that lie apart, such as the scan inputs and outputs, get a label each.
lappend drawing "stroke none" "font-size 13" "text-anchor middle"
dict for {key positions} $spans {
    lassign $key label edge colour
    set positions [lsort -real $positions]
    set groups [list [list [lindex $positions 0] [lindex $positions 0]]]
    foreach position [lrange $positions 1 end] {
        lassign [lindex $groups end] first last
        if {$position - $last > 10.0} {
            lappend groups [list $position $position]
        } else {
            lset groups end [list $first $position]
        }
    }
    foreach group $groups {
        set middle [expr {([lindex $group 0] + [lindex $group 1]) / 2}]
        switch $edge {
            west { set place [list "translate [expr {$left - 15}],[pixel_y $middle]" "rotate -90"] }
            east { set place [list "translate [expr {$width - $right + 22}],[pixel_y $middle]" "rotate -90"] }
            south { set place [list "translate [pixel_x $middle],[expr {$top + $die_pixels_y + 26}]"] }
        }
        lappend drawing "fill '$colour'" "push graphic-context" {*}$place "text 0,0 '$label'" "pop graphic-context"
    }
}

# Write the picture
set handle [open $work/overlay.mvg w]
puts $handle [join $drawing "\n"]
close $handle
exec convert mvg:$work/overlay.mvg +dither -colors 64 -strip $picture
puts "image: $macros macros, [dict size $clusters] spare clusters and $pins pins drawn, $picture is ${width} x $height pixels"
