# Pin slews at one corner

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/rsv_slice/setup.tcl"}]
source flow/common/procs.tcl
set_thread_count 4

# Read the settings of this session
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting SLEW_DB $::build_dir/6_final.odb]
set corner [setting SLEW_CORNER SS]
set parasitics [setting SLEW_PARASITICS extract]
set spef_file [setting SLEW_SPEF ""]
set out_file [setting SLEW_OUT ""]
if {$out_file eq ""} {
  flow_fail "extraction_slew: SLEW_OUT names no output file"
}
if {$corner ni {SS FF}} {
  flow_fail "extraction_slew: corner '$corner' is not SS or FF"
}
if {$parasitics ni {extract spef}} {
  flow_fail "extraction_slew: SLEW_PARASITICS is '$parasitics', not extract or spef"
}
if {$parasitics eq "spef" && ($spef_file eq "" || ![file exists $spef_file])} {
  flow_fail "extraction_slew: SLEW_SPEF names no readable SPEF"
}
if {![file exists $database]} {
  flow_fail "extraction_slew: no database $database"
}
puts "extraction_slew: $database, corner $corner, parasitics $parasitics"

# Read the routed design at the one corner
# The macros have one typical view, which serves every corner.
define_corners $corner
foreach lib $::liberty_files {
  read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
}
read_db $database
source $::rc_script

# Annotate the nets, then read the constraints
# The SDC comes after the parasitics, as at sign-off, so the port budgets see the routed clock tree.
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extract_options
} else {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]

# Stop where the parasitics leave part of a net bare
# A SPEF of another layout still annotates the nets whose names it shares, and only the partial nets show it.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flow_fail "extraction_slew: the annotation report is not understood"
}
puts "extraction_slew: $bare drivers without parasitics, $partial with part of their net"
if {$partial > 0} {
  flow_fail "extraction_slew: $partial drivers have parasitics for part of their net only"
}
report_check_types -max_slew -max_count 5 -digits 1

# Read every pin's slew with scan enable held and freed
# Case analysis on scan enable hides the slew of its tree, which the flow's slew repair counts.
set pins [concat [get_pins -hierarchical *] [get_ports *]]
proc pin_slews {pins} {
  return [lmap pin $pins { get_property $pin slew_max }]
}
set held [pin_slews $pins]
unset_case_analysis [get_ports scan_en]
set free [pin_slews $pins]
set_case_analysis 0 [get_ports scan_en]

# Write the slews with each pin's net and direction
# An unused output, such as a half adder's CON, has a slew but no net, which the timer gives as NULL.
set out [open $out_file w]
puts $out "setting\tdatabase\t$database"
puts $out "setting\tcorner\t$corner"
puts $out "setting\tparasitics\t$parasitics [expr {$parasitics eq "spef" ? $spef_file : $::extract_options}]"
set count 0
foreach pin $pins case_slew $held slew $free {
  if {$slew eq "" || $slew == 0} {
    continue
  }
  if {$case_slew ne "" && $case_slew == 0} {
    set case_slew ""
  }
  set net [get_nets -quiet -of_objects $pin]
  set net_name [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
  puts $out "slew\t[get_full_name $pin]\t$net_name\t[get_property $pin direction]\t$case_slew\t$slew"
  incr count
}
close $out
if {$count == 0} {
  flow_fail "extraction_slew: no pin has a slew"
}
puts "extraction_slew: wrote the slews of $count pins to $out_file"
