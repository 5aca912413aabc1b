# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top routed](runs/smu_top_route.png)

Both levels pass sign-off from one build of the committed flow: the tile `smu_tile` (`SIGNOFF PASS`, 29 checks at 476578e) and the top `smu_top` as top-route-h (`SIGNOFF PASS`, 30 checks at 44b8f9c). Flat timing of both levels together (`make flat-timing`) puts the clock through the hierarchy at 49.5 ps at SS and 56.9 ps at FF, within 100 ps, and every crossbar entry meets setup and hold at SS and FF (worst +4.9 ps of setup into `u_tile1` at SS). The release run from a clean checkout of edc2f10 is under way and has not ended (see Status).

## Targets and results

Tile figures are from `signoff run` at 476578e, top figures from `signoff run --record` on top-route-h at 44b8f9c (`runs/signoff.csv`), unless a row names another run. top-route-h is one build of the flow: every stage's inputs are, in content, those of 44b8f9c (stage wall times in `runs/top.rst`).

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | +6.3 ps at SS, +131.3 ps at TT, +175.4 ps at FF in function mode; +562.4 ps at SS in shift mode (sign-off) |
| hold | 0 ps at every corner | +2.1 ps at FF (sign-off) | +4.3 ps at SS, +6.0 ps at TT, +4.1 ps at FF in both modes (sign-off) |
| sign-off verdict | SIGNOFF PASS | **PASS** (29 checks, 476578e) | **PASS** (30 checks, 44b8f9c) |
| cells | tile estimate 22,000; top 140,000 own (corrected plan); sign-off allows 1.5 x 44,000 and 280,000 | 19,713 synthesized, 20,803 routed | 141,366 synthesized, 133,909 by sign-off's count, 163,168 placed with 14,195 hold buffers (`make cell-count`, `make hold-classes`); per unit in the specification's Sizes |
| die area (goal) | tile 4,853 um2, top 151,166 um2 (frozen outlines) | 4,852.5 um2 (sign-off) | 151,165 um2 (sign-off) |
| SLVT share (`make targets`) | at most 25% of cells | 9.66% | 16.76%; 13.18% over the whole design with eight tiles |
| tile utilization | 58% | 57.83% placed, 60.49% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.844 um (`make targets`) |
| skew through the hierarchy (`make flat-timing`) | 100 ps at SS and FF | . | 49.5 ps at SS, 56.9 ps at FF (top registers 501.5 to 551.0 ps, tile registers 510.1 to 550.3 ps at SS) |
| crossbar table (`make flat-timing`) | all met at SS and FF | . | met: worst setup +4.9 ps into `u_tile1` at SS (from `u_bank3`), worst hold +51.7 ps into `u_tile6` at FF; longest routed crossbar net 192.8 to 288.7 um per tile (`place10965/Y` into `u_tile5`, 54.8 fF) (`runs/crossbar_ss_ff.rst`) |
| static IR drop | 1% tile, 2% top | passes (sign-off, fed at its M5 pins) | 1.10% (7.67 mV) on VDD, 1.16% (8.14 mV) on VSS (sign-off, fed at its M9 pins) |
| power on the workload | | 8.72 mW for one tile (sign-off) | 201.1 mW for the whole top with its eight tiles, 142.2 mW of it in macros (sign-off) |
| DRC, LVS | no class beyond a stock block's | pass (sign-off; DRC on 36 of 49 windows) | pass (sign-off: DRC 0 judged markers on 305 of 1,521 windows, 16 stock-block rules not judged; LVS traces metal to pins, tiles not checked inside); router violations 0 |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5 (sign-off) | M7 signals, M9 supplies (sign-off) |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | 24 (mean 23.99) on the workload with both streams kept ahead of the core (sign-off) |
| frame deadline, `FIGURE frame_latency_us` | 1,500 us from the last map row | . | 4.83 us on one frame of 8,192 keypoints (sign-off) |
| bench runs | 11 runs, BENCH PASS | all pass, also on the synthesized and routed netlists (gatesim 20 of 20) | all pass, also gatesim 22 of 22 on the synthesized and routed top |
| coverage, 90% of lines and branches | from RTL freeze, in CI | pass (sign-off and CI) | 99.9% of lines, 99.1% of branches (sign-off) |
| mutants, 85% of 30 and 70% of 20 control | | 29 of 30, 19 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| scan shift simulation (`make scan-sim-tile`, `scan-sim-top`) | every chain | SCAN PASS, chains of 942 and 941 flops, routed netlist | SCAN PASS on top-route-h's routed netlist with the routed tile: 16 chains of 1,875 to 1,877 flops and one of 1,496 (pclk) |
| four-state reset check (`make xcheck`) | no control output unknown after reset | XCHECK PASS on the RTL of both levels | |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table with each finding's status (`doc/design_review.rst`), the bit-exact reference model and its cases, the whole RTL, the top testbench with eleven runs, the constraints of both levels and modes, the flow of both levels from synthesis to GDS, the tile's sign-off and the top's sign-off, the integration notes (`doc/integration.rst`).

RTL freeze is declared at 61c0256 (see the specification's Floorplan and RTL freeze sections). The top's die is the 388.8 um square L with its northeast quarter excluded. The RTL has not changed since; later RTL changes need a reason from a report, a review or a failing test.

top-route-h was built stage by stage: synthesis to placement at af82d4d, the tree stage on at 88a171b, the ECO stage at c7cc97e's script, and the patch and swap stages added at dfc8ae2 to 44b8f9c. Each stage ran when the content of its inputs changed, and every stage's inputs are those of 44b8f9c. The tile was built from an empty folder at ddcbcc7 and its stages are unchanged in content since. The ECO stage balanced the clock groups on the extracted route and repaired through the tiles' views, routed the whole top again (69 minutes, no violation), and left hold at -8.8 ps at FF on four endpoints and one slew at 320.3 ps. The patch stage repaired those on the routed database with 37 buffers and one resized cell, in two passes that routed only their nets. The swap stage put one driver and five cells of paths within 3 ps of setup on SLVT in place (`runs/top.rst`).

Open:

- Release 1.0 is being built: a fresh clone of edc2f10 with an empty build folder runs `make -j2 signoff SIGNOFF_FLAGS=--release` (each level's sign-off as its release run), the first top on the views with early arcs and input slew limits. The tile repeated top-route-h's tile byte for byte and passed its release sign-off (`SIGNOFF PASS`, 28 checks; `lock` not applicable in the clone's folder). The top had reached its patch stage at this writing: global route with no overflow, setup +18.9 ps and hold -1.6 ps, detailed route 0 violations in 70 minutes; the ECO stage's whole route (0 violations) read setup +8.0 ps and hold -43.4 ps on 216 endpoints in the merge and crossbar, which the patch stage's first pass repaired with 401 hold buffers to setup +7.5 ps, hold -0.2 ps and no slew, load or fanout miss on the route (no tile input over 320 ps, worst 294.8 ps, against 184 up to 560.9 ps on top-route-h); its second pass was routing 13 nets at this writing (`runs/top.rst`). Its stages and both sign-off runs take about eight hours on this machine, longer than one working session, and the build resumes by stage. Until it ends, the top's figures above are top-route-h's.
- Hold margins are small: flat timing reads the design's worst hold at +2.7 ps at FF inside `u_tile6` (a scan path), the tile alone +2.1 ps, and sign-off of the top +4.1 ps.
- top-route-h drives 184 tile inputs at more than 320 ps of slew, up to 560.9 ps, on the crossbar's long nets (its patch stage's count), because its tiles' views carried no slew limit, so neither the flow's repair nor sign-off, which times the tiles through their views, saw it. From 81a24c2 on, every input pin of the views carries `max_transition` at the last slew of its tables (320 ps; 80 ps on `clk`). No top has been built on these views yet: the release run is the first.
- `make view-compare` fails on top-route-h (51 misses): hold on the tiles' outputs reads up to 28.9 ps kinder through the views than flat, because a clock-to-output arc had one table, filled from the late path. The views have had early clock-to-output arcs beside the late ones since 81a24c2, which read at most 0.3 ps harsher than flat on the tile alone (`make view-arcs`, `runs/view_arcs.rst`); the comparison at the top waits for a top built on them. Flat timing, which reads the tiles' netlists, is the check that hold at the top rests on.
- The crossbar path into the tiles carries three to five of the tile's own hold buffers at each operand input (about 120 ps at SS on `u_tile1/op_data[27]`), which its 0 ps minimum input delay asks for. Flat timing of top-route-h at FF reads the worst crossbar hold path (`u_bank4/rdata[80]` into `u_tile6`) with the bank's clock 71 ps ahead of the tile register's after pessimism removal: without those buffers (about 40 ps at FF) it would keep about 12 ps. A minimum input delay budget above about 10 ps would therefore move the buffers to the top, not remove them, so the budget stays at 0 ps.
- Hold buffers: 14,195 in the routed top, 6,535 of them on scan paths and 1,118 on stream inputs (`make hold-classes`). The ECO stage's hold repair after its clock balance added 3,618, mostly on scan inputs.
- The workload's stream offer keeps both streams ahead of the core; the frame run's map is sent as fast as the core takes it, not at the camera's pace.
- Mutants: the tile's two survivors are equivalent for every input that the walker can send (specification, Pipeline). Temperature bits 4 to 7 are set by no case.
- SRAM timing rests on the kit's typical-only `fakeram_256x128` view with a 10% derate, so figures on bank paths are estimates, and the macro has no layout.
- The scan shift simulation keeps only the cells on the scan, enable and clock paths, and its cell models carry no timing, so shift timing is left to sign-off's shift mode.
- The four-state check covers one reset sequence (both resets at their minimum length) on a flattened netlist of the RTL.
- top-route-f, the earlier top signed off OPEN, is kept in `runs/top.rst` for its causes.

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

`bash .ci/run` passed from a fresh clone with an empty HOME at 7e4a714 (rc 0, 1,274 s on this machine), beside the release build's ECO stage. `make handoff` on top-route-h wrote 18 files with both verdicts PASS (`views/MANIFEST`, written before the views gained early arcs and slew limits; the release build writes it again).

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
