include = "signoff/smu_top.limits.toml"
design = "designs/smu_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
