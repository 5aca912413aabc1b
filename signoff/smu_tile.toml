include = "signoff/smu_tile.limits.toml"
design = "designs/smu_tile.json"

[files]
synth = "build/flow/tile/synth.v"
odb = "build/flow/tile/place.odb"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/smu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_tile_shift.sdc"]
