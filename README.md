# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top routed](runs/smu_top_route.png)

The design is **not signed off**. The tile `smu_tile` passes sign-off (`SIGNOFF PASS smu_tile`, 28 checks at ed2eb39, on the locked limits with the frozen outline as a goal and on the tile's new timing views). The top `smu_top` was last routed to GDS and signed off as top-route-f, an assembly of stages from four commits, which ended `SIGNOFF OPEN` (24 passed, none failed). Since then the tile's views, the tree stage, the global-route margins and the ECO stage have changed, and top-route-h, a build from an empty top folder (placement at af82d4d, tree on at 88a171b), has reached its ECO stage (see Status). It has not been signed off, so the top's sign-off figures below are still those of top-route-f; rows marked top-route-h come from its own reports and flat timing.

## Targets and results

Tile figures are from `signoff run` at ed2eb39 (`runs/signoff.csv`) unless a row says otherwise; the tile's layout from a build of an empty folder at ddcbcc7 is byte for byte that of 4e07bac. Top figures marked top-route-f are from `signoff run signoff/smu_top.toml --record` on top-route-f, whose layout the flow of b873dd9 finished (see Status and `runs/top.rst`). Figures marked top-route-e are from the sign-off of that run's route without its ECO repair, and others from the flow's own reports of the named run.

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | **-6.7 ps** on one endpoint, `u_bank3/rdata[84]` to `u_tile3/op_data[84]` (sign-off, top-route-f); +109.5 ps at TT, +157.3 ps at FF; the ECO repair session had read -40.0 ps on that crossbar path and sized it to +13.8 ps before the whole top was routed again |
| hold at FF | 0 ps | +2.1 ps routed (sign-off) | **-2.1 ps** at FF, -3.9 ps at SS, -2.0 ps at TT, each on one scan path (`u_bank4/sram_wdata[79]` to `u_bank5/sram_wdata[82]` SI; sign-off, top-route-f); 8,577 hold buffers after the tree, 3,137 at global route, 911 in the ECO stage |
| sign-off verdict | SIGNOFF PASS | **PASS** (28 checks, ed2eb39) | **OPEN** (top-route-f, on the limits of that day): 24 checks pass, none fails; open: slack, electrical, clocks, size, goals. The size and goal rows have passed since (280,000-cell limit; keypoint_cycles 24). The RTL comparison (7 of 7), levels, structure, equivalence, crossings, DRC, LVS, IR drop and power pass |
| cells | tile estimate 22,000; top 140,000 own (corrected plan, 20,000 before); sign-off allows 1.5 x 44,000 and 280,000 | 19,713 synthesized, 20,803 routed | 141,366 synthesized, size check passes (`signoff run --only size` on that synthesis); 133,909 by sign-off's count, 158,466 placed (top-route-f); per unit in the specification's Sizes |
| die area (goal) | tile 4,853 um2, top 151,166 um2 (frozen outlines) | 4,852.5 um2 (sign-off) | 151,165 um2 bounding box of the 388.8 um L (floorplan); not yet read by sign-off on the new limits |
| SLVT share (`make targets`) | at most 25% of cells | 9.66% routed | 19.27% (top-route-e, routed without ECO); 14.33% over the whole design with eight tiles |
| tile utilization | 58% | 57.83% placed, 60.49% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.844 um (`make targets`, top-route-f) |
| skew through the hierarchy (`make flat-timing`) | 100 ps | . | 77.8 ps at SS, 79.9 ps at FF on top-route-h's detailed route before its ECO stage (flat timing on the route's own extraction); **120.2 ps at SS, 108.8 ps at FF** at top-route-f's sign-off (top-route-f; top registers 426.1 to 540.6 ps, tile registers 475.1 to 546.3 ps at SS; 196.7 and 104.3 ps on top-route-e) |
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

- top-route-h is the top built from an empty top folder, synthesis to placement at af82d4d and the tree stage on at 88a171b (the later commits change only the ECO stage and records), with the tile of the same flow (a build of an empty folder at ddcbcc7, whose tile stages af82d4d leaves unchanged in content). Its tree put the groups at 551.2 to 576.8 ps at SS on estimates and the tiles at 551.3 to 570.0 ps, with 2,825 delay buffers and 9,375 hold buffers; global routing ended with no overflow, setup +17.7 ps and hold -6.6 ps (1,354 hold buffers). Detailed routing ended with no violation (82 minutes). Flat timing of that route, before the ECO stage, puts the clock through the hierarchy at 77.8 ps at SS and 79.9 ps at FF, within the 100 ps target, but the crossbar misses setup into four tiles (worst -49.2 ps into `u_tile1` from `u_bank6`; -68.9 ps on a crossbar select register into `u_tile3`), where global routing had read +17.7 ps; the cause of that move is not yet read. Hold buffers after detailed route: 10,544 (11,755 on top-route-f at the same point), none on the crossbar. The ECO stage's first repair read setup -65.1 ps and hold -56.9 ps through the tiles' views and changed 4,992 cells; its whole route was running when this was written. A build folder that survives lets `make` go on from the detailed route, and the tile's ECO stage, whose script changed after the tile was built, runs again there first (`runs/top.rst`).
- The tile's timing views (ddcbcc7) are timed on parasitics read back from SPEF, with no port drivers, and their checks are measured with the tile's derates over clock-pin slews of 5 to 80 ps and input slews of 5 to 320 ps. `make view-compare` on top-route-f still fails (52 pins): the operand, temperature and reset inputs read at most 2.3 ps kinder than flat timing on setup and never kinder on hold, but hold on the outputs (`res_*`, `scan_out`) reads up to 28.9 ps kinder and `scan_in` setup up to 28.7 ps kinder, because a clock-to-output arc has one table, which `write_timing_model` fills from the late path (`runs/views.rst`). On the old views `u_tile3/op_data[84]` read -6.7 ps where flat timing reads -23.0 ps; the new views read -21.8 ps. Every output now also has an early clock-to-output arc, measured from the tile's shortest paths. Timed alone against its own flat timing, the tile's early arrivals read at most 0.3 ps harsher and never kinder at SS, FF and TT (they read up to 27.5 ps kinder before), and the late arcs are unchanged (`make view-arcs`, `runs/view_arcs.rst`). The top's comparison has not been run on these views, and the `scan_in[1]` setup figure was not traced to the view, which times that pin as the tile does alone; the top's flat session that would settle it was not run.
- The tree stage (3312755) splits leaves over 55 ps of slew, moves late leaves only to drivers with fewer than ten loads and 40 fF, and takes delay buffers off late tiles. The placement estimates that it balances on put the registers 18 to 47 ps late and the tiles' clock pins 26 to 50 ps late against the route (top-route-f), so the ECO stage's first round sizes slow clock drivers and balances the groups again on the extracted route. On top-route-g the tree came within 17 ps at an insertion delay near 590 ps, with 2,629 delay buffers (`runs/top.rst`).
- The ECO stage (948061b, 0569cdb) repairs and routes in rounds until the extracted route meets, two rounds at the top, each a whole route from the guides: an incremental route of 697 repaired tile cells stopped on DRT-1231. It has run on the tile (nothing to repair) and its repair session on top-route-f's route, not yet a whole round at the top.
- top-route-g was stopped in global route: its hold repair at a 12 ps margin had not ended after 85 minutes. The margin is back at 4 ps (af82d4d).
- top-route-f, the last signed-off top (synthesis of b21613a, tree stage of 5cce22a, ECO of 68ae8ad, legalize stage of b873dd9, assembled with `make -o`): setup -6.7 ps at SS on `u_bank3/rdata[84]` to `u_tile3/op_data[84]`, hold -3.9 ps at SS (-2.1 ps at FF) on one scan path between banks 4 and 5, 325.7 ps of slew against 320 at two leaf inputs on `clknet_6_33__leaf_clk_regs` (13 loads, 71.1 fF), 46.73 fF against 46.08 on `u_xbar/_18547_/Y`, and 72.0 ps of clock-pin slew at TT against 60 on three `u_cfg_sync` registers. The ECO stage's repair session finds and sizes these drivers (`clkbuf_6_33__f_clk_regs` at 328.5 ps, the `u_cfg_sync/pending_clk` leaf at 77.4 ps) on top-route-f's route.
- Flat timing of top-route-f (`make flat-timing`): clock spread 120.2 ps at SS and 108.8 ps at FF against 100 ps; the tile registers 475.1 to 546.3 ps against top registers 426.1 to 540.6 ps. Crossbar setup -23.0 ps at SS into `u_tile3`; hold -14.7 ps at FF on `u_xbar/op_query[4]` into `u_tile4`. The longest routed crossbar net is 181.8 to 290.4 um per tile (`place10554/Y` into `u_tile5`, 55.6 fF; `runs/crossbar_ss_ff.rst`).
- Hold buffers of top-route-f by class (`make hold-classes`): 12,666 in all, 1,492 on stream inputs, 1,261 ending on SRAM pins and about 2,373 more one to three gates ahead of them, 4,247 on scan paths, none on the crossbar (`runs/top.rst`).
- The workload's stream offer keeps both streams ahead of the core, and the `frame` run of 8,192 keypoints passes on the RTL with 4.83 us from the last map beat to the last match (`runs/bench.rst`). Neither has been run on the netlists, so the gatesim figures above stand for the earlier runs. The frame run's map is sent as fast as the core takes it, not at the camera's pace.
- Mutants: the tile catches 29 of 30 and 19 of 20 control mutants, the top 30 of 30 and 20 of 20. The tile's two survivors are equivalent for every input that the walker can send (specification, Pipeline). Temperature bits 4 to 7 are set by no case.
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
| `make view-arcs` | earliest and latest arrival at every tile output with the tile flat and through its view alone, at SS, FF and TT |
| `make cases`, `make model-test` | the reference model's cases and its own tests |

`bash .ci/run` passed from a fresh clone with an empty HOME at cfc9ab2 in 24 minutes on this machine (rc 0, 1,454 s), with the top's tree stage running beside it; later commits change the tree and ECO stages, which CI does not run, the pending list and records.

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
