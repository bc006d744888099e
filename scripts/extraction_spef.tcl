# Routed database to SPEF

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
set database [setting SPEF_DB $::build_dir/6_final.odb]
set extraction [setting SPEF_EXTRACTION flow]
set spef_file [setting SPEF_OUT ""]
set length_file [setting SPEF_LENGTHS ""]
if {$spef_file eq ""} {
  flow_fail "extraction_spef: SPEF_OUT names no output file"
}
if {$extraction ni {flow coupled}} {
  flow_fail "extraction_spef: SPEF_EXTRACTION is '$extraction', not flow or coupled"
}
if {![file exists $database]} {
  flow_fail "extraction_spef: no database $database"
}
puts "extraction_spef: $database, $extraction extraction"
read_db $database
set block [ord::get_db_block]

# Stop on a database without detailed routes
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  flow_fail "extraction_spef: no net of $database has a detailed route"
}
puts "extraction_spef: $routed routed nets"

# Extract the routed nets
# The coupled form lists the couplings on the rules' only model, as sign-off's extraction does, but with the
# router's own extractor. Its via resistances are the kit's, which the database already carries.
set rules $::platform_dir/rcx_patterns.rules
if {$extraction eq "coupled"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
} else {
  extract_parasitics -ext_model_file $rules {*}$::extract_options
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "extraction_spef: cut %s %.1f ohm" [$layer getName] [$layer getResistance]]
  }
}
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  flow_fail "extraction_spef: no SPEF was written to $spef_file"
}
puts "extraction_spef: wrote $spef_file"

# Write the routed length of every signal net
if {$length_file ne ""} {
  set out [open $length_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [to_um [$wire getLength]]}]
    puts $out [format "%s\t%.3f" [string map {\\ {}} [$net getName]] $length]
  }
  close $out
  puts "extraction_spef: wrote the lengths of the nets to $length_file"
}
