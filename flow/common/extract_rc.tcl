# Extraction of a routed DEF

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]

# Read the layout
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Take the kit's via resistances, which the technology LEF lacks
# The kit's values are in the units of its Liberty files, which one of them sets.
read_liberty [lindex $::liberty_files 0]
source $::rc_script

# Extract with the kit's rules and write the parasitics
# The rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "extract_rc: wrote $::env(RC_SPEF)"
