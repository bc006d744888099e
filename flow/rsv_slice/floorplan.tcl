# Slice floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set transition_master [$db findMaster fakeram_256x128]
set class_master [$db findMaster fakeram7_256x32]

# Measure cells and macros
# Each flop counts at the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at the starting utilization, 1.5 times as tall as wide
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]

# Keep the outline frozen at RTL freeze, whatever a later netlist would ask for
if {[info exists core_frozen]} {
    lassign $core_frozen core_width core_height
    puts [format "floorplan: outline frozen at core %.3f x %.3f um, %.1f%% starting utilization" \
        $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Check the band fit
set bank_width [to_um [$transition_master getWidth]]
set bank_height [to_um [$transition_master getHeight]]
set class_width [to_um [$class_master getWidth]]
set class_height [to_um [$class_master getHeight]]
set band_height [expr {3 * $bank_height + 2 * $channel_min}]
set pair_width [expr {2 * $bank_width + $pair_channel}]
set intake_width [expr {$core_width - 4 * $pair_width}]
set channel_height [expr {($core_height - 3 * $bank_height) / 2}]
puts [format "floorplan: bands need %.1f um of height, channels get %.1f um each, intake %.1f um wide" \
    $band_height $channel_height $intake_width]
if {$core_height < $band_height} {
    flow_fail "the core is too low for three macro bands and two channels"
}
if {$intake_width < $edge_min} {
    flow_fail "the core is too narrow for four bank pairs and the intake"
}

# Make the die and rows
set core_x $die_margin
set core_y $die_margin
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Snap a macro so that its pins sit on M4 tracks and its edge on the site grid
proc place_bank {name x y orient} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "macro $name is missing from the netlist"
    }
    set master [$inst getMaster]
    set height [to_um [$master getHeight]]
    set pin [lindex [[$master findMTerm clk] getMPins] 0]
    set box [lindex [$pin getGeometry] 0]
    set pin_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$orient in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
    set origin [to_um $origin]
    set step [to_um $step]
    set snapped_y [expr {$origin + round(($y + $pin_y - $origin) / $step) * $step - $pin_y}]
    set core [$block getCoreArea]
    if {$snapped_y + $height > [to_um [$core yMax]]} {
        set snapped_y [expr {$snapped_y - $step}]
    }
    if {$snapped_y < [to_um [$core yMin]]} {
        set snapped_y [expr {$snapped_y + $step}]
    }
    place_macro -macro_name $name -location [list $x $snapped_y] -orientation $orient -exact
}

# Round a position down to the site grid of the core
proc site_x {x} {
    set core_x [to_um [[[ord::get_db_block] getCoreArea] xMin]]
    expr {$core_x + floor(($x - $core_x) / 0.054 + 1e-6) * 0.054}
}

# Engine bands: the first half of the engines north, the rest south, each tile a transition bank and a
# class map across its logic column
# The class map is flipped against the bank, so each macro's address pins face the other's read data.
# Macros that meet stand exactly edge to edge, because a gap under the spacing rule between their
# obstructions cannot be routed.
set engines [llength [lsearch -all -glob [lmap inst [$block getInsts] { string map {\\ {}} [$inst getName] }] \
    ${hier_prefix}u_engine_*/u_transition/u_macro]]
set columns [expr {($engines + 1) / 2}]
set tile_width [expr {$core_width / $columns}]
for {set engine 0} {$engine < $engines} {incr engine} {
    set column [expr {$engine % $columns}]
    set west [site_x [expr {$core_x + $column * $tile_width}]]
    set east [expr {[site_x [expr {$core_x + ($column + 1) * $tile_width}]] - $class_width}]
    if {$column == $columns - 1} {
        set east [expr {$core_right - $class_width}]
    }
    if {$engine < $columns} {
        place_bank ${hier_prefix}u_engine_$engine/u_transition/u_macro $west [expr {$core_top - $bank_height}] MY
        place_bank ${hier_prefix}u_engine_$engine/u_class_map/u_macro $east [expr {$core_top - $class_height}] MX
    } else {
        place_bank ${hier_prefix}u_engine_$engine/u_transition/u_macro $west $core_y R180
        place_bank ${hier_prefix}u_engine_$engine/u_class_map/u_macro $east $core_y R0
    }
}
puts "floorplan: $engines engines in $columns columns of [format %.1f $tile_width] um"

# Replay band: bank pairs j and j+4 facing each other, pair 3 against the east edge, the intake to the west
set replay_y [expr {$core_y + ($core_height - $bank_height) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_west [site_x [expr {$core_right - (4 - $pair) * $pair_width}]]
    set pair_east [expr {$pair == 3 ? $core_right : [site_x [expr {$core_right - (3 - $pair) * $pair_width}]]}]
    place_bank ${hier_prefix}u_replay/u_bank_$pair/u_macro $pair_west $replay_y MY
    place_bank ${hier_prefix}u_replay/u_bank_[expr {$pair + 4}]/u_macro [expr {$pair_east - $bank_width}] $replay_y R0
}

# Read the pin order
source flow/common/pin_order.tcl
if {[catch {read_pin_order $pin_file} pins]} {
    flow_fail $pins
}

# Match the pin order to the signal ports
set ports {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} {
        dict set ports [$term getName] 1
    }
}
set unknown {}
set listed {}
foreach row $pins {
    set port [lindex $row 0]
    if {![dict exists $ports $port]} {
        lappend unknown $port
    }
    dict set listed $port 1
}
set unlisted {}
foreach port [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $listed $port]} {
        lappend unlisted $port
    }
}
if {[llength $unknown] > 0} {
    puts "floorplan: $pin_file names [llength $unknown] ports that the design lacks: [join [lrange $unknown 0 9] {, }]"
}
if {[llength $unlisted] > 0} {
    puts "floorplan: [llength $unlisted] ports are missing from $pin_file: [join [lrange $unlisted 0 9] {, }]"
}
if {[llength $unknown] + [llength $unlisted] > 0} {
    flow_fail "the pin order does not list every port exactly once"
}

# Place the pins on the die boundary
set die [$block getDieArea]
foreach row $pins {
    lassign $row port edge order layer position
    switch $edge {
        west { set location [list [to_um [$die xMin]] $position] }
        east { set location [list [to_um [$die xMax]] $position] }
        south { set location [list $position [to_um [$die yMin]]] }
        north { set location [list $position [to_um [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}
puts "floorplan: [llength $pins] pins placed from $pin_file"
