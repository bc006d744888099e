# Eight-engine slice, metal stepping A1

# Start from stepping A0
source flow/rsv_slice8/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8a1"}]
set start_dir build/flow8

# Change layers
# The nets that the change reconnects ran on M1 to M5 in A0, so removing their wires changes those masks
# and V1 to V4 whatever the new wiring uses. The new wiring may then use M2 to M5 as well, which keeps the
# rerouted nets of A0 on the layers that they had, and M6 to M9 and V5 to V8 are held.
set change_layers M2-M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}
