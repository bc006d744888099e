include = "signoff/rsv_slice.limits.toml"
design = "design.json"
