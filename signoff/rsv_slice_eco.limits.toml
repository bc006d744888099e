# Heron-RSV verifier slice: limits of the ECO database, the base limits with the ECO's hold margin and transition limit.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells.
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# Functional mode: core clock at 937.5 MHz and the AXI4-Lite clock divided from it.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.133334
uncertainty_ns = [0.010, 0.032]

# Scan shift at 200 MHz.
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.032]

# Port budgets by interface, in functional mode. Each budget is the delay outside the block, in both directions.
[[timing.port]]
name = "s_pkt_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "s_hit_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "m_vrd_*"
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Clock, reset, divider phase and scan ports in functional mode: half the core period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in shift mode: 40% of the scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power for the drop analysis.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

# Throughput: verdicts per 1,000 core cycles per engine at 32-byte walks, from the workload run.
[[goal]]
figure = "hits_per_kcycle_per_engine"
value = "bench_hits_per_kcycle / bench_engines"
min = 31.0

# Outline fixed at RTL freeze, as in the base limits: core 204.66 x 306.99 um, die 213.30 x 315.63 um.
[[goal]]
figure = "die_area_um2"
max = 67330

# The ECO's own budget: at most 4% of the instances added, resized or moved.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max = 4.0

# Frozen since the base routed database: logic function, clock tree, macros and pins.
[frozen]
start = "build/flow/6_final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes only the hold margin and the transition limit, so the logic, the clock tree, the macros and the pins stay as the base was signed off"
