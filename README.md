# SUWANNEE-SMU

SUWANNEE-SMU is the epipolar descriptor matcher of a stereo headset SoC. For each keypoint of one camera view it walks 64 samples along the epipolar line in the other view's descriptor map, scores them with INT8 dot products, turns the scores into a subpixel column with an online softmax, and keeps the match when a 16-sample walk back along the reverse line lands within one map pixel of the keypoint. It serves three camera pairs at 90 Hz with up to 8,192 keypoints a frame.

The block is hardened on ASAP7 at 1.066 GHz (938 ps) as two levels: the top `smu_top` (stream inputs, walker, eight 256x128 SRAM banks, crossbar, merge, match output, APB registers) and the scoring tile `smu_tile` (16 INT8 products a cycle and the online softmax), placed eight times.

![smu_top placed](runs/smu_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed. Clock trees, routing, GDS and the whole sign-off run are still open (see Status).

## Targets and results

Figures from commit 19456e1 (tile placement from c4032fa, whose tile files are unchanged in 19456e1) unless a row says otherwise. Placement figures are at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty, ideal clocks and estimated parasitics, from the flow's own report (`build/flow/LEVEL/place_report.txt`), not from `signoff`.

| target | limit | tile | top |
|---|---|---|---|
| clock, setup WNS at SS after placement | 938 ps, no worse than -47 ps (5%) | +2.7 ps, TNS 0 | **-76.9 ps**, TNS -6,079 ps (open); -116.6 ps on a rebuild with the floorplan of b00699b (`runs/top.rst`) |
| hold at FF after placement, before hold repair | 0 ps | -0.3 ps | -14.2 ps, TNS -4,610 ps |
| cells | tile estimate 22,000; top 20,000 own; sign-off allows 1.5 x 44,000 and 1.5 x 40,000 | 19,885 placed (19,816 synthesized) | **114,292 placed** (open) |
| SLVT share | at most 25% of cells | 10.2% | 14.5% |
| tile utilization | 58% | 58.7% | . |
| channels between tiles | at most 12 um | . | 11.99 to **12.04 um** (open) |
| routing layers | tile M1-M5, top M1-M7, M8/M9 power | M5, checked by `flow/check_floorplan.tcl` | M7 signals, M9 supplies |
| `PRODUCTS` | 8 to 16 | 16 | . |
| throughput, `FIGURE keypoint_cycles` | at most 24 | . | **25** (mean 24.20; open) |
| bench runs | 10 runs, BENCH PASS | all pass (tested in place, `dut.u_tile0` to `u_tile7`) | all pass, 1.8 s |
| coverage, 90% of lines and branches | from RTL freeze | 100% lines, 100% branches | not run yet |
| mutants, 85% of 30 and 70% of 20 control | | 28 of 30, 19 of 20 (CI run at 30580df) | 27 of 30, 19 of 20 (CI run at 30580df) |
| `signoff run --early` | | PARTIAL, no failure | PARTIAL, no failure |
| clock tree, routing, GDS, DRC, LVS, IR drop, crossbar table | | not run | not run |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`, `doc/microarchitecture.rst`, a worked example), the review table (`doc/design_review.rst`, DR-1 to DR-10, the second review's R2-1 to R2-6 and three found here), the bit-exact reference model and its cases, the whole RTL, the top testbench with ten runs, the constraints of both levels and modes, and the flow of both levels through placement with scan stitching.

Open, each with its figure in `signoff/pending` where `signoff` measures it:

- Top placement misses the -47 ps target by 30 ps (-76.9 ps). The worst paths are the merge's partial products and weight stage and the walker's middle-column product, each one register stage from closing (`runs/top.rst`).
- The top's own logic is 114,292 cells, over the specification's 20,000 and over the 60,000 that sign-off's size check allows. No reduction has been tried yet.
- The workload measures 25 cycles per keypoint (mean 24.20). The steady state is 24, and the fill of the first four map rows adds 56 cycles.
- One channel between northwest tiles is 12.04 um, 36 nm over the limit.
- Mutant survivors with no test yet: in the tile a clock-gate clock inversion, the reset of the reverse weight sum and the operand temperature condition; at the top the reverse softmax reset in tile 3, the reverse-row availability of a late keypoint (`r_ravail[2]`), a valid bit of the reverse line stage (`d2_valid`) and an index compare of the reverse base (`lr_idx`). They are listed, and the bars pass with them.
- Not done at either level: clock trees, routing, GDS, the tile's hand-off views beyond the placed abstract and timing models, flat timing and the crossbar table, the scan shift simulation, the four-state Icarus run, and the whole `signoff run`. RTL freeze has not been declared, and `make signoff` does not exist yet.
- SRAM timing rests on the kit's typical-only `fakeram_256x128` view with a 10% derate, so figures on bank paths are estimates.
- `make ci` took 22 minutes from a fresh clone on this machine, over its 20-minute aim, because the top's early check needs the top synthesized against the placed tile's views. That run (at 30580df) failed in the top's design check because `designs/smu_top.json` did not list `smu_tile` among its macros, fixed in the next commit and rerun alone (lock, design, bench pass). Its other steps passed.

## Tools

The project needs these installed tools, all on the chip machine image: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest (`.ci/run` installs pytest). The ASAP7 kit is used where it lies in `$FLOW_HOME/platforms/asap7`; none of its files are in the repository.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the tile and `--only lock,design,bench,mutants` on the top, the tile's flow through global placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the tile's placed database and the top's netlist, and the floorplan and scan target check.

| command | result |
|---|---|
| `make tile-place`, `make tile-report` | tile synthesis, floorplan, grid, scan, placement and its report under `build/flow/tile` |
| `make tile-views` | the tile's LEF and Liberty at SS and FF for the top |
| `make top-place`, `make top-report` | the same for the top |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-test` | the model's own tests |

`build/` is where every stage writes; each stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, the overwriting SRAM model, the clock-gate cell model |
| `model/` | bit-exact reference model |
| `tests/` | case generator, generated cases, model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, Tcl stages and checks |
| `designs/`, `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, microarchitecture, verification plan, design review, worked example |
| `runs/` | run table, run records and layout pictures |
