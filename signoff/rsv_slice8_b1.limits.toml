# Heron-RSV verifier slice, eight-engine derivative, functional metal stepping B1 at 937.5 MHz: B0's pins,
# pin order, outline, base layers and limits, with one change of function made in metal alone.
kind = "block"
kit = "asap7"

# Ceiling: twice the 72,000 cells planned at eight engines, the sizing synthesis scaled to the frozen RTL.
cells = 144000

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

# Eight engines, from the workload run's engine count.
[[goal]]
figure = "bench_engines"
min = 8
max = 8

# Throughput: verdicts per 1,000 core cycles per engine at 32-byte walks, from the workload run.
[[goal]]
figure = "hits_per_kcycle_per_engine"
value = "bench_hits_per_kcycle / bench_engines"
min = 31.0

# Throughput of the slice: one hit every four cycles at 32-byte walks, less the same allowance.
[[goal]]
figure = "bench_hits_per_kcycle"
min = 248

# The eight-engine slice's frozen outline: 52% starting utilization, 3:2, the release's pin margin.
[[goal]]
figure = "die_area_um2"
max = 78960

# Power on the workload at TT: B0's goal, 5% under A0's 163.5 mW.
[[goal]]
figure = "power_mw"
max = 155.0

# Setup margin at SS kept for a later metal fix's loads and the flow's remaining error against sign-off.
[[goal]]
figure = "setup_slack_ns"
min = 0.030
