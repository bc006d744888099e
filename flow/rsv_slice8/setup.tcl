# Eight-engine slice settings

# Start from the six-engine slice
source flow/rsv_slice/setup.tcl

# Design
set design_top rsv_slice8
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow8"}]
set func_sdc constraints/rsv_slice8.func.sdc
set shift_sdc constraints/rsv_slice8.shift.sdc
set hier_prefix u_slice/

# Floorplan
# The outline is fixed at the derivative's first synthesis with scan flops, 52% and 3:2.
set core_frozen {222.156 333.450}

# Pins
set pin_file flow/rsv_slice8/pin_order.txt
set pin_table doc/pin_order_rsv_slice8.rst

# Clock tree
# A0 and the grade keep a far macro branch on its feed, since their kept branches meet the clock bounds
unset macro_branch_level_feed

# Laid out from the repaired RTL without a ceiling, A0's latest register reached 359.0 ps at SS with a mean of
# 338.0 ps, so a pad that takes the latest register past 342 ps in the estimate is taken off again, as in B0.
set insertion_ceiling 342

# Routing
# Input ports straight into a chain's first flop missed hold at FF by 1.5 ps at sign-off with a 2 ps margin, so
# the repair on the global routes keeps the clock tree's 8 ps.
set route_hold_margin 8

# A scan input missed hold in shift mode at FF by 0.1 ps, so each gets a delay cell.
set scan_in_pad_cell HB1xp67_ASAP7_75t_L

# Spare cells
# A staggered grid of 23 um radius, with clusters added where logic is still farther than 23 um, keeps every
# logic cell within the 25 um reach of a cluster. The 2 um kept in hand are for the buffers that repair adds
# after global placement, which reached 25.4 um from a cluster placed to 24 um. Each cluster holds the gates that small fixes use and two scan flops, each with an
# AO22 and an inverter as its hold mux.
set spare_radius 23
set spare_cover 23
set spare_reach 25
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_cluster {
    inv INVx1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 2
    mux AO22x1_ASAP7_75t_L 2
    mux_inv INVx1_ASAP7_75t_L 2
}
