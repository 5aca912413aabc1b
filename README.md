# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top routed](runs/smu_top_route.png)

Release 1.2 is signed off: the release build of this tree (tile stages at 6cf14c0, top stages to 4437631; The release build below), one make from an empty folder in a fresh clone, passed the release sign-off of both levels, the tile `smu_tile` (`SIGNOFF PASS`, 29 checks) and the top `smu_top` (`SIGNOFF PASS`, 31 checks). Flat timing of both levels together (`make flat-timing`) puts the clock through the hierarchy at 46.8 ps at SS and 47.2 ps at FF, within 100 ps, and every crossbar entry meets setup and hold at SS and FF (worst +35.6 ps of setup into `u_tile3` at SS). `make handoff` passed on it. Release 1.2 mends two faults of release 1.0 (3ba167f): an APB access set up while the APB side is still in reset, or held through it, completed with read data 0 and no error; and two queued keypoints whose forward windows lie two or more rows apart, the later one lower, stopped both streams.

Release 1.2 (Release 1.2 below) also changes the shift-mode constraints of both levels, the flat-timing and hand-off checks, the tile's timing views and the flat reference of `make view-compare` and `make flat-timing`, and the top's flow after its ECO stage. Release 1.0 stays in Release 1.0 below with its own figures.

## Targets and results

Figures are from the release 1.2 build's sign-off runs (`signoff run --release` on both levels; The release build below) and its own checks. Their `record` checks compared them with `runs/signoff.csv` within its tolerance (top 18 of 18, tile 15 of 15); `excepted_endpoints` of the top in that file was renewed by `signoff run --only exceptions --record` on the same build (52,576, from the early run's 3,115).

| target | limit | tile | top |
|---|---|---|---|
| setup at SS | 938 ps; placed within 5% (-47 ps), signed off at 0 | +16.1 ps routed (sign-off) | +4.0 ps at SS, +145.7 ps at TT, +203.4 ps at FF in function mode; +655.8 ps at SS in shift mode (sign-off) |
| hold | 0 ps at every corner | +2.1 ps at FF (sign-off) | +10.3 ps at SS, +8.7 ps at TT, +3.7 ps at FF in both modes (sign-off) |
| sign-off verdict | SIGNOFF PASS | **PASS** (29 checks, release run) | **PASS** (31 checks, release run) |
| cells | tile estimate 22,000; top 140,000 own (corrected plan); sign-off allows 1.5 x 44,000 and 280,000 | 19,713 synthesized, 20,803 routed | 144,412 synthesized, 163,939 placed (`make cell-count`); 12,694 hold buffers in 7,752 chains (`make hold-classes`); per unit in the specification's Sizes |
| die area (goal) | tile 4,853 um2, top 151,166 um2 (frozen outlines) | 4,852.5 um2 (sign-off) | 151,165 um2 (sign-off) |
| SLVT share (`make targets`) | at most 25% of cells | 9.66% | 17.69%; 13.65% over the whole design with eight tiles |
| tile utilization | 58% | 57.83% placed, 60.49% routed with tree and hold buffers | . |
| channels between tiles | at most 12 um | . | 11.796 to 11.844 um (`make targets`) |
| skew through the hierarchy (`make flat-timing`) | 100 ps at SS and FF | . | 46.8 ps at SS, 47.2 ps at FF (top registers 464.5 to 504.5 ps, tile registers 469.4 to 511.3 ps at SS) |
| crossbar table (`make flat-timing`) | all met at SS and FF | . | met: worst setup +35.6 ps into `u_tile3` at SS (from `u_bank3`), worst hold +82.2 ps into `u_tile6` at FF (from `u_bank4`); longest routed crossbar net 190.5 to 202.1 um per tile (`place12090/Y` into `u_tile1`) |
| register clock slew (sign-off `clocks`) | 60 ps at TT | passes | passes, worst 44.3 ps at TT (`u_bank4/sram_wdata[94]`) |
| static IR drop | 1% tile, 2% top | 0.25% (1.74 mV) (sign-off, fed at its M5 pins) | 0.99% (6.92 mV) on the worse rail (sign-off, fed at its M9 pins) |
| power on the workload | | 8.72 mW for one tile (sign-off) | 199.3 mW for the whole top with its eight tiles, 142.1 mW of it in macros (sign-off) |
| DRC, LVS | no class beyond a stock block's | pass (sign-off; DRC on 36 of 49 windows) | pass (sign-off; LVS traces metal to pins, tiles not checked inside); router violations 0 |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5 (sign-off) | M7 signals, M9 supplies (sign-off) |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | 24 on the workload with both streams kept ahead of the core (sign-off) |
| frame deadline, `FIGURE frame_latency_us` | 1,500 us from the last map row | . | 4.83 us on one frame of 8,192 keypoints (sign-off) |
| bench runs | 11 runs, BENCH PASS | all pass, also on the synthesized and routed netlists (gatesim 20 of 20) | all pass, also gatesim 22 of 22 on the synthesized and routed top |
| coverage, 90% of lines and branches | from RTL freeze, in CI | pass (sign-off and CI) | 99.9% of lines, 99.2% of branches (sign-off) |
| mutants, 85% of 30 and 70% of 20 control | | 29 of 30, 19 of 20 (sign-off) | 30 of 30, 20 of 20 (sign-off) |
| scan shift simulation (`make scan-sim-tile`, `scan-sim-top`) | every chain | SCAN PASS, chains of 942 and 941 flops, routed netlist | SCAN PASS on the routed netlist with the routed tile: 16 chains of 1,878 to 1,879 flops and one of 1,496 (pclk) |
| four-state reset check (`make xcheck`) | no control output unknown after reset | XCHECK PASS on the RTL of both levels | |

## Release 1.2

Release 1.2 is the first commit after 574b057 whose build passes both release sign-offs. Its changes against release 1.0:

- RTL, `smu_walker`: forward walks issue from the head of the keypoint FIFO while a row start waited for the pins of every admitted keypoint, so a later keypoint whose forward window lay two or more rows below the head's could pin the slot that the head needed and stop both streams. The walker now releases such a pin, and the row is masked for that keypoint (specification, Row residency). The specification's Stream order says that the map source waits for no keypoint beyond those of its first rule, bounds those by the core's queue, and states its fourth rule in map order. The change was reviewed as the architecture was (`doc/design_review.rst`, R3-1 to R3-6). The reference model applies the release and refuses a case that breaks the queue bound; no earlier case changes.
- RTL, `smu_apb_regs`: an access set up while the APB side was still in reset completed with read data 0 and no error. The response is now decided again in each wait cycle.
- Tests: directed cases `directed_i` to `directed_m` stop the map on the RTL of release 1.0 and pass now (`directed_m` landed at 7e7f612, after the a83180d build started, and kills the last mutant that survived in the release logic: the top's mutation run there catches 30 of 30 and 20 of 20 control mutants); `rst_apb` sets up accesses on the last two edges of a minimum `presetn` and on the first four edges after it, and fails on the RTL of release 1.0 (96 failures in four positions). `directed_n` (7112f71) follows the resets with one keypoint whose forward and reverse walks score every sample at the lowest score at `T = 1`, so a weight sum or position sum that a reset did not empty moves the walk's position: with the reset value of `u_tile0`'s reverse position sum set to all ones, every bench run passed before it, and now `directed` fails in its one beat (`doc/verification.rst`, Mutants). Every bench run passes on the RTL (`runs/bench.rst`); `FIGURE keypoint_cycles` is 24 and the frame run's latency 4.83 us.
- Constraints: shift mode of both levels leaves `scan_en` free with its 5 ns budget, so the registers behind the clock gates are timed in shift mode (528 in the tile had no check) and `scan_en` is timed to every scan flop and clock gate, against both clocks at the top. The tile's sign-off on them passed every check but `record`, whose two figures `runs/signoff.csv` now holds; the figures of the top that the change moves are entered there from its early run and its synthesis, the routed ones stay those of release 1.0, and `excepted_endpoints` (52,576) is the release 1.2 build's routed count, written by `signoff run --only exceptions --record`; the release sign-off of that build read every figure within its tolerance (18 of 18).
- Checks: `make flat-timing` fails on a negative setup or hold of any path group at SS or FF and on a netlist without a clock tree (`flat-timing-fault` plants a hold miss into the merge); `make handoff` fails unless both verdicts are PASS and every file equals the one that sign-off read, and names the commit at which the build's finish stage ran (`handoff-fault` plants an OPEN verdict and a changed view). On the routed build of ee4f1b6, `flat-timing-fault`'s hold fault, a `set_min_delay 200` through `u_tile5/res_data[57]`, made no miss. On the synthesized netlists of the 1244ba8 build with ideal clocks, OpenSTA's search of the whole design did not apply that exception, nor one to the merge register's `D` pin or from the tile register, while `report_checks -through` or `-to` read it (-166.1 ps at FF); `flat-timing` reads the worst path of each group from the whole-design search. 7f9f276 plants the fault as 200 ps of hold uncertainty at the clock pin of the merge register that `u_tile5/res_data[57]` feeds: on those netlists, -162.1 ps at FF into `u_merge/capture_max[5][15]`, and on the release build's routed netlists -162.2 ps at FF, so `flat-timing-fault` refuses its period, wire and hold faults there. A `set_min_delay` in a mode's constraints would likewise not reach `flat-timing`'s figures; the constraints of both levels have none.
- The post-route extraction already gives every cut the kit's resistance: `flow/extract.tcl` and `flow/report.tcl` source the platform's `setRC.tcl`, whose via resistances reach the extraction; a tile SPEF extracted with them set again is byte for byte the flow's, and its total resistance equals sign-off's.
- Flow, after the ECO stage: at the top one hold stage (`flow/eco_hold.tcl`) makes every repair on the route, in passes of one route each. A pass moves a leaf clock driver with a register clock pin over 55 ps to the middle of its registers, puts the driver of a slew, load or fanout miss and the cells of paths within 3 ps of setup on their SLVT twins (same outline and pins, so their wires stand), runs `repair_design` and setup sizing where a miss is left, and inserts hold buffers with 10 ps of margin where 3 ps of setup stays, worst endpoints first, up to 0.2% of the cells; only new, moved or resized cells are placed, their nets and those of the cells beside them are routed again, and the next pass reads that route. After at most three routes the last pass routes nothing and only swaps in place: SLVT twins as above and, for a hold miss, the SLVT cells of its path back on LVT, undone if that costs setup or a limit. A route that stops with DRT-1231 (a pin without access point) runs again with that cell's and its neighbours' nets taken up, up to three times, and a pass that a run wrote on the same inputs is kept when the stage runs again. The stage replaces the top's patch, clock pin and swap stages, which run in the flow of bac1ac6 (`flow/eco_clocks.tcl` is outside the build; `flow/eco_patch.tcl`, `flow/patch_pass.tcl` and `flow/eco_swap.tcl` still serve the tile): each route of an ECO at the top took about as long as the whole route (release 1.0: detailed route 4,404 s, clock pin stage 3,151 s for the nets of one driver), since the router's first two iterations pass over the whole die, and the top routed five times after its ECO stage.
- Synthesis of the top at a83180d gives 144,412 cells (141,366 at release 1.0); the release logic has 360 ps of setup slack at SS on the synthesized netlist with ideal clocks.
- Views, after a83180d (`runs/views.rst`, last section; `doc/specification.rst`, Tile timing views): the view session set the SDC's 4 fF on every output, which `write_timing_model` added to each load of its tables (late clock-to-output arcs 9.7 to 12.2 ps slow at SS), and `write_timing_model` timed its loads on the net as first reduced. Clock to output, early and late, is now measured at each port with no load and at each load of the tables. The clock pin takes the capacitance range that bounds the top's clock buffers on the routed pin net (6.90 to 8.65 fF at SS, 8.32 to 9.46 before). Flat sessions dropped the coupling capacitances of the tile's port nets; `make flat-timing` and `make view-compare` now read a copy of the tile SPEF with those grounded (`flow/spef_ports.py`, planted fault `make spef-ports-fault`). On the routed tile of the a83180d build, `make view-arcs` passes with a late limit of 2.0 ps (was 15.0); in a wrapper the views read no check more than 1.00 ps kinder or 1.90 ps harsher than flat timing with `BUFx4f` or `BUFx12f` on the clock pin. `views/smu_tile_ss.lib` and `smu_tile_ff.lib` are written by this tree from that tile. Not yet run on a routed top.

### The release build

The build runs in a fresh clone from an empty build folder: `make -j2 signoff-tile top-final top-gds top-views SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`, then the top's release sign-off with `make signoff-top -o signoff-tile SIGNOFF_FLAGS=--release SIGNOFF_CORES=9` (the recipe of `make signoff` without a second run of the tile's sign-off), beside it `signoff run signoff/smu_top.toml --only exceptions --record` to renew `runs/signoff.csv` and the own checks that `make signoff` runs, then `make handoff`. The flow's stages run on four threads at the tile and fourteen at the top (`flow/load.tcl`), fixed so that runs repeat exactly. make, run again on the same folder, goes on from the first stage whose inputs changed in content, and each stage records the commit it ran at.

This build started at 06:22:35 in a fresh clone of bac1ac6, whose flow is 2d2cf13's, from an empty folder: the folder of the 2d2cf13 build was lost with its machine while the top's hold stage routed its second pass. make ran again at 6cf14c0 from 06:28:58 (the tile's detailed route, 50 s in, started again), and the clone moved to 34256f4 and 4437631, which change only the top's hold stage, before the top reached it (`runs/top.rst`, release-1.2 at 4437631).

- Tile, stage seconds: synthesis 56, floorplan 8, grid 13, scan 8, global placement 57, scan stitch 8, placement 20, tree 33, global route 121, detailed route 823, ECO 41 and patch 36 (both with nothing to repair: setup +16.1 ps, hold +2.1 ps), swap 37, legalize 11, finish 13. Its LEF and its SS and FF Liberty equal `views/`.
- Tile release sign-off (ended 07:12:50, four cores): `SIGNOFF PASS smu_tile`, 29 checks (`lock`, `rebuilt` 3 of 3 and `record` 15 of 15 among them). Setup +16.1, +78.7 and +110.6 ps at SS, TT and FF in function mode, +3,975.3, +4,237.3 and +4,376.4 ps in shift mode; hold +12.5, +7.6 and +2.1 ps in both modes; IR drop 0.25% (1.74 mV); 8.72 mW; 19,713 synthesized and 20,803 placed cells; mutants 96.7% and 95.0% of control mutants; `keypoint_cycles` 24.
- Top, stage seconds: synthesis 283, floorplan 13, grid 169, scan 15, global placement 1,887, scan stitch 14 (42 tie cells, one load each), placement 118, tree 425, global route 1,146 (no overflow, setup +20.56 ps after repair), detailed route 2,899 (0 violations, 1,246,297 um), each with the figures of the 45ee485 build; ECO 3,751 (as at 45ee485: setup +1.3 ps, hold -17.4 ps, 3 slew, load or fanout misses). The hold stage's pass 1 put the two drivers of those misses and 6 cells of near-critical paths on SLVT, moved `clkbuf_split_2` (57.1 ps at `u_walker/u_line_rev/point_x[2]`) and inserted 352 hold buffers; its route stopped with DRT-1231 at `u_cfg_sync/committed[647]`'s `SI` pin, as both routes of the 2d2cf13 build's hold stage had, and its second attempt routed to 0 violations. Pass 2 read setup +5.4 ps, hold -6.4 ps at 3 endpoints, 0 slew, load or fanout misses and the worst register clock pin at 54.9 ps, inserted 353 hold buffers, and its route stopped with DRT-1231 at `u_bank5/rdata[87]`'s `SE` pin before its second attempt routed clean. Pass 3 read setup +4.0 ps, hold +3.7 ps and no miss: hold 9,454 s, legalize 55 (nothing to move), finish 61. Final report: setup +4.0 ps at SS, hold +3.7 ps at FF, 163,939 cells, 17.7% SLVT, 6,973 hold buffers. The flow ended at 12:39:22.
- Top release sign-off (`make signoff-top -o signoff-tile SIGNOFF_FLAGS=--release SIGNOFF_CORES=9`, 12:39:46 to 13:27:50): `SIGNOFF PASS smu_top`, 31 checks (`lock`, `rebuilt`, `crossings` 10 of 10, `slack` 36 of 36, `electrical` 13 of 13, `clocks` 16 of 16 and `record` 18 of 18 among them). Setup +4.0, +145.7 and +203.4 ps at SS, TT and FF in function mode, +655.8, +740.0 and +786.9 ps in shift mode; hold +10.3, +8.7 and +3.7 ps in both modes; worst register clock pin 44.3 ps at TT; worst slew 311.6 ps against 320 at SS; IR drop 0.99% (6.92 mV); 199.3 mW (142.1 mW in macros); 144,412 synthesized and 163,939 placed cells; 1,256,914 um of wire, router violations 0; mutants 30 of 30 and 20 of 20; `keypoint_cycles` 24; frame latency 4.83 us. Beside it, `signoff run signoff/smu_top.toml --only exceptions --record` wrote `excepted_endpoints` 52,576 into `runs/signoff.csv` (13:23:02), which the sign-off's `record` check then read.
- `make handoff`: HANDOFF PASS, 18 files in `build/handoff`, commits smu_tile 6cf14c0 and smu_top 4437631 (the commits at which each level's finish stage ran), both verdicts PASS; `handoff-fault`, `cell-count` (COUNT PASS, 144,412 synthesized, 163,939 routed), `hold-classes` (HOLDS PASS, 12,694 hold buffers in 7,752 chains) and `hold-classes-fault` pass (13:28:08). This build changed no file in `views/` (its tile LEF and SS and FF Liberty equal those there); the `rebuilt` checks passed (tile 3 of 3, top 1 of 1), and the manifest of this build is the one that `make handoff` writes in `build/handoff`.
- Own checks beside the top's sign-off: `scan-sim-tile` (chains of 942 and 941 flops), `scan-sim-top` (16 chains of 1,878 to 1,879 flops and one of 1,496, on the routed netlists), `xcheck`, `targets` (SLVT 9.66% tile, 17.69% top, 13.65% in all; channels 11.796 to 11.844 um), `spef-ports-fault` and `view-arcs` pass, and `scan-sim-fault`, `xcheck-fault`, `targets-fault` and `view-arcs-fault` refuse their faults (`make -j1 -k`, rc 0, 12:47:20). `make flat-timing` on sign-off's netlists and SPEF (rc 0 with `flat-timing-fault`, which refuses its three faults, at 13:03:55): FLAT PASS, the crossbar table met at SS and FF (worst setup +35.6 ps into `u_tile3` from `u_bank3` at SS, worst hold +82.2 ps into `u_tile6` from `u_bank4` at FF), the clock spread through the hierarchy 46.8 ps at SS and 47.2 ps at FF, whole-design setup +5.4 and +197.4 ps and hold +10.3 and +3.0 ps at SS and FF.
- `view-compare` stays the miss that `signoff/pending` lists and was not run on this build.

### Earlier builds of release 1.2

The build of ee4f1b6 (574b057 with the top on fourteen threads) ran every stage from an empty folder: its tile passed the release sign-off, `make flat-timing` passed with the crossbar table met at SS and FF, and the top's release sign-off failed on `crossings` (5 reset crossings unlisted in shift mode), `slack` (hold -1.07 ps in shift mode at FF, `scan_en` into `u_apb_regs/reg_f[366]` `SE`, which no stage timed against `pclk`), `electrical` (15 pins over 320 ps of slew on the walker's one tie net) and `record` (`excepted_endpoints` 52,576 against the early run's 3,115). 23318f4, 35b30c4 and 79357fe mend the first three, and the release build renews the record. `flat-timing-fault`'s hold fault of then, a `set_min_delay` through `u_tile5/res_data[57]`, made no miss there; 7f9f276 plants it as hold uncertainty at the merge register instead (Release 1.2 above). The builds of 1244ba8 to 2d2cf13 in one folder stopped in the top's grid stage on the new tie cells (mended in 45ee485), placed the top worse at d64f9b6, and reached the top's hold stage, whose routes stopped with DRT-1231 until a retry routed clean; that folder was lost. `runs/top.rst` records each (the sections release-1.2 at a83180d to bdcaf4c).

## Release 1.0

Release 1.0 is 3ba167f. A fresh clone of 3ba167f ran `make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8` from an empty build folder: both levels from the RTL to GDS and views, the tile's and then the top's release sign-off, then the own checks. Session stops ended the first two runs of make; each next run, at the same commit on the same folder, went on from the stage that had stopped, since a stage runs again only when the content of its inputs changes.

- Release sign-off at 3ba167f: `SIGNOFF PASS smu_tile` (29 checks, `lock` among them) and `SIGNOFF PASS smu_top` (31 checks); the figures above are from these runs.
- Runs of make: the first from 07:01:55 to a session stop in the tile's detailed route (last output at 07:07:27; the stop's time was not recorded); the second from 07:40:29 to a session stop at 13:59:47 (22,758 s: the tile's detailed route on, the tile's release sign-off, the top from synthesis through its patch stage); the third from 14:23:15 to 17:20:30 (10,635 s: the top's clock pin stage on, 6,879 s to the end of the top's release sign-off, then the own checks). Both sign-off runs used eight jobs (`SIGNOFF_CORES=8`); `make signoff` runs the tile's sign-off again each time, so it passed in the second and the third run. The third run ended with rc 2, from `view-compare` (below).
- Stage seconds, tile: synthesis 54, floorplan 8, grid 13, scan 7, global placement 52, scan stitch 8, placement 21, tree 35, global route 134, detailed route 810, ECO 37, patch 39, swap 40, legalize 12, finish 12. Top: synthesis 226, floorplan 13, grid 138, scan 11, global placement 1,400, scan stitch 12, placement 119, tree 416, global route 1,692, detailed route 4,404 (0 violations), ECO 5,948, patch 6,819 (three passes, last setup +7.8 ps and hold +3.8 ps), clock pins 3,151 (one leaf driver moved, 0 routing violations), swap 268, legalize 50, finish 63.
- The build repeats the first release build (below) byte for byte: the tile's routed database and its SS and FF Liberty; the top's detailed route, ECO, patch, clock pin, swap and final databases and its routed netlist; the sign-off netlists of both levels. The GDS of both levels differ only in the write dates in their headers (`strmcmp` finds no difference), and the sign-off SPEF only in its `*DATE` line. Every figure of both sign-off reports equals the first build's but the simulation's run time.
- Own checks in the third run (`make -j1 -k`): `scan-sim-tile`, `scan-sim-top` (SCAN PASS, 17 chains) and `scan-sim-fault`, `xcheck` and `xcheck-fault`, `targets` and `targets-fault`, `flat-timing` (FLAT PASS; its table and text equal the first build's) and `flat-timing-fault`, `view-compare-fault` (refuses the planted fault, `u_tile5/op_data[84]` 67.3 ps kinder), `view-arcs` (VIEW ARCS PASS) and `view-arcs-fault` pass; `view-compare` fails with 52 misses, the comparison as of 3ba167f. Run by hand on the same build: `make cell-count` (COUNT PASS, 141,366 synthesized, 164,804 routed), `hold-classes` (HOLDS PASS, 15,284 hold buffers) and `hold-classes-fault`, `handoff-fault`; and `make view-compare` with the comparison as corrected in 8a2bcb7 and b8a6491 (tree of 01d76e2, whose flow is 3ba167f's): VIEW COMPARE FAIL, 18 misses, the same table as on the first build (4,695 s).
- `make handoff` on this build: HANDOFF PASS, 18 files, commit 3ba167f, both verdicts PASS (`views/MANIFEST`; the LEF and Liberty files committed then equalled the build's).
- The first release build ran in a fresh clone from an empty folder at edc2f10 and failed one check of the top's release sign-off, `clocks`: one register clock pin, `u_cfg_sync/pending[20]$_DFF_P_/CLK`, read 71.1 ps of slew at TT against 60 ps, at the far end of a leaf whose driver stood 55.6 um from it (`runs/top.rst`). e3c9c59 and ff4c671 added the top's clock pin stage (`flow/eco_clocks.tcl`) between the patch and swap stages: a leaf driver with a register clock pin over 55 ps at either corner moves to the middle of its registers, and only its two nets are routed again. That build went on at ff4c671 by stage and passed both release sign-off runs (40,682 s of `make signoff` in four runs; stage seconds in `runs/top.rst`). Under `make -j2` its own checks ran two at a time and `view-compare-fault` read `view-compare`'s flat timing while it was still being written; 3ba167f runs them one at a time (`-j1 -k`). Since that build mixed two commits, 3ba167f was built again from an empty folder as above.

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table with each finding's status (`doc/design_review.rst`), the bit-exact reference model and its cases, the whole RTL, the top testbench with eleven runs, the constraints of both levels and modes, the flow of both levels from synthesis to GDS, the sign-off of both levels, the crossbar table (`runs/crossbar_ss_ff.rst`), the hand-off views and their manifest, the integration notes (`doc/integration.rst`), release 1.0, and release 1.2 (signed off on the release build above).

RTL freeze is declared at 61c0256 (see the specification's Floorplan and RTL freeze sections). The top's die is the 388.8 um square L with its northeast quarter excluded. The RTL changed after release 1.0 in `smu_walker` (9d408f0) and `smu_apb_regs` (8100f87); the ports and the tile did not change.

Open:

- The queue bound of the first stream-order rule (specification, Stream order) is a limit that the sources must keep: a source that waits at a map row for a keypoint five places behind a forward walk that needs that row or a later one stops both streams, on any core with finite queues. The model refuses such a case; the bench has none.
- `directed_f` and `directed_g` have reverse windows that reach view-0 row `rq + 5`, beyond the fourth stream-order rule; the model's matches for them are still those of the design, and their files are kept as they are.
- The GDS and SPEF that the flow writes carry their write dates (the GDS headers, the SPEF `*DATE` line), so their sha256 in `views/MANIFEST` changes from build to build although the layout and the parasitics do not; `strmcmp` and a compare without the date line show them equal (Release 1.0 above).
- `make view-compare` fails on release 1.0's build, and the views of the a83180d build are the same. The views and the flat reference changed after a83180d (Release 1.2 above) for the causes found in a wrapper around the tile (`runs/views.rst`, last two sections): the lumped clock pin, the late clock-to-output arcs and their slews, and the port nets' coupling dropped from flat timing. No top was compared through the new views; the shift-mode misses at `scan_in` were not traced. On release 1.0's build, with the comparison as corrected in 8a2bcb7 and b8a6491, which changes no flow stage and was run by hand on the build of 3ba167f (4,695 s) and on the first release build (4,464 s), it finds the same 18 misses against its tolerance (1.0 ps kinder, 5.0 ps harsher): the inputs read 1.6 to 2.3 ps kinder for setup (`op_*`, `cfg_temp`, `rst_n`, at SS and FF; the top's hold stage keeps a 3 ps margin of setup for it) and `scan_in` up to 5.5 ps in shift mode; hold through the tiles' outputs reads up to 2.7 ps kinder (`res_*`) and 1.5 ps (`scan_out`); setup at `res_*` and `scan_out` reads up to 15.3 and 14.5 ps harsher, hold at `res_*` 6.9 ps. For hold every compared input reads harsher through the view, by at most 4.2 ps. The comparison as of the release read 52 misses; 34 of them were its own: it read vertex slack at a tile input's loads, which at `u_tile2/op_valid` gave 211.96 ps of hold at SS where the worst path through the pin reads 159.03 ps (the view 157.21 ps), and in shift mode OpenSTA passed no clock through the clock gates, whose `SE` `scan_en` holds at 1, so each tile's `scan_in[0]` was timed only through the view (`runs/top.rst`). Flat timing, which reads the tiles' netlists, passes and is the check that hold and the crossbar rest on (`signoff/pending`).
- Hold margins are small: flat timing of the release 1.2 build reads the design's worst hold at +3.0 ps at FF inside `u_tile6` (a scan path), the tile alone +2.1 ps, and sign-off of the top +3.7 ps.
- Every first attempt of the top's hold stage routes (five of five over the builds of 446b1ef to 4437631) stopped with DRT-1231 at a register pin of a cell that no repair had touched, and its second attempt routed clean; the cause in the router is not traced. Each such stop costs one route (about 30 minutes at the top). A route with every wire taken up, as the ECO stage's, never stopped so and takes as long (`runs/top.rst`, release-1.2 at 4437631).
- The ECO stage's clock balance puts each delay chain beside its leaf buffer. Where a leaf stands far from its tree driver, the wire into the chain's first buffer stays long: on the release build the wire from `clkbuf_6_26__f_clk_regs` into `clkbal_3547` read 71.6 ps and 215.9 ps of slew at FF on the route, and the ECO stage's hold repair, which had timed the chain without that wire, left -43.4 ps on 216 merge and crossbar endpoints that the patch stage then covered with 401 hold buffers (`runs/top.rst`). The skew between those groups stays in the routed top.
- The crossbar path into the tiles carries three to five of the tile's own hold buffers at each operand input (about 120 ps at SS on `u_tile1/op_data[27]`), which its 0 ps minimum input delay asks for. Flat timing of top-route-h at FF reads the worst crossbar hold path (`u_bank4/rdata[80]` into `u_tile6`) with the bank's clock 71 ps ahead of the tile register's after pessimism removal: without those buffers (about 40 ps at FF) it would keep about 12 ps. A minimum input delay budget above about 10 ps would therefore move the buffers to the top, not remove them, so the budget stays at 0 ps.
- Hold buffers: 12,694 in the routed top of release 1.2, 5,726 of them on scan paths, 1,324 on stream inputs and 980 at the SRAM inputs (`make hold-classes`).
- The workload's stream offer keeps both streams ahead of the core; the frame run's map is sent as fast as the core takes it, not at the camera's pace.
- Mutants: the tile's two survivors are equivalent for every input that the walker can send (specification, Pipeline). Temperature bits 4 to 7 are set by no case.
- SRAM timing rests on the kit's typical-only `fakeram_256x128` view with a 10% derate, so figures on bank paths are estimates, and the macro has no layout.
- The scan shift simulation keeps only the cells on the scan, enable and clock paths, and its cell models carry no timing, so shift timing is left to sign-off's shift mode.
- The four-state check covers one reset sequence (both resets at their minimum length) on a flattened netlist of the RTL.
- top-route-h (44b8f9c), the top signed off before the views had early arcs and slew limits, and top-route-f, signed off OPEN, are kept in `runs/top.rst` for their causes; top-route-h drove 184 tile inputs over 320 ps (up to 560.9 ps), which the release build's views and repair hold to 294.8 ps.

## Tools

The project needs these installed tools, all on the chip machine image: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest (`.ci/run` installs pytest). The ASAP7 kit is used where it lies in `$FLOW_HOME/platforms/asap7`; none of its files are in the repository.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the tile's placement with the floorplan and scan target check and its planted fault, and `signoff run --early` on the tile's placed database and on the top's netlist, which is synthesized against timing views of the placed tile; the top's floorplan and grid stages then run on those views, with the grid stage's connectivity check of both supplies.

| command | result |
|---|---|
| `make tile-final tile-gds tile-views` | the tile from RTL to GDS under `build/flow/tile`, its report, and its hand-off LEF and Liberty at SS, FF and TT |
| `make top-report`, `make top-final top-gds` | the top placed and reported, then routed to GDS under `build/flow/top` |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the tile and then the top, and the project's own checks; hours (`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs) |
| `make scan-sim-tile`, `scan-sim-top` | scan shift simulation through every chain of the routed netlists |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make targets` | SLVT share per level and in all, tile utilization, tile channels |
| `make flat-timing` | flat timing of both levels with the crossbar table and the skew through the hierarchy, from sign-off's netlists and parasitics and the routed databases |
| `make handoff` | the hand-off views of both levels and their manifest, copied from the signed-off build |
| `make view-compare` | slack through every tile pin with the tiles flat and through their views, at SS and FF, against the views' tolerance |
| `make cases`, `make model-test` | the reference model's cases and its own tests |

`bash .ci/run` passed from a fresh clone of ca5b845 with CI set and an empty HOME (rc 0, 1,501 s), and from one of d5450c3 (1,908 s on four cores at the lowest priority, beside the release build's global placement to global route). Its early run of the top on the new constraints reads 37,885 timed endpoints, 15 exceptions and 3,115 excepted endpoints. `make handoff` on the release build (3ba167f) wrote 18 files with both verdicts PASS into `build/handoff`; `views/` keeps the tile's LEF and SS and FF Liberty, the top's LEF and the manifest, which sign-off's `rebuilt` check compares with a fresh build (the GDS, netlists and SPEF are too large to keep and are named in the manifest by their hashes). The manifest and the LEF files are release 1.0's; the two Liberty files are this tree's, written from the routed tile of the a83180d build, so the manifest's hashes of them are not theirs.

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
