# Eight-engine slice, metal stepping A1

# Start from stepping A0
source flow/rsv_slice8/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8a1"}]
set start_dir build/flow8

# Change layers
# The nets that the change reconnects run on M1 to M7 in A0 (bit 1's read data comes down from the engines
# on M6 and M7), so removing their wires changes those masks and V1 to V6 whatever the new wiring uses. The
# new wiring is held to M2 to M5, and M8, M9, V7 and V8 are held.
set change_layers M2-M5
set held_layers {M8 M9 V7 V8}
