# Heron-RSV eight-engine slice at 1093.75 MHz, functional mode

set_units -time ps -capacitance fF

# Define the core clock
create_clock -name clk_core -period 914.286 [get_ports clk]

# Define the register interface clock
# The divider's gate passes every second core pulse, so the AXI4-Lite clock rises on core edges 1, 5, 9 and
# falls with the first core fall after each rise.
create_generated_clock -name clk_lite -source [get_ports clk] -master_clock clk_core -edges {1 2 5} \
    [get_pins u_slice/u_clock_divider/u_gate/u_cell/GCLK]

# Set clock margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable held off, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# Set drivers, loads and limits
# The hand-off views leave out the driver, which their timing model would count into every arc.
if {![info exists ::hand_off_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 100 [current_design]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical Liberty view, so their own delays carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Count budgets from mean arrival
# Where the slow and fast corners share a session, the layout flow defines port_reference, which takes the register
# nearest the mean at the slow corner for the latest delays and at the fast corner for the earliest. A session of
# one corner takes the register nearest the mean at that corner for both.
source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
    set core_late [port_reference clk_core SS]
    set core_early [port_reference clk_core FF]
    set lite_late [port_reference clk_lite SS]
    set lite_early [port_reference clk_lite FF]
} else {
    set core_late [at_mean_arrival clk_core]
    set core_early $core_late
    set lite_late [at_mean_arrival clk_lite]
    set lite_early $lite_late
}

# Budget the packet stream
set_input_delay {*}$core_late -max 430 [get_ports {s_pkt_*} -filter "direction == input"]
set_input_delay {*}$core_early -min 0 [get_ports {s_pkt_*} -filter "direction == input"]
set_output_delay {*}$core_late -max 430 [get_ports {s_pkt_*} -filter "direction == output"]
set_output_delay {*}$core_early -min 0 [get_ports {s_pkt_*} -filter "direction == output"]

# Budget the hits
set_input_delay {*}$core_late -max 480 [get_ports {s_hit_*} -filter "direction == input"]
set_input_delay {*}$core_early -min 0 [get_ports {s_hit_*} -filter "direction == input"]
set_output_delay {*}$core_late -max 480 [get_ports {s_hit_*} -filter "direction == output"]
set_output_delay {*}$core_early -min 0 [get_ports {s_hit_*} -filter "direction == output"]

# Budget the verdicts
set_input_delay {*}$core_late -max 535 [get_ports {m_vrd_*} -filter "direction == input"]
set_input_delay {*}$core_early -min 0 [get_ports {m_vrd_*} -filter "direction == input"]
set_output_delay {*}$core_late -max 535 [get_ports {m_vrd_*} -filter "direction == output"]
set_output_delay {*}$core_early -min 0 [get_ports {m_vrd_*} -filter "direction == output"]

# Budget the register interface
set_input_delay {*}$lite_late -max 850 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$lite_early -min 0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$lite_late -max 850 [get_ports {s_axil_*} -filter "direction == output"]
set_output_delay {*}$lite_early -min 0 [get_ports {s_axil_*} -filter "direction == output"]

# Budget reset, phase and scan
set other_inputs [get_ports {rst_n lite_clock_enable scan_en scan_in[*]}]
set_input_delay {*}$core_late -max 533 $other_inputs
set_input_delay {*}$core_early -min 0 $other_inputs
set_output_delay {*}$core_late -max 533 [get_ports {scan_out[*]}]
set_output_delay {*}$core_early -min 0 [get_ports {scan_out[*]}]
