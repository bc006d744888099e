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
    u_engine_*/u_transition/u_macro]]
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
        place_bank u_engine_$engine/u_transition/u_macro $west [expr {$core_top - $bank_height}] MY
        place_bank u_engine_$engine/u_class_map/u_macro $east [expr {$core_top - $class_height}] MX
    } else {
        place_bank u_engine_$engine/u_transition/u_macro $west $core_y R180
        place_bank u_engine_$engine/u_class_map/u_macro $east $core_y R0
    }
}
puts "floorplan: $engines engines in $columns columns of [format %.1f $tile_width] um"

# Replay band: bank pairs j and j+4 facing each other, pair 3 against the east edge, the intake to the west
set replay_y [expr {$core_y + ($core_height - $bank_height) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_west [site_x [expr {$core_right - (4 - $pair) * $pair_width}]]
    set pair_east [expr {$pair == 3 ? $core_right : [site_x [expr {$core_right - (3 - $pair) * $pair_width}]]}]
    place_bank u_replay/u_bank_$pair/u_macro $pair_west $replay_y MY
    place_bank u_replay/u_bank_[expr {$pair + 4}]/u_macro [expr {$pair_east - $bank_width}] $replay_y R0
}

# Spread a list of ports along one edge between two positions, alternating the layers given
proc place_edge_pins {edge ports from to layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list [to_um [$die xMin]] $along] }
            east { set location [list [to_um [$die xMax]] $along] }
            south { set location [list $along [to_um [$die yMin]]] }
            north { set location [list $along [to_um [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# List an interface's ports
proc ports_of {pattern} {
    set names [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
    lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

# Pin the west edge
# The packet stream faces the replay band, and the hits sit above it.
set middle [expr {$core_y + $core_height / 2}]
set packet_ports [concat [ports_of s_pkt_tvalid] [ports_of s_pkt_tready] [ports_of s_pkt_tlast] \
    [ports_of s_pkt_tuser*] [ports_of s_pkt_tkeep*] [ports_of s_pkt_tdata*]]
place_edge_pins west $packet_ports [expr {$middle - 50}] [expr {$middle + 50}] $pin_layers_horizontal
set hit_ports [concat [ports_of s_hit_valid] [ports_of s_hit_ready] [ports_of s_hit_data*]]
place_edge_pins west $hit_ports [expr {$middle + 54}] [expr {$middle + 74}] $pin_layers_horizontal

# Pin verdicts east
set verdict_ports [concat [ports_of m_vrd_valid] [ports_of m_vrd_ready] [ports_of m_vrd_data*]]
place_edge_pins east $verdict_ports [expr {$middle - 10}] [expr {$middle + 10}] $pin_layers_horizontal

# Pin the south edge
# Scan inputs and outputs flank the register interface, which surrounds the clock.
set centre [expr {$core_x + $core_width / 2}]
set write_ports [concat [ports_of s_axil_aresetn] [ports_of s_axil_aw*] [ports_of s_axil_w*]]
set read_ports [concat [ports_of s_axil_b*] [ports_of s_axil_ar*] [ports_of s_axil_r*]]
place_edge_pins south [concat [ports_of scan_in*] [ports_of scan_en]] \
    [expr {$centre - 90}] [expr {$centre - 70}] $pin_layers_vertical
place_edge_pins south $write_ports [expr {$centre - 50}] [expr {$centre - 3}] $pin_layers_vertical
place_edge_pins south [list rst_n clk lite_clock_enable] [expr {$centre - 1.5}] [expr {$centre + 1.5}] M5
place_edge_pins south $read_ports [expr {$centre + 3}] [expr {$centre + 50}] $pin_layers_vertical
place_edge_pins south [ports_of scan_out*] [expr {$centre + 70}] [expr {$centre + 90}] $pin_layers_vertical
