include = "signoff/smu_tile.limits.toml"
design = "designs/smu_tile.json"

[files]
synth = "build/flow/tile/synth.v"
odb = "build/flow/tile/final.odb"
gds = "build/flow/tile/smu_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/smu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_tile_shift.sdc"]

# port budgets of the tile, derived from the crossbar cycle in doc/specification.rst
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the flow swaps every flop for a scan flop and stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# hand-off views kept in the repository, compared with those of a fresh build
[[rebuilt]]
committed = "views/smu_tile.lef"
built = "build/flow/tile/smu_tile.lef"

[[rebuilt]]
committed = "views/smu_tile_ss.lib"
built = "build/flow/tile/smu_tile_ss.lib"

[[rebuilt]]
committed = "views/smu_tile_ff.lib"
built = "build/flow/tile/smu_tile_ff.lib"
