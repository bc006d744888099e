include = "signoff/rsv_slice8.limits.toml"
design = "designs/rsv_slice8_a1.json"

[vars]
build = "build/flow8a1"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsv_slice8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_slice8.shift.sdc"]

# The kit's SRAM macros, named so that their views are read
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, so the RTL ties scan_out low and leaves scan_in unread"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_hit_data[47]", "s_hit_data[48]", "s_hit_data[49]", "s_hit_data[50]", "s_hit_data[51]", "s_hit_data[52]", "s_hit_data[53]", "s_hit_data[54]", "s_hit_data[55]", "s_hit_data[56]", "s_hit_data[57]", "s_hit_data[58]", "s_hit_data[59]", "s_hit_data[60]", "s_hit_data[61]", "s_hit_data[62]", "s_hit_data[63]"]
reason = "the register interface ignores address bits 1 and 0, and hit descriptor bits 63 to 47 are reserved and ignored"

# A metal-only change of A0's routed database
[frozen]
start = "build/flow8/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "A1 is a metal-only change of A0, which connects spare cells that are already placed in the base layers, so no cell may change and the clock tree, pins, pin order and outline stay A0's. Wires and vias on the listed layers, which the change does not use, stay as routed in A0, the power grid on M8 and M9 among them"

# The change's own cells and nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[power]
workload = "test=workload"
