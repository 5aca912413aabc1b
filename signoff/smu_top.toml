include = "signoff/smu_top.limits.toml"
design = "designs/smu_top.json"
# the top holds seven times the tile's cells and eight tile copies, so its tools get four times the time
patience = 4

[files]
synth = "build/flow/top/synth.v"
odb = "build/flow/top/final.odb"
gds = "build/flow/top/smu_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "smu_tile"
lef = "build/flow/tile/smu_tile.lef"
gds = "build/flow/tile/smu_tile.gds"
lib = { slow = "build/flow/tile/smu_tile_ss.lib", typical = "build/flow/tile/smu_tile_tt.lib", fast = "build/flow/tile/smu_tile_ff.lib" }

# clocks, resets and scan ports: driver and load as for the streams
[[timing.port]]
name = "clk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pclk"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/smu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_top_shift.sdc"]

# scan shift runs every port at the 10 ns shift clock with half a cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the flow swaps every flop for a scan flop and stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
