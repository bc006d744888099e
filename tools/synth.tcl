# Slice synthesis script

# Take settings from the make include
set top $::env(DESIGN_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
file delete -force $out_dir/synth_stages
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT ahead of SLVT, macros last
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Bar cells without a scan twin, so that every flop can become an SDFH
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}

# Keep hierarchical names with the separator of the layout
set_flatten_separator /

# Read the design
# A top without the engine-count parameter, such as the eight-engine wrapper, gets an empty NUM_ENGINES.
set parameters {}
if {$::env(NUM_ENGINES) ne ""} {
    lappend parameters -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Keep every register, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Synthesize
synthesize -stages $out_dir/synth_stages

# Write netlist and reports
write_netlist $out_dir/1_synth.v
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns > $out_dir/synth_tns.rpt
write_cell_counts -netlist $out_dir/1_synth.v -top $top $out_dir/synth_cells.rpt
