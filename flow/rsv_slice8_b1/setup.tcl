# Eight-engine slice, metal stepping B1

# Start from stepping B0
source flow/rsv_slice8_b0/setup.tcl

# Design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8b1"}]
set start_dir build/flow8b0

# Change layers
# A net that keeps its wiring gets a branch, and nets that the change creates are routed whole. On M2 to M4 alone,
# among the held wires, a hop between clusters was routed up to twice its length and its slew passed the limit,
# so the change takes M5 too, and M6 to M9 and V5 to V8 are held.
set change_layers M2-M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

# Spares passed over
# With every other wire held, the router left an end-of-line violation between this buffer's output and its
# cluster's tie net, whose pins crowd the buffer's.
set avoid_spares {spare_22_buf}

# Hops between clusters
# A spare buffer drives about 40 um of wire within the slew limit, which is about the clusters' pitch, so a chain
# takes hops of up to 40 um and, where no such chain exists, of up to 46 um. A branch from an existing net is kept
# short, because the net's own wire loads its driver too. Each hop costs as much as 20 um of wire, so that a chain
# takes no more hops than it needs. A gate that joins a read data term lies within 22 um of the term's driver,
# which is a small gate.
set span 40.0
set long_span 46.0
set tap_span 25.0
set hop_cost 400.0
set join_reach 22.0
