# Layout picture

source flow/rsv_slice/setup.tcl

# Read the views and the placed DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins over the outline, without wires or the power grid
set options {}
foreach {control visible} {
    Nets/* false
    Instances/Physical/* false
    Layers/* false
    Layers/M4 true
    Layers/M5 true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 600 {*}$options [file normalize $::env(IMAGE_PNG)]
