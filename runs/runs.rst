Runs
====

Placement figures are from the flow's own report (``flow/report.tcl``: SS
and FF libraries, 5% OCV derates, 28 ps setup and 8 ps hold uncertainty,
ideal clocks, parasitics estimated from placement). Routed figures of the
tile are from the same report on extracted parasitics with propagated
clocks, and from ``signoff`` where the row says so. WNS and TNS are setup
at SS; hold is the worst hold slack at FF. Overflow is global routing's;
DRC is the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - tile-synth
     - tile
     - a674974
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 19,816
     - 2,486 of cells
   * - tile-place
     - tile
     - c4032fa
     - placement
     - +2.7
     - 0
     - -0.3
     - not run
     - not run
     - 19,885
     - 4,556
   * - top-place-a
     - top
     - uncommitted flow, RTL a674974
     - placement
     - -579
     - -125,007
     - not read
     - not run
     - not run
     - not read
     - not read
   * - top-place-b
     - top
     - RTL 0e0e100, uncommitted flow
     - placement
     - -401.9
     - -96,844
     - -14.0
     - not run
     - not run
     - 118,642
     - 128,565
   * - top-place-c
     - top
     - 19456e1
     - placement
     - -76.9
     - -6,079
     - -14.2
     - not run
     - not run
     - 114,292
     - 96,036
   * - top-place-d
     - top
     - b00699b
     - placement
     - -116.6
     - -20,346
     - -14.2
     - not run
     - not run
     - 114,025
     - 96,036

   * - top-place-e
     - top
     - 2356b07
     - placement
     - +5.5
     - 0
     - -14.3
     - not run
     - not run
     - 143,391
     - 96,036
   * - tile-route-a
     - tile
     - flow files before 4e07bac
     - GDS, sign-off
     - -10.2 (sign-off)
     - -11.8
     - +8.1
     - 0
     - 0 (router), 9,800 in sign-off
     - 21,233
     - 4,556
   * - tile-route-b
     - tile
     - 4e07bac
     - GDS, SIGNOFF PASS
     - +16.1
     - 0
     - +2.1
     - 0
     - 0
     - 20,803
     - 4,556
   * - top-place-f
     - top
     - 4e07bac (RTL of 725ce33)
     - placement
     - +4.2
     - 0
     - -14.1
     - not run
     - not run
     - 144,753
     - 96,036
   * - top-route-a
     - top
     - 9d7b6e7
     - clock tree; global routing stopped
     - -38.8
     - -242 (after repair)
     - +4.0 (22,597 hold buffers)
     - not reached
     - not reached
     - not read
     - 96,036

   * - top-place-g
     - top
     - 672f3fa
     - placement
     - +4.6
     - 0
     - -14.3
     - not run
     - not run
     - 144,310
     - 96,036
   * - top-route-b
     - top
     - 672f3fa
     - clock tree; global routing stopped, not converging
     - +0.14 (after the tree)
     - 0
     - hold repaired (12,362 buffers)
     - not read to the end
     - not reached
     - not read
     - 96,036
   * - top-route-b, layer adjustments
     - top
     - 298a62a flow on the database of 672f3fa
     - global routing of the same tree, 12 extra iterations
     - .
     - .
     - .
     - 214 edges (185 on M6)
     - not reached
     - .
     - 96,036
   * - top-place-h
     - top
     - 298a62a
     - placement (banks in one row, die 388.8 um)
     - -18.2 (``scan_out`` ports only)
     - -35.3
     - -14.3 before repair
     - 0 (global route without a tree)
     - not reached
     - 143,282
     - 111,699
   * - top-route-c
     - top
     - 298a62a
     - GDS and sign-off (SIGNOFF FAIL, 18 checks passed)
     - -29.2 (sign-off, unrepaired)
     - -556 (sign-off)
     - -12.1 (sign-off)
     - 0
     - 0 router; 585 M6.W.2 (sign-off deck)
     - 157,334
     - 111,699
   * - top-place-i
     - top
     - 634d0aa
     - placement
     - +4.9
     - 0
     - -14.0 (before repair)
     - .
     - .
     - 143,373
     - .
   * - top-route-d
     - top
     - 634d0aa
     - global route, hold repair not finished; not continued (top-route-e rebuilt the top from synthesis)
     - +0.3 (global-route repair, before hold repair)
     - .
     - .
     - 0
     - .
     - .
     - .
   * - top-place-j
     - top
     - 03b2a36
     - placement (map queue change, arrays without memories)
     - +3.6
     - 0
     - -13.9 (before repair)
     - .
     - .
     - 142,134
     - 111,699
   * - top-route-e
     - top
     - 03b2a36 synthesis, a66f113 tree, 17551c6 scan budget from detailed route
     - GDS and sign-off of the detailed route without ECO (SIGNOFF FAIL); ECO route stopped on DRT-1231
     - -32.2 at global route (scan input); ECO read -6.8
     - .
     - ECO read -27.0
     - 0
     - 0 router
     - 134,740 (sign-off count)
     - 111,699
   * - top-place-k
     - top
     - b21613a synthesis, 5cce22a flow
     - placement (arrays mapped to registers)
     - +3.8
     - 0
     - -14.1 (before repair)
     - .
     - .
     - 141,954
     - 111,699
   * - top-route-f
     - top
     - b21613a synthesis, 5cce22a tree, 68ae8ad ECO, b873dd9 legalize
     - GDS and sign-off (SIGNOFF FAIL: setup -6.7, hold -3.9 at SS, 2 slew and 1 load pins, size, goals)
     - +1.85 at global route; ECO read -40.0; -6.7 at sign-off
     - -6.7 (sign-off)
     - ECO read -13.8; -2.1 at sign-off
     - 0
     - 0 router
     - 133,909 (sign-off count)
     - 111,699
   * - top-route-g
     - top
     - 3312755 (views of 4ee535f)
     - global route, stopped in its hold repair after 85 minutes
     - +20.2 at global route (20 ps margin)
     - 0 at global route
     - -72.6 at global route, not repaired
     - 0
     - not run
     - not read
     - not read
   * - top-route-h
     - top
     - af82d4d to placement, 88a171b tree on, 44b8f9c for every stage's inputs; tile of ddcbcc7
     - sign-off, SIGNOFF PASS
     - +6.3 (sign-off); +4.9 in flat timing
     - 0
     - +4.1 (sign-off); +2.7 in flat timing
     - 0
     - 0 router, 0 judged DRC markers
     - 163,168
     - 149,490
   * - release-1.0
     - top
     - 3ba167f: a fresh clone and an empty build folder, one commit in three runs of make; every database equals the first release build's (edc2f10 through the top's patch stage, ff4c671 from the clock pin stage on); tile repeats top-route-h's byte for byte
     - release sign-off, SIGNOFF PASS at 3ba167f and at ff4c671 (at edc2f10: SIGNOFF FAIL on one register clock pin, 71.1 ps at TT)
     - +8.0 (sign-off); +6.2 in flat timing
     - 0
     - +4.1 (sign-off); +2.7 in flat timing; -43.4 after the ECO stage's route
     - 0
     - 0 router, 0 judged DRC markers
     - 164,804
     - 149,490
   * - release-1.2
     - tile
     - a83180d: a fresh clone and an empty build folder; RTL, flow and views equal release 1.0's, constraints of shift mode new
     - release sign-off, SIGNOFF PASS (28 checks; ``lock`` not applicable, with no copy of the locked limits beside the clone)
     - +16.1 (sign-off); shift mode +3,975.3
     - 0
     - +2.1 (sign-off), also in shift mode
     - 0
     - 0
     - 20,803
     - 4,556
   * - release-1.2
     - top
     - a83180d, same build
     - global route (detailed route running): synthesis 144,412 cells, tree setup +0.1 and hold +4.0 after repair (flow report)
     - +23.3 at global route (flow repair's figure, worst ``u_walker/row_ok``)
     - .
     - +4.0 after the global route's hold repair
     - 0
     - .
     - 159,203 after global route
     - .

Records
-------

``tile.rst``
   tile synthesis (the choice of ``PRODUCTS``), placement, routing and
   sign-off.

``top.rst``
   the top placements, the first clock tree, and what each changed.

``bench.rst``
   the workload's throughput figure and the whole-frame run.
``views.rst``
   the tile's timing views against flat timing of top-route-f, their
   causes and the views written since; the tile's clock pin in a
   wrapper, and the clock-to-output arcs, clock pin range and flat
   port-net coupling changed after a83180d.

``view_arcs.rst``
   the early clock-to-output arcs of the tile's views, checked at tile
   level, and the trace of ``scan_in[1]`` setup.

``view_limits.rst``
   the slew limits on the tile views' inputs, and top-route-h timed
   through them.
