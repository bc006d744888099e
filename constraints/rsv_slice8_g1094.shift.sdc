# Heron-RSV eight-engine slice at 1093.75 MHz, scan shift mode

set_units -time ps -capacitance fF

# Define the scan clock
create_clock -name clk_scan -period 5000 [get_ports clk]

# Set clock margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable held on, so every clock gate passes the scan clock and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]

# Budget every port
set_input_delay {*}$scan_arrival -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_arrival -max 2000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
