# Layout picture

source flow/rsv_slice/setup.tcl

# Read the views and the placed DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins
# Cells under a pixel are not drawn, so the picture is made large and shrunk afterwards.
set options {}
foreach {control visible} {
    Nets/* false
    Instances/Physical/* false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options [file normalize $::env(IMAGE_PNG)]
