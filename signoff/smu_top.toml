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

# the top's abstract kept in the repository, compared with that of a fresh build
[[rebuilt]]
committed = "views/smu_top.lef"
built = "build/flow/top/smu_top.lef"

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
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# each chain enters its tile straight from the port, and the tile takes its scan inputs 469 ps after
# the clock, so the port gets 150 ps and the route to the farthest tile the rest
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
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

# inputs that the interface leaves unread (doc/interface.rst): APB registers are word-addressed,
# no register is wider than 24 bits, and map_tuser[15] is unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "map_tuser[15]"]
reason = "the interface ignores these bits: byte address bits [1:0], write data above bit 23, map_tuser[15]"

# clock-domain crossings between pclk and clk (doc/specification.rst, Configuration crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_ack", "u_cfg_sync.config_request", "u_cfg_sync.status_ack", "u_cfg_sync.status_request"]
reason = "request and acknowledge toggles of the configuration and status handshakes, two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_sync.u_rst_n_sync.meta", "u_rst_core.u_sync.meta"]
modes = ["func", "shift"]
reason = "asynchronous core reset, asserted and released through reset synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_cfg_sync.u_presetn_sync.meta", "u_rst_apb.u_sync.meta"]
modes = ["func", "shift"]
reason = "asynchronous APB reset, asserted and released through reset synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.rst_core_n"]
modes = ["func", "shift"]
reason = "the APB side's internal reset, synchronized into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.committed"]
to = ["u_cfg_sync.pending"]
reason = "the committed configuration is held while its request toggle crosses; the core loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot"]
to = ["u_cfg_sync.core_has_cfg", "u_cfg_sync.stat_kept_count", "u_cfg_sync.stat_kp_count"]
reason = "the status snapshot is held while its request toggle crosses; the APB side loads it on the synchronized toggle"
