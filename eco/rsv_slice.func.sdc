# Heron-RSV slice ECO, functional mode

# Read the base constraints without their transition limit, which the ECO's own limit replaces
rename set_max_transition base_set_max_transition
proc set_max_transition {args} {}
source constraints/rsv_slice.func.sdc
rename set_max_transition {}
rename base_set_max_transition set_max_transition

# ECO margins
# The ECO raises hold uncertainty to 10 ps and lowers the transition limit on data nets to 100 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
