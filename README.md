# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top routed](runs/smu_top_route.png)

The design is **not signed off**. The tile `smu_tile` passes sign-off (`SIGNOFF PASS smu_tile` at 4e07bac; rebuilt unchanged at 298a62a). The top `smu_top` was rebuilt from synthesis with the map-queue RTL change, the new grid, scan order, scan budget and tree stage (top-route-e) and routed to GDS with no router violation; its ECO route stopped, so `signoff run` read the route without the ECO repair. It fails on setup, hold, slew, port skew and the RTL comparison, and `levels` and `record` fail because the tile's sign-off and the recorded figures were not renewed; DRC, IR drop, LVS, structure, crossings and the tiles' scan-input equivalence pass (see Status).

## Targets and results

Tile figures are from `signoff run` at 4e07bac (`runs/signoff.csv`; the tile rebuilt at 298a62a is byte for byte the same) unless a row says otherwise. Top figures marked top-route-e are from `signoff run signoff/smu_top.toml` on the detailed route of top-route-e without its ECO repair (synthesis of 03b2a36, tree stage of a66f113, flow of 17551c6 from the detailed route on; see Status). Figures marked top-route-c are from the sign-off of 2d0c9f0, and others from the flow's own reports of the named run.

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | **-6.8 ps** routed, 2 endpoints in `u_walker/u_line_fwd` (sign-off, top-route-e, no ECO); the ECO stage of that run read -6.8 ps and repaired it to +0.9 ps before its route stopped |
| hold at FF | 0 ps | +2.1 ps routed (sign-off) | **-22.5 ps** routed, 433 endpoints, and -29.4 ps at SS on `scan_in[13]` into `u_tile6` (sign-off, top-route-e, no ECO); 10,118 hold buffers after the tree and 1,387 at global route; the ECO repair (+5.0 ps, 1,436 buffers) did not reach sign-off |
| sign-off verdict | SIGNOFF PASS | **PASS** (26 checks) | **FAIL** (top-route-e): slack, electrical (6 slew pins), clocks (port skew) fail; structure, equiv, crossings and IR drop pass, and their pending rows are removed; rtl fails (774 registers, synthesis of 03b2a36); DRC passes; levels (tile sign-off older than the `smu_map_in` change) and record (figures not renewed) fail, with pending rows; size and goals open |
| cells | tile estimate 22,000; top 20,000 own; sign-off allows 1.5 x 44,000 and 1.5 x 40,000 | 19,713 synthesized, 20,803 routed | **134,740** counted by sign-off (buffers and ties aside, top-route-e; open) |
| SLVT share (`make targets`) | at most 25% of cells | 9.66% routed | 19.27% (top-route-e, routed without ECO); 14.33% over the whole design with eight tiles |
| tile utilization | 58% | 57.83% placed, 60.49% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.844 um (`make targets`, top-route-e) |
| skew through the hierarchy (`make flat-timing`) | 100 ps | . | **196.7 ps at SS, 104.3 ps at FF** (top-route-e; top registers 434.5 to 573.0 ps, tile registers 517.3 to 631.2 ps at SS) |
| crossbar table (`make flat-timing`) | all met at SS and FF | . | met (top-route-e): worst setup u_tile3 +2.1 ps at SS, worst hold u_tile6 +19.3 ps at FF (`runs/crossbar_ss_ff.rst`) |
| static IR drop | 1% tile, 2% top | passes (sign-off, fed at its M5 pins) | passes: 0.99% (6.95 mV) on VDD, 0.90% (6.29 mV) on VSS (sign-off, top-route-e, fed at its M9 pins; 15.7% and 3.0% on top-route-c) |
| power | | 8.76 mW for one tile on the workload (sign-off) | 195.22 mW for the whole top with its eight tiles and 6 mW a bank (sign-off, top-route-e) |
| DRC, LVS | no class beyond a stock block's | pass (sign-off; DRC on 36 of 49 windows) | LVS passes (sign-off, top-route-e: metal traced to pins; tiles not checked inside); DRC passes (sign-off, top-route-e: 0 judged markers on 305 of 1,521 windows; top-route-c had 585 of M6.W.2); router violations 0 |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5 (sign-off) | M7 signals, M9 supplies (sign-off grid passes) |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | **25** (mean 24.20; open) |
| bench runs | 10 runs, BENCH PASS | all pass, also on the synthesized and routed netlists (gatesim 20 of 20) | all pass, also gatesim 20 of 20 on the routed top (sign-off) |
| coverage, 90% of lines and branches | from RTL freeze, in CI | pass (sign-off and CI) | pass (sign-off and CI) |
| mutants, 85% of 30 and 70% of 20 control | | pass (sign-off) | pass (sign-off) |
| scan shift simulation (`make scan-sim-tile`, `scan-sim-top`) | every chain | SCAN PASS, chains of 942 and 941 flops, routed netlist | SCAN PASS on top-route-e's routed netlist with the routed tile: 16 chains of 1,875 to 1,877 flops and one of 1,496 (pclk) |
| four-state reset check (`make xcheck`) | no control output unknown after reset | XCHECK PASS on the RTL of both levels | |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the whole RTL, the top testbench with ten runs, the constraints of both levels and modes, the flow of both levels from synthesis to GDS (floorplan, grid, scan, placement, clock tree, routing, ECO, fill, GDS, hand-off views), and the tile's sign-off.

RTL freeze is declared at 61c0256 (see the specification's Floorplan and RTL freeze sections): the tile's outline is 69.66 um square with its pins on the west edge. The top's die, declared then as the 360.72 um square L, is the 388.8 um square L with its northeast quarter excluded from 298a62a on, after the global-route report of top-route-b; the RTL did not change. Later RTL changes need a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending` where `signoff` measures it:

- top-route-e (the RTL of 03b2a36, synthesis with `--no-implicit-memories`, the tree stage of a66f113, the function-mode scan budget of 17551c6 from detailed routing on) was placed with +3.6 ps setup, routed globally with no overflow and detailed-routed with no router violation. Its ECO stage read -6.8 ps setup and -27.0 ps hold on the extracted route and repaired them to +0.9 ps and +5.0 ps (37 slew buffers, 1,436 hold buffers), but its detailed route stopped twice with DRT-1231 on `u_bank1/sram_wdata[37]`, an untouched register beside new cells; the second run (with the nets of abutting cells in the row rerouted, 9d4bdb6) was stopped before its retry for want of time. The stage now also releases the rows above and below (cb46b05, not yet run). Sign-off read the detailed route without the repair: for that run only, the routed database was copied to `eco.odb` by hand and the finish and GDS stages made from it (`runs/top.rst`). Its slack, electrical and port-skew misses are those the ECO repair addresses or has not reached.
- The map-stream setup miss of top-route-c (`map_tvalid` through the entry enables of `u_map_in`) is removed in the RTL (03b2a36): the port beat is written to the first free entry every cycle and only the fill count depends on `map_tvalid`. Bench, coverage and mutants pass with it.
- Skew through the hierarchy is 196.7 ps at SS and 104.3 ps at FF in flat timing of top-route-e (239.0 and 156.7 ps on top-route-c), against 100 ps. Its tree left thirteen leaves near (250, 110) um on a branch that runs away and back, up to 60 ps after the balance target. The tree stage now moves such leaves up their own tree before balancing (5cce22a); on top-route-f's placement the groups then span 506.6 to 535.4 ps at SS. Not yet routed.
- Crossbar: every entry meets at SS and FF on top-route-e (worst setup u_tile3 +2.1 ps, worst hold u_tile6 +19.3 ps); on top-route-c u_tile5 missed by 73.6 ps behind unrepaired slew. Flat timing of the whole design shows hold down to -41.4 ps at FF (`u_xbar/op_walk[6]` into `u_tile6`) and setup -26.5 ps at SS on `map_tuser[10]`, whose budget counts from a mean arrival that there includes the tiles' registers; neither is repaired. The table's largest net is by capacitance and counts the capture clock net.
- Equivalence of the tiles' scan inputs, structure, crossings and static IR drop, which failed on top-route-c, pass on top-route-e (each chain enters its tile from its port; the grid stops 1 um from a tile and has M8 straps at a 5.4 um pitch). Their pending rows are removed.
- DRC: top-route-c had 585 markers of M6.W.2 under 1.6 um M8 straps; the straps are now 0.544 um. The sign-off DRC of top-route-e passes on its 305 windows, with no M6.W.2 marker.
- Clocks: the clock-pin slew miss of top-route-c passes now that each SRAM takes a leaf of its own. Port skew misses on top-route-e: 6 of 1,588 port registers, worst `u_cfg_sync/active[331]` at 437.1 ps against the mean of 502.4 ps at SS (65.3 ps against 46.9 ps), configuration registers behind a clock gate.
- Sign-off's RTL comparison of the top failed on top-route-c because synthesis turned arrays into memories and merged neighbouring entries into wider words. Reading the RTL without memories (03b2a36, the netlist of top-route-e) still fails 774 registers, on the synthesized netlist and at the sign-off of top-route-e, because synthesis then names an array as one vector. The synthesis now maps each array to registers right after reading (b21613a), and `signoff run --only rtl` on that synthesized netlist passes (7 of 7; 110 of 52,695 points rest on random cycles). No routed top has that netlist yet; top-route-f, built from it, has reached global route (setup +1.9 ps, hold -9.9 ps, no overflow).
- The function-mode budget of `scan_in[15:0]` is 150 ps (17551c6): each chain enters its tile straight from its port, and the tile takes `scan_in` 469 ps after its clock. With 469 ps at the port, `u_tile3/scan_in[0]` missed setup by 35.5 ps after the tree of top-route-e. Hold from those ports into the tiles misses by up to 29.4 ps at SS on the unrepaired route.
- The top's own logic is 134,740 cells by sign-off's count (top-route-e; 142,134 placed), over the specification's 20,000 and over the 60,000 that sign-off's size check allows. No reduction has been tried.
- The workload measures 25 cycles per keypoint (mean 24.20). The steady state is 24, and the fill of the first four map rows adds 56 cycles.
- Mutant survivors with no test yet: in the tile a clock-gate clock inversion, the reset of the reverse weight sum and the operand temperature condition; at the top the reverse softmax reset in tile 3, a temperature bit of tile 6's weight product, the reverse-row availability of a late keypoint (`r_ravail[2]`), a valid bit of the reverse line stage (`d2_valid`) and an index compare of the reverse base (`lr_idx`). The bars pass with them.
- SRAM timing rests on the kit's typical-only `fakeram_256x128` view with a 10% derate, so figures on bank paths are estimates.
- The scan shift simulation keeps only the cells on the scan, enable and clock paths, and its cell models carry no timing, so shift timing and hold are left to sign-off's shift mode.
- The four-state check covers one reset sequence (both resets at their minimum length) on a flattened netlist of the RTL.

## Tools

The project needs these installed tools, all on the chip machine image: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest (`.ci/run` installs pytest). The ASAP7 kit is used where it lies in `$FLOW_HOME/platforms/asap7`; none of its files are in the repository.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the tile's placement with the floorplan and scan target check and its planted fault, and `signoff run --early` on the tile's placed database and on the top's netlist, which is synthesized against timing views of the placed tile.

| command | result |
|---|---|
| `make tile-final tile-gds tile-views` | the tile from RTL to GDS under `build/flow/tile`, its report, and its hand-off LEF and Liberty at SS, FF and TT |
| `make top-report`, `make top-final top-gds` | the top placed and reported, then routed to GDS under `build/flow/top` |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the tile and then the top, and the project's own checks; hours |
| `make scan-sim-tile`, `scan-sim-top` | scan shift simulation through every chain of the routed netlists |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make targets` | SLVT share per level and in all, tile utilization, tile channels |
| `make flat-timing` | flat timing of both levels with the crossbar table and the skew through the hierarchy, from sign-off's netlists and parasitics |
| `make cases`, `make model-test` | the reference model's cases and its own tests |

`bash .ci/run` passed from a fresh clone with an empty HOME at 9d4bdb6 in 20 minutes on this machine.

Each of the own checks has a `-fault` target that plants a fault and expects the check to fail. `build/` is where every stage writes; each stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, four-state and scan benches, the overwriting SRAM model, the clock-gate cell model |
| `model/` | bit-exact reference model |
| `tests/` | case generator, generated cases, model tests, fault inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, Tcl stages and checks |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, microarchitecture, verification plan, design review, worked example |
| `runs/` | run table, run records and layout pictures |
