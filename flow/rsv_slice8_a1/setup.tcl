# Eight-engine slice, metal stepping A1

# Start from stepping A0
source flow/rsv_slice8/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8a1"}]
set start_dir build/flow8

# Change layers
# The new wiring stays on M2 to M4 above the cells' M1 pins. A0 ran the old read data net of bit 0 on M5,
# and removing it changes M5 and V4 as well, so M6 to M9 and V5 to V8 are held.
set change_layers M2-M4
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}
