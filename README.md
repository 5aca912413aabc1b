# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top routed](runs/smu_top_route.png)

The design is **not signed off**. The tile `smu_tile` passes sign-off (`SIGNOFF PASS smu_tile`, 26 checks; run again on e515b60, figures unchanged from 4e07bac). The top `smu_top` was routed to GDS as top-route-f (synthesis of b21613a, tree stage of 5cce22a, ECO of 68ae8ad, legalize stage of b873dd9) and `signoff run` on it ends `SIGNOFF OPEN` with 24 checks passed and none failed: open are setup (-6.7 ps, one endpoint) and hold (-3.9 ps, one endpoint), two slew pins and one load pin, clock-pin slew on three registers, the cell count and the throughput goal, which the bench has met since (see Status).

## Targets and results

Tile figures are from `signoff run` at 4e07bac (`runs/signoff.csv`; run again on e515b60 with the same figures) unless a row says otherwise. Top figures marked top-route-f are from `signoff run signoff/smu_top.toml --record` on top-route-f, whose layout the flow of b873dd9 finished (see Status and `runs/top.rst`). Figures marked top-route-e are from the sign-off of that run's route without its ECO repair, and others from the flow's own reports of the named run.

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | **-6.7 ps** on one endpoint, `u_bank3/rdata[84]` to `u_tile3/op_data[84]` (sign-off, top-route-f); +109.5 ps at TT, +157.3 ps at FF; the ECO repair session had read -40.0 ps on that crossbar path and sized it to +13.8 ps before the whole top was routed again |
| hold at FF | 0 ps | +2.1 ps routed (sign-off) | **-2.1 ps** at FF, -3.9 ps at SS, -2.0 ps at TT, each on one scan path (`u_bank4/sram_wdata[79]` to `u_bank5/sram_wdata[82]` SI; sign-off, top-route-f); 8,577 hold buffers after the tree, 3,137 at global route, 911 in the ECO stage |
| sign-off verdict | SIGNOFF PASS | **PASS** (26 checks) | **OPEN** (top-route-f): 24 checks pass, none fails; open: slack, electrical, clocks, size, goals. The RTL comparison (7 of 7), levels, structure, equivalence, crossings, DRC, LVS, IR drop and power pass |
| cells | tile estimate 22,000; top 20,000 own; sign-off allows 1.5 x 44,000 and 1.5 x 40,000 | 19,713 synthesized, 20,803 routed | **133,909** counted by sign-off (buffers and ties aside; 141,366 synthesized, 158,466 placed; top-route-f; open) |
| SLVT share (`make targets`) | at most 25% of cells | 9.66% routed | 19.27% (top-route-e, routed without ECO); 14.33% over the whole design with eight tiles |
| tile utilization | 58% | 57.83% placed, 60.49% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.844 um (`make targets`, top-route-f) |
| skew through the hierarchy (`make flat-timing`) | 100 ps | . | **120.2 ps at SS, 108.8 ps at FF** (top-route-f; top registers 426.1 to 540.6 ps, tile registers 475.1 to 546.3 ps at SS; 196.7 and 104.3 ps on top-route-e) |
| crossbar table (`make flat-timing`) | all met at SS and FF | . | **u_tile3 misses setup by 23.0 ps at SS** in flat timing (top-route-f; sign-off with the tile's view reads -6.7 ps on the same path); hold worst u_tile6 +32.7 ps at FF; others met; longest routed crossbar net 290.4 um (into u_tile5, 55.6 fF) (`runs/crossbar_ss_ff.rst`) |
| static IR drop | 1% tile, 2% top | passes (sign-off, fed at its M5 pins) | passes: 0.99% (6.95 mV) on VDD, 1.14% (7.96 mV) on VSS (sign-off, top-route-f, fed at its M9 pins) |
| power | | 8.76 mW for one tile on the workload (sign-off) | 194.99 mW for the whole top with its eight tiles, 142.5 mW of it in macros (sign-off, top-route-f) |
| DRC, LVS | no class beyond a stock block's | pass (sign-off; DRC on 36 of 49 windows) | pass (sign-off, top-route-f: DRC 0 judged markers on 305 of 1,521 windows, 121,710 markers in 16 stock-block rules not judged; LVS traces metal to pins, tiles not checked inside); router violations 0 |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5 (sign-off) | M7 signals, M9 supplies (sign-off grid passes) |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | 24 (mean 23.99) on the workload with both streams kept ahead of the core (`signoff run --only lock,design,bench`); 25 at top-route-f's sign-off, when the bench still held keypoints back |
| frame deadline, `FIGURE frame_latency_us` | 1,500 us from the last map row | . | 4.83 us on one frame of 8,192 keypoints, 24 cycles per keypoint (same run) |
| bench runs | 11 runs, BENCH PASS | all pass, also on the synthesized and routed netlists (gatesim 20 of 20) | all pass, also gatesim 20 of 20 on the routed top (sign-off, top-route-f) |
| coverage, 90% of lines and branches | from RTL freeze, in CI | pass (sign-off and CI) | pass (sign-off and CI) |
| mutants, 85% of 30 and 70% of 20 control | | pass (sign-off) | pass (sign-off) |
| scan shift simulation (`make scan-sim-tile`, `scan-sim-top`) | every chain | SCAN PASS, chains of 942 and 941 flops, routed netlist | SCAN PASS on top-route-f's routed netlist with the routed tile: 16 chains of 1,875 to 1,877 flops and one of 1,496 (pclk) |
| four-state reset check (`make xcheck`) | no control output unknown after reset | XCHECK PASS on the RTL of both levels | |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the whole RTL, the top testbench with eleven runs, the constraints of both levels and modes, the flow of both levels from synthesis to GDS (floorplan, grid, scan, placement, clock tree, routing, ECO, legal placement after the ECO, fill, GDS, hand-off views), and the tile's sign-off.

RTL freeze is declared at 61c0256 (see the specification's Floorplan and RTL freeze sections): the tile's outline is 69.66 um square with its pins on the west edge. The top's die, declared then as the 360.72 um square L, is the 388.8 um square L with its northeast quarter excluded from 298a62a on, after the global-route report of top-route-b; the RTL did not change. Later RTL changes need a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending` where `signoff` measures it:

- top-route-f (synthesis of b21613a, which maps each array to registers right after reading; tree stage of 5cce22a, which moves late leaves up their own tree before balancing; scan budget of 17551c6) was placed with +3.8 ps setup, routed globally with no overflow (+1.85 ps setup, -9.9 ps hold) and detailed-routed in 75 minutes with no router violation. Its ECO stage read -40.0 ps setup (two crossbar endpoints into `u_tile3`) and -13.8 ps hold (855 endpoints) on the extracted route, repaired them to +13.8 ps and +5.0 ps (17 buffers and one resize for 25 slew and 7 load misses, four resizes for setup, 911 hold buffers) and routed the whole top again from its guides (80 minutes, no violation), since a route on top of the old wires had stopped on DRT-1231 at top-route-e and in a probe on the tile (68ae8ad). Two resized cells then overlapped their neighbours, because the repair session had locked them; the legalize stage (b873dd9) moved four cells by 0.4 um in all and routed their 12 nets again (44 minutes, no violation), and the repair session now leaves resized cells free. Sign-off: SIGNOFF OPEN, 24 passed, none failed (`runs/top.rst`).
- How top-route-f was built: in a second build folder, the flow of 5cce22a through global route, the ECO stage of 68ae8ad, and the legalize, finish and GDS stages of b873dd9, each started with `make -o` on the stage before so that earlier stages were not rerun. A rebuild from the committed flow would repeat the ECO stage with resized cells free in legalization, so its route and the figures above would differ; none has been run. The ECO stage's full reroute costs as much as the detailed route (80 minutes at the top).
- Slack misses of top-route-f: setup -6.7 ps at SS on `u_bank3/rdata[84]` to `u_tile3/op_data[84]`, one of the two crossbar paths that the ECO repair had sized, and hold -3.9 ps at SS (-2.1 ps at FF) on one scan path between banks 4 and 5. The full reroute after the repair moved them; no ECO round has yet run on the routed, legalized database.
- Electrical misses of top-route-f: 325.7 ps against 320 at SS at the inputs of two leaf clock buffers on the net `clknet_6_33__leaf_clk_regs`, which carries 13 loads (eight leaf buffers, four balance buffers, a dummy load; 71.1 fF), and 46.73 fF against 46.08 on `u_xbar/_18547_/Y`. Clocks: clock-pin slew 72.0 ps at TT against 60 on three registers of `u_cfg_sync` behind the configuration's clock gate (leaf net `clknet_leaf_3_u_cfg_sync/pending_clk`). Port skew passes (24.4 ps at SS against 46.9; 65.3 ps on top-route-e).
- The RTL comparison passes on top-route-f (7 of 7): top-route-e's 774 misses came from synthesis naming an array as one vector.
- The map-stream setup miss of top-route-c (`map_tvalid` through the entry enables of `u_map_in`) is removed in the RTL (03b2a36): the port beat is written to the first free entry every cycle and only the fill count depends on `map_tvalid`. Bench, coverage and mutants pass with it.
- The function-mode budget of `scan_in[15:0]` is 150 ps (17551c6): each chain enters its tile straight from its port, and the tile takes `scan_in` 469 ps after its clock. No scan-input path is among top-route-f's misses.
- Flat timing of top-route-f (`make flat-timing`, both levels' sign-off netlists and parasitics): clock spread 120.2 ps at SS and 108.8 ps at FF against 100 ps (196.7 and 104.3 ps on top-route-e); whole-design setup -23.0 ps at SS on `u_bank3/rdata[84]` into `u_tile3`, the path that sign-off reads at -6.7 ps through the tile's view; hold -14.7 ps at FF on `u_xbar/op_query[4]` into `u_tile4` and -3.9 ps at SS. The longest routed net on the crossbar paths is 181.8 to 290.4 um per tile (routed top database with the tile's parts added), the longest being `place10554/Y` into `u_tile5` at 55.6 fF. Clock nets are not counted. Not repaired.
- The top's own logic is 133,909 cells by sign-off's count (top-route-f; 141,366 synthesized), over the specification's 20,000 and over the 60,000 that sign-off's size check allows. No reduction has been tried.
- The workload's new stream offer and the `frame` run pass on the RTL, and coverage and mutants pass with them (`runs/bench.rst`). They have not been run on the netlists, so the gatesim figures above still stand for the ten earlier runs.
- Mutants (`signoff run --only lock,design,bench,mutants` at d49fe80, and the same with coverage after the `frame` run and the workload's new offer joined the runs): the tile catches 29 of 30 and 19 of 20 control mutants, the top 30 of 30 and 20 of 20. The tile's two survivors, the inverted clock at the clock gate of one query register and the inverted enable of the operand temperature register, are equivalent for every input that the walker can send (specification, Pipeline).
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
| `make flat-timing` | flat timing of both levels with the crossbar table and the skew through the hierarchy, from sign-off's netlists and parasitics and the routed databases |
| `make view-compare` | slack through every tile pin with the tiles flat and through their views, at SS and FF, against the views' tolerance |
| `make cases`, `make model-test` | the reference model's cases and its own tests |

`bash .ci/run` passed from a fresh clone with an empty HOME at b94bf89 in 20 minutes on this machine (rc 0, 1,186 s); later commits change only records.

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
