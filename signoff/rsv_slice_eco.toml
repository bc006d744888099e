include = "signoff/rsv_slice_eco.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
def = "$build/eco/6_final.def"
gds = "$build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/rsv_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/rsv_slice.shift.sdc"]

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

[power]
workload = "test=workload"
