# Router options

# Extract for the timer alone
# Couplings are not listed, which the router's timer does not need, and a layout fault only warns.
set ::extract_options {-for_timing}

# Fix the placement seed
set ::place_options [list -random_seed $::place_seed]

# Buffer scan enable under case analysis
# Without this option, slew repair leaves every load on the net of a port that case analysis holds.
set ::repair_design_options {-case_ports}
