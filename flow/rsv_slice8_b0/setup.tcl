# Eight-engine slice, stepping B0

# Start from the eight-engine slice
source flow/rsv_slice8/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8b0"}]

# Clock tree
# Each macro is clocked through a gate on its chip enable, which takes the tail buffer's place on the macro's
# branch.
set macro_clock_gates 1

# A0's latest register reached 348.4 ps at sign-off without a ceiling, and the speed grade's routed latest came
# within 1.8 ps of its estimate's ceiling, so a pad that takes the latest register past 342 ps in the estimate
# is taken off again.
set insertion_ceiling 342
set insertion_latest_limit 345
# Two transition banks lie 141.8 and 143.8 um from the net one level nearer the root. Kept on their feeds, the
# later one reached 349.5 ps at sign-off, over the 345 ps bound. Their branches end at the macro's clock gate,
# and the slice's two readings (89 ps at 137 um, 102.3 ps at 179 um) put a 150 um branch near 93 ps.
set macro_branch_limit 150.0
# Engine 1's transition bank lies 171.3 um from the net one level nearer the root, and kept on its feed it
# reached 364.7 ps at sign-off. Such a branch is fed from the nearest tree net at that net's depth instead,
# where one lies within the limit.
set macro_branch_level_feed 1

# Spare cells
# The cluster count follows the die, not the cell count, so the spares are bounded by their share of the cell
# area rather than of the placed cells.
set spare_area_limit 1.0

# Hold and slew after detailed routing
# The routed database is timed on the same extraction as sign-off's, which left the router's timer within
# 0.9 ps of sign-off's on A0, so the bands keep only that error and the nets rerouted after the repair.
set signoff_rc 1
set routed_hold_margin 3
set routed_slew_margin 5
