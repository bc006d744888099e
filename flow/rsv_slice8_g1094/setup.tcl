# Eight-engine slice at 1093.75 MHz

# Start from the eight-engine slice
source flow/rsv_slice8/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8g"}]
set func_sdc constraints/rsv_slice8_g1094.func.sdc
set shift_sdc constraints/rsv_slice8_g1094.shift.sdc

# Clock tree
# The grade's tree spreads its leaves up to 19 ps past the mean at SS, and a 16 ps trunk pad took the latest
# register to 356.4 ps after routing, so a pad that takes the latest register past 344 ps in the estimate is
# taken off again.
set insertion_ceiling 344

# Spare reach after the tree
# The tree stage's repair resized a buffer at the top edge and legalization moved it to 26.6 um from its
# nearest cluster, so that stage sets such cells back as placement does.
set spare_pull_back_after_tree 1

# Routing
# The port budgets now take the slow corner's reference register for setup and the fast corner's for hold, as
# sign-off does, so the scan inputs start without a delay cell.
set scan_in_pad_cell ""

# Port budgets
# The constraints take the reference registers of the port budgets from this procedure where it is defined, and
# the clock tree and routing stages read them again once the wires are estimated, as sign-off reads its
# constraints after the parasitics.
source flow/common/port_reference.tcl
set port_references_with_wires 1
