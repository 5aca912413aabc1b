# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top placed](runs/smu_top_place.png)

The design is **not signed off**. The tile `smu_tile` passes sign-off (`SIGNOFF PASS smu_tile` at 4e07bac). The top `smu_top` is placed and meets its placed timing and its timing after the clock tree, but its global routing did not converge, so it has no routed layout, GDS or sign-off run yet (see Status).

## Targets and results

Tile figures are from `signoff run` at 4e07bac (`runs/signoff.csv`) unless a row says otherwise. Top figures are from the flow's own placed report (`build/flow/top/place_report.txt`) of the run named in the row: SS (0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty, ideal clocks and estimated parasitics, not from `signoff`.

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | +4.6 ps placed, TNS 0 (top-place-g, 672f3fa); +0.14 ps after the clock tree and its repair (top-route-b) |
| hold at FF | 0 ps | +2.1 ps routed (sign-off) | -14.3 ps placed; repaired after the tree with 12,362 buffers |
| sign-off verdict | SIGNOFF PASS | **PASS** (26 checks) | not run on a routed top (open) |
| cells | tile estimate 22,000; top 20,000 own; sign-off allows 1.5 x 44,000 and 1.5 x 40,000 | 19,713 synthesized, 20,803 routed | **144,310 placed** (open) |
| SLVT share (`make targets`) | at most 25% of cells | 9.8% placed, 9.7% routed | 21.7% placed; 16.0% over the whole design with eight tiles, placed (top-place-e) |
| tile utilization | 58% | 57.8% placed, 61.0% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.800 um |
| static IR drop | 1% tile, 2% top | passes (sign-off, fed at its M5 pins) | not run |
| power | | 8.76 mW for one tile on the workload (sign-off) | not run |
| DRC, LVS | no class beyond a stock block's | pass (sign-off; DRC on 36 of 49 windows) | not run |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5 (sign-off) | M7 signals, M9 supplies in the flow |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | **25** (mean 24.20; open) |
| bench runs | 10 runs, BENCH PASS | all pass, also on the synthesized and routed netlists (gatesim 20 of 20) | all pass |
| coverage, 90% of lines and branches | from RTL freeze, in CI | pass (sign-off and CI) | pass (`--only coverage` at 4957fc8; in CI from then on) |
| mutants, 85% of 30 and 70% of 20 control | | pass (sign-off) | pass (CI) |
| scan shift simulation (`make scan-sim-tile`, `scan-sim-top`) | every chain | SCAN PASS, chains of 942 and 941 flops, routed netlist | SCAN PASS on the placed top (top-place-g) with the routed tile: 16 chains of 1,876 to 1,878 flops and one of 1,496 (pclk), 31,525 scan flops in all |
| four-state reset check (`make xcheck`) | no control output unknown after reset | XCHECK PASS on the RTL of both levels | |
| flat timing and crossbar table (`make flat-timing`) | all crossbar paths met at SS and FF, skew within 100 ps | not run on routed netlists | not run on routed netlists |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table (`doc/design_review.rst`), the bit-exact reference model and its cases, the whole RTL, the top testbench with ten runs, the constraints of both levels and modes, the flow of both levels from synthesis to GDS (floorplan, grid, scan, placement, clock tree, routing, ECO, fill, GDS, hand-off views), and the tile's sign-off.

RTL freeze is declared at 61c0256 (see the specification's Floorplan section): the tile's outline is 69.66 um square with its pins on the west edge, and the top's die is the 360.72 um square L with its northeast quarter excluded. Later RTL changes need a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending` where `signoff` measures it:

- The routed top. The first tree (top-route-a) hung the SRAM clocks 174 ps behind their leaf buffers and the stream pins were crowded off the die by an integer division in the floorplan; both are fixed (672f3fa). The rebuilt top (top-route-b) meets setup after its tree, but its global routing overflows by 3,336 edges (2,299 on M6), all in the southwest quadrant at the crossbar, the bank channels and the south edge (`runs/top.rst`). Its detailed routing, GDS, sign-off, flat timing, crossbar table, skew through the hierarchy, IR drop and power have not been run, and the top's scan shift simulation has run only on its placed netlist.
- Clock latency at the top spreads from about 230 ps at the clock gates to 507 ps at SS after the tree, so the skew through the hierarchy is likely over its 100 ps; it has not been measured flat.
- The top's own logic is 144,753 cells, over the specification's 20,000 and over the 60,000 that sign-off's size check allows. No reduction has been tried.
- The workload measures 25 cycles per keypoint (mean 24.20). The steady state is 24, and the fill of the first four map rows adds 56 cycles.
- Mutant survivors with no test yet: in the tile a clock-gate clock inversion, the reset of the reverse weight sum and the operand temperature condition; at the top the reverse softmax reset in tile 3, the reverse-row availability of a late keypoint (`r_ravail[2]`), a valid bit of the reverse line stage (`d2_valid`) and an index compare of the reverse base (`lr_idx`). The bars pass with them.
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

`bash .ci/run` passed from a fresh clone with an empty HOME at 515b5ad in 20 minutes on this machine.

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
