# Heron-RSV slice ECO, scan shift mode

source constraints/rsv_slice.shift.sdc

# ECO margins
# The ECO raises hold uncertainty to 10 ps and lowers the transition limit on data nets to 100 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -data_path 100 [all_clocks]
