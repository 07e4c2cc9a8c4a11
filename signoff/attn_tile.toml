include = "signoff/attn_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/attn_tile.v"
odb = "build/flow/final/attn_tile.odb"
gds = "build/flow/final/attn_tile.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
