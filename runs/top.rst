Top runs
========

The top is placed from its netlist with the tile as a hardened block
(abstract and timing views written from the placed tile) and the eight
``fakeram_256x128`` macros. The die is 360.72 um square with the
northeast quarter outside the core polygon. Banks sit in the southwest
quadrant as MY/R0 pairs whose pin edges face one channel, tiles 2 by 2 in
the northwest (R180) and southeast (R0) quadrants.

top-place-a: APB read data was combinational
--------------------------------------------

The first placement (RTL a674974, flow files not yet committed) ended
with a WNS of -579 ps and 12,148 failing endpoints::

   0* | ... | -579.221 |  -125007.2 | -1314789.2 |  12148 | apb_prdata[4]

``apb_prdata`` and ``apb_pslverr`` were decoded from ``apb_paddr`` in the
access phase, so one path carried both 5 ns APB budgets in a 10 ns cycle.
The response is now decided in the setup phase and driven from registers
(0e0e100). The same report showed the flow timing ``scan_en`` at the
function period through every SE pin, which the flow now times from the
clock edge, and the walker's multipliers fed by table reads and adds in
one cycle (about -200 ps).

top-place-b: weight stage behind a die-wide register
----------------------------------------------------

With the APB fixed (RTL 0e0e100, flow files not yet committed)::

   setup_wns_ss_ps   -401.9
   setup_tns_ss_ps   -96843.9
   -401.9  26  tile_temp[1]$_DFF_P_/QN   u_merge/b_weight[0][16]$_DFFE_PP_/D
   -376.7  33  u_walker/p1_tag[1]$_DFF_P_/QN   u_walker/p2_prod[22]$_DFF_P_/D

The merge's weight stage started at the temperature register that also
feeds the eight tiles across the die. The merge now keeps a local copy
(f690abf). The walker's and line unit's multipliers now take registered
operands, and the 24x17 line products are split into two halves
(5f599d3).

top-place-c: within 77 ps
-------------------------

From commit 19456e1 (``make top-report``; the floorplan stage ran with
``flow/top_floorplan.tcl`` of that commit)::

   setup_wns_ss_ps   -76.9
   setup_tns_ss_ps   -6078.6
   hold_wns_ss_ps    24.2
   hold_wns_ff_ps    -14.2
   hold_tns_ff_ps    -4610.3
   cells             114292
   slvt_pct          14.5
   core_area_um2     96035.5
   utilization_pct   68.9

   -76.9  24  u_merge/b_sum[0][1]$_DFFE_PP_/QN        u_merge/h_sum_low[0][22]$_DFFE_PP_/D
   -73.3  24  u_merge/local_temp[4]$_DFF_P_/QN        u_merge/b_weight[0][2]$_DFFE_PP_/D
   -71.4  25  u_merge/h_pos_high[0][2]$_DFFE_PP_/QN   u_merge/c_pos[0][23]$_DFFE_PP_/D
   -67.9  27  u_walker/u_line_fwd/s[3]$_SDFFCE_PN0P_/QN   u_walker/w1_p32[22]$_DFF_P_/D

The target of -47 ps (5% of the period) is missed by 30 ps. The worst
paths are the merge's 18x8 partial products of S and P by the weight
halves, its weight function, the accumulation of the products, and the
walker's middle-column product. Each is one register stage from closing,
and the merge has 19 spare cycles of its 40-cycle latency budget. Hold at
FF fails by 4.6 ns in all before any hold repair. Which endpoints they
are, and how many of them are the stream inputs with their 0 ps minimum
delay (DR-9), was not read; hold repair comes with the clock tree.

The channels between tiles measure 12.00 um and 11.99 um in the
southeast quadrant and 12.00 um and 12.04 um in the northwest: the
vertical channel between ``u_tile0`` and ``u_tile1`` is 36 nm over the
12 um limit, from the row grid. The top's own logic is 114,292 cells
against the specification's estimate of 20,000, so the synthesized
netlist is far over the 60,000 (1.5 x 40,000) that sign-off's size check
allows: the walker with its two line units (about 29,000 cells), the
merge (15,000), the crossbar (9,000), the banks' registers (8,900), the
map queue (7,400) and the configuration registers on both sides of the
crossing (9,500). Not run: clock tree, routing, GDS, sign-off beyond
``--early``.

``flow/top_floorplan.tcl`` was changed after this run (b00699b) to keep
the tile channels under 12 um once the tiles snap to the rows. The top
has not been placed again with it, so the channel figure above is still
the one measured.

top-place-d: the same RTL with the changed floorplan
----------------------------------------------------

A clean rebuild with the files of b00699b (the floorplan script with the
channels under 12 um) gave a worse placement::

   setup_wns_ss_ps   -116.6
   setup_tns_ss_ps   -20346.4
   hold_wns_ff_ps    -14.2
   cells             114025
   slvt_pct          14.7

The worst paths are again the merge's partial products (``b_pos``,
``b_sum``, ``b_weight`` to ``h_pos``/``h_sum``, down to -117 ps), its
weight multiply (-94 ps) and the walker's admission logic from the active
configuration (``u_cfg_sync/active`` to ``adm_fneed``, -91 ps). The 40 ps
spread between this run and top-place-c comes from the floorplan change
alone, so the margin is not robust to placement, and the RTL stages named
above are the fix.

top-place-e: the merge and walker stages, and the area ABC script
------------------------------------------------------------------

A standalone synthesis of ``smu_merge`` showed where the slack went: its
weight stage (temperature product, 64-entry table and shift) took 841 ps
of SS logic before any wire, and its 19- to 39-bit sums 680 to 750 ps,
mapped as ripple chains of ``MAJx2`` cells::

   b_weight[0][6]$_DFFE_PP_/D   921.95  840.83   81.12 (MET)   no wires, no derate
   p_sum[18]$_DFFE_PP_/D        920.11  675.88  244.22 (MET)   19-bit add, 17 MAJx2 in a row

The weight exponent and the table now take a cycle each, the S and P
products use three 5-bit slices of the weight joined over two stages (the
merge latency goes from 21 to 23 of its 40 cycles), and the walker
registers the window's low row and the line bounds before the row checks.
The top is mapped with the area ABC script, which maps to the clock
target: the same sum takes 430 ps (2356b07). The tile keeps the speed
script, with which it meets.

``make top-report`` at 2356b07, with the tile views of the placed tile.
The flow's scan_en setting (``flow/stage_setup.tcl``) changed while this
run was in global placement, so its later stages timed ``scan_en``
against the mean clock arrival with its setup left to the shift mode
(committed with the routing stages)::

   setup_wns_ss_ps        5.5
   setup_tns_ss_ps        0.0
   hold_wns_ff_ps         -14.3
   hold_tns_ff_ps         -7252.2
   cells                  143391
   slvt_pct               22.7
   utilization_pct        71.8

      5.5  21  u_walker/geo_x32[6]$_DFF_P_/QN   u_walker/w1_p32[22]$_DFF_P_/D
      6.1  20  u_walker/u_line_fwd/phase[0]$_SDFFE_PN0P_/QN   u_walker/u_line_fwd/u_divider_s/remainder[22]$_DFFE_PP_/D
     12.6  11  map_tvalid   u_map_in/entry_row[1][0]$_DFFE_PP_/D

Placed timing now meets at SS. The price is in cells: 143,391 against
114,025 in top-place-d (+26%), and the SLVT share rises from 14.7% to
22.7%, under the 25% limit but with little room. An LVT-only synthesis of
the same RTL gave 145,125 cells with a worst unplaced slack of +148 ps;
it was not placed.

=========================  ============  ============
figure                     top-place-d   top-place-e
=========================  ============  ============
setup WNS at SS (ps)       -116.6        +5.5
setup TNS at SS (ps)       -20,346       0
hold WNS at FF (ps)        -14.2         -14.3
cells                      114,025       143,391
SLVT share                 14.7%         22.7%
=========================  ============  ============

top-place-f: the same netlist with the routed tile's views
-----------------------------------------------------------

The top was synthesized again with the ``match_tlast`` reset (725ce33)
and placed with the abstract of the routed tile, whose blockages now
cover its whole outline (flow files of 4e07bac)::

   setup_wns_ss_ps        4.2
   hold_wns_ff_ps         -14.1
   cells                  144753
   slvt_pct               21.6
   utilization_pct        71.9

top-route-a: the first clock tree
---------------------------------

The tree stage of 9d7b6e7 built the top's tree on 12,492 register sinks
and the eight tile clock pins, balanced by the tiles' clock-tree path
arcs. Three faults showed up.

* Each SRAM's clock pin was joined to the leaf net of the first register
  found in its bank. For ``u_bank1`` that leaf lay across the macro, and
  the pin took 174 ps of wire after its buffer::

     40.8  302.6 ^ clkbuf_leaf_102_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    173.8  476.4 ^ u_bank1/u_sram/clk (fakeram_256x128)

  Hold at FF then missed by 241 ps at the SRAM's write data, and hold
  repair inserted 22,597 buffers (+2.4% of area), most of them on SRAM
  inputs. Each SRAM now takes the leaf buffer nearest its clock pin
  (672f3fa).
* Setup repair after the tree ended at -38.8 ps (TNS -242 ps, 24
  endpoints), all in the merge's partial products (``h_pos_part``), with
  a register latency spread of 357 to 478 ps at SS.
* Global routing stopped at once::

     [ERROR GRT-0209] Pin kp_tid[0] is completely outside the die area and cannot bet routed.

  The floorplan spread each pin group by an integer division, which is
  0 for the 311 keypoint and 275 map pins, so each group was asked for at
  one point of the west edge and the pin placer pushed some pins off the
  die (``kp_tvalid`` at y = -3.46 um). The division is now in floating
  point (672f3fa). Every top placement before this one had the same
  crowded pins, so their stream-input paths were timed from pins packed
  within about 15 um.

The top was rebuilt from its floorplan with both fixes (top-place-g).

top-place-g and top-route-b: the pins spread, the SRAM clocks near their leaves
-------------------------------------------------------------------------------

The top rebuilt from its floorplan at 672f3fa (``make top-report`` figures,
pins now spread over 4 to 92 um and 96 to 178 um of the west edge)::

   setup_wns_ss_ps        4.6
   setup_tns_ss_ps        0.0
   hold_wns_ff_ps         -14.3
   cells                  144310
   slvt_pct               21.7
   utilization_pct        71.9

The tree stage then joined each SRAM clock 3.4 to 7.4 um from its leaf
buffer, and setup repair after the tree reached +0.14 ps (from -57.1 ps,
805 endpoints, before repair). Hold repair inserted 12,362 buffers, about
half of top-route-a's 22,597. The register clock latency still spreads
from about 230 ps at the clock gates to 507 ps at SS.

=====================  ============  ============
figure                 top-route-a   top-route-b
=====================  ============  ============
SRAM clock wire (ps)   up to 174     3.4 to 7.4 um of wire
setup WNS after tree   -38.8 ps      +0.14 ps
hold buffers           22,597        12,362
global routing         stopped, pin  not converged
                       off the die
=====================  ============  ============

Global routing of top-route-b found overflow after its first pass and
was stopped in its 18th of 50 extra iterations, about 25 minutes in, as
it was not converging. The overflow is read in the next section. No top
run has reached detailed routing, GDS or sign-off.

Global-route congestion of top-route-b
--------------------------------------

A global route of the same database with three extra iterations and
congestion allowed (``global_route -allow_congestion
-congestion_iterations 3``, 8 minutes) ended with 3,336 overflowed
edges, 2,299 of them on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1246257        511496           41.04%             3 /  0 / 129
   M3             1642518        754674           45.95%             0 /  3 / 165
   M4             1262024        334865           26.53%             3 /  0 / 440
   M5             1338450        362453           27.08%             1 /  3 / 158
   M6             1417466        344814           24.33%             4 /  0 / 2299
   M7             1797637        157440            8.76%             1 /  2 / 145

Summed by 40 um bin from the congestion report, the overflow lies in the
southwest quadrant: 449 edges at the L's inner corner (160 to 200 um),
where the crossbar's operand and result buses turn towards both tile
groups, 685 along the south edge under the merge and the APB and
configuration registers (80 to 160 um, y under 40 um), and about 1,000
in the bank channels between 80 and 160 um. The edges named there carry
``op_data``, ``res_data``, ``sram_rdata`` and the configuration buses.
That quadrant holds nearly all of the top's 144,000 cells and its 12,362
hold buffers beside the eight banks, while M7 stays at 9% use. The
likely fixes are fewer top cells (the size miss), the top logic spread
into the outer margins of the tile quadrants, and the crossbar buses
moved up to M7; none has been tried.

Layer adjustments on top-route-b
--------------------------------

A global route of the same database (top-route-b) with less capacity kept
back on M6 and M7 (adjustments 0.30 on M2, 0.25 on M3, 0.20 on M4, 0.15 on
M5 and 0.05 on M6 and M7, in place of 0.25 everywhere; 12 extra
iterations, congestion allowed, 20 minutes) ended with 214 overflowed
edges, 185 of them on M6, still in the column of banks between 100 and
140 um::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1273791        362951           28.49%             1 /  0 / 23
   M6             1755279        359566           20.48%             2 /  0 / 185
   Total          9696768       2535023           26.14%             4 /  3 / 214

Nets whose placed pins lie on both sides of x = 122 um (the east bank of
the upper row and the lower row's pair gap) numbered 1,436 in the upper
row's 84 um (bounding boxes of the placed DEF, counted by a one-off script),
against an estimated 840 M6 tracks over a bank (84 um at a 64 nm pitch,
less the 0.25 adjustment and about 6% under supply vias): the crossbar's
inputs from the two western
pairs, the bank registers and the walker's configuration all cross there.

top-place-h: one row of banks
-----------------------------

Two floorplans were placed from the netlist of top-place-g and globally
routed without a clock tree (same adjustments as above), each on a die of
388.8 um:

* the two rows of pairs kept, with 12 um between pairs and 22 um between
  the rows: overflow again after the first pass (the run was stopped in
  its extra iterations);
* the four pairs back to back in one row along the south edge, each pin
  channel 16 um and opening north: no overflow, 1.44 m of wire, M6 at 11%
  and M7 at 5% use, placed HPWL 1.03 m against 1.16 m for top-place-g.

The second is the floorplan from 298a62a on. Its placement with four
threads ended at -15.5 ps, TNS -27 ps, on three paths from a northwest
tile's ``scan_out`` to the top's ``scan_out`` ports, which now sit under
the southeast tiles.

``make top-report`` at 298a62a (eight threads, the flow of record)::

   setup_wns_ss_ps        -18.2
   setup_tns_ss_ps        -35.3
   hold_wns_ff_ps         -14.3
   cells                  143282
   slvt_pct               21.9
   core_area_um2          111699.1
   utilization_pct        61.7

   -18.2   5  u_tile3/scan_out[0]   scan_out[6]
   -17.1   5  u_tile3/scan_out[1]   scan_out[7]
    21.1  14  map_tvalid            u_map_in/entry_data[0][51]$_DFFE_PP_/D
    21.4  21  u_walker/u_line_fwd/coef_y[69]$_DFF_P_/QN   u_walker/u_line_fwd/partial_y_low[29]$_DFF_P_/D

Every function path meets by 21 ps or more. The two misses run from the
farthest northwest tile (``u_tile3``, its pins about 290 um above the
south edge) to the ``scan_out`` ports under the southeast tiles, about
480 um of wire against the 469 ps that the function mode gives a scan
port. The placer used the southwest logic area above the bank row, the
channels between tiles, the margin under the southeast tiles and the
west margin of the northwest quadrant, and left the tile quadrants'
outer margins empty (``runs/smu_top_place.png``).

top-route-c: tree, balancing and global route on the bank row
-------------------------------------------------------------

The tree stage (298a62a) built the register tree on 13,194 sinks (depth 8
to 9, 266 um of average sink wire), joined each SRAM clock 4.2 to 13.6 um
from a leaf buffer, and balanced the tree::

   clock balance before: 923 groups, mean arrival 420.1 to 590.6 ps at SS, 5th to 95th percentile 497.7 to 549.3 ps
   clock balance after round 2: 923 groups, mean arrival 534.2 to 590.6 ps at SS, 5th to 95th percentile 538.7 to 554.6 ps
   clock balance: 1223 delay buffers in all, 1 drivers of mixed loads left alone

Setup repair after the tree ended at -41.5 ps on ``scan_out[6]`` (three
endpoints, all ``scan_out`` ports); hold repair inserted 9,647 buffers,
against 12,362 in top-route-b. Global routing then converged after 10
extra iterations with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1551915        464020           29.90%             0 /  0 /  0
   M3             2192433        647739           29.54%             0 /  0 /  0
   M4             1694156        376229           22.21%             0 /  0 /  0
   M5             1961630        298780           15.23%             0 /  0 /  0
   M6             2129076        248815           11.69%             0 /  0 /  0
   M7             2750253        128881            4.69%             0 /  0 /  0
   Total         12279463       2164464           17.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1509123 um

On global-route parasitics setup read -98.0 ps on 1,225 endpoints (the
walker's line coefficients, ``u_walker/u_line_fwd/coef_c``); repair
brought it to -13.4 ps on seven endpoints, the map stream's input
registers (``u_map_in/entry_data``).

Clock balancing
---------------

``flow/clock_balance.tcl`` was tried on a tree built from the
top-place-g placement (placement parasitics, SS): group means went from
432 to 561 ps (5th to 95th percentile 449 to 536 ps) to 515 to 561 ps
(522 to 539 ps) with 3,117 BUFx4f delay buffers, about 14 to 17 ps each.
Per pin, top registers then arrive at 515 to 562 ps, the SRAM clock pins
at 532 to 539 ps, and tile registers at 519 to 552 ps (tile pin arrival
plus the 91.7 to 118.5 ps clock-tree path arcs of its view): 47 ps from
first to last, against 116 ps before.

Detailed routing of top-route-c showed the router's own count fall from
30,181 violations after its first pass to 3,234, 2,011, 50, 3 and 0, in
77 minutes on eight threads (34.6 GB at its peak)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1246021 um.
   Total number of vias = 1531919.

The ECO stage extracted the routed top and read setup -29.1 ps and hold
-12.1 ps (84 setup endpoints, the worst again ``u_map_in/entry_data``),
then stopped in its first repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_walker/frame_pair\[0\]$_SDFFE_PN0P_/QN' and net 'u_walker/_02444_' at grid (35625, 120555): found route to 1 pins, expected 3

The stage had globally routed the routed database before the repair, so
the repair estimated the nets that it changed from global routes. With
the repair moved ahead of the global route (a4af096), it crashed on its
first pin swap, in the global router's incremental callback::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
    4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

The ECO stage now leaves the top unrepaired and says so in its log; the
tile's stage is the one it was. The routed top goes to fill, GDS and
sign-off with these misses. Not tried: the repair on placement estimates
after a global route, or ``repair_timing -skip_pin_swap``.

top-route-c: the routed top, scan, targets and flat timing
----------------------------------------------------------

The routed top of 2d0c9f0 was filled and streamed (``make top-gds``; the
SRAM cells stay empty in the stream). On its final netlist:

* ``make scan-sim-top``: SCAN PASS, 31,525 scan flops on 17 chains, 16 of
  1,876 to 1,878 flops on ``clk`` (the top's part and one tile chain each)
  and one of 1,496 on ``pclk``;
* ``make targets``: TARGETS PASS, SLVT 20.38% of the top's 157,334 cells,
  14.87% over the whole design, channels 11.796 to 11.844 um;
* the floorplan and scan check on the placed top (top-place-h) passed.

``make flat-timing`` on sign-off's netlists and parasitics of this top
and of the tile (FLAT FAIL)::

   Whole design          SS (ps)     FF (ps)
   worst setup                -73.6        74.9
   worst hold                   0.4       -32.3
   u_tile5      -73.6    117.5     334.3    197.2    128 u_bank3
   u_tile7       -2.2     89.2     381.2    190.8    128 u_bank5
   group                              pins   SS min   SS max   FF min   FF max
   top registers                     14973    369.7    524.0    244.1    360.0
   SRAM clock pins (estimate)            8    483.1    492.3    302.9    311.8
   tile registers                    15064    533.2    608.7    336.4    400.8
   spread at SS: 239.0 ps against 100 ps
   spread at FF: 156.7 ps against 100 ps

The balancing of the tree had brought the group means to 534 to 591 ps at
SS on placement estimates of the clock wires (``set_wire_rc -clock
-layer M5``). Routed, the top's registers arrive 60 to 170 ps earlier,
while the tiles' registers, behind the delay buffers put ahead of their
pins, stay near the target: the tile groups are now the late end of the
spread, and the balance has to be made on routed or global-route
parasitics. The two crossbar misses start at ``u_bank3`` (the westernmost pair, its
channel about 19 um from the west edge) and ``u_bank5`` (the second pair
from the east) and end at the southeast tiles. The table's largest-net column counts the capture
clock net, so it names a clock buffer for four tiles; that column needs
the clock nets left out.

Sign-off of top-route-c
-----------------------

``signoff run signoff/smu_top.toml --record`` on the routed top of
2d0c9f0 (the tile's PASS of 4e07bac under it), 41 minutes::

   SIGNOFF FAIL smu_top (not signed off): 18 passed; failed: equiv, rtl, structure, crossings, ir, drc, slack, clocks, electrical; open: size, goals
   figures: power_mw=194.47 setup_slack_ns=-0.02916 hold_slack_ns=-0.012081 wire_length_um=1.246e+06 cell_area_um2=19872

Passed: lock, placement, bench, design, grid, coverage, mutants, gatesim
(20 of 20), macros, parasitics, corners, power, LVS, exceptions,
constrained, sdc, routing and levels. The misses, each in
``signoff/pending``: slack and electrical (the ECO repair not run), one
clock pin's slew at TT, IR drop 15.7% on VDD and 3.0% on VSS, 585 DRC
markers of M6.W.2, the tiles' scan inputs in equiv and rtl, the RTL
comparison of ``u_map_in``'s entry arrays, and structure and crossings for
want of entries that now exist. The layout picture is
``runs/smu_top_route.png``.

Readings of top-route-c
-----------------------

IR drop. The grid script of top-route-c, run again in a probe on the same floorplan,
logged 28 warnings of this kind::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (321.3720 um, 33.2050 um) for VDD

The core's M5 straps stopped at the tiles' 2 um halo, which is also where
the rows are cut, so the VDD rail of the last row under each southeast
tile (y = 33.21 um) and of the channel between them lost its M2 to M5
vias and was fed along the rail from the vertical channel. Sign-off's
worst VDD drop (110 mV at 202.9, 33.2 um) falls 34 mV over the 70 um of
that row. The tile grid's halo is now 1 um, inside the rows' cut, and the
grid stage logs no PDN-0195.

Sign-off's drop at a tile is read at one node near its middle, which
takes the tile's whole 8.76 mW. With M8 straps 21.6 um apart, the tiles
whose middle lies under an M8 strap read 3.4 mV (VSS) and 10.9 mV (VDD),
the others 16 to 20.7 mV. A probe with OpenROAD's ``analyze_power_grid``
on the grid alone (only the tiles and banks drawing current, fed over the
M9 pins; its script is not kept in the repository) gave the same tile
figures for the old grid, and 3.9 to 6.9 mV for M8 straps of 0.544 um at
a 5.4 um pitch and M9 at 10.8 um, the grid that is now in the flow. The
probe is no sign-off figure.

DRC. The 585 M6.W.2 markers are the M6 landings of the M5 to M8 via
stacks, 0.054 by 1.574 um marker edges at every crossing of an M5 strap
with a 1.6 um M8 strap; M6 may be at most 640 nm across its direction.
With 0.544 um M8 straps the stacks' M6 landings are 7 cuts
(``VIA56_7_1_80_340``) tall, about 0.52 um.

Clock spread. Read from sign-off's parasitics, the balance script's
groups (the sinks of one leaf driver, or one tile with its view's 105.1
ps) arrive 491 to 562 ps at SS and the tiles 534 to 581 ps. The flat
script's 369.7 ps was ``u_cfg_sync/active[19]``, a register that the tree
builder left on a trunk net of the configuration's gated tree, beside the
buffers of that trunk. The tree stage now moves such a register to the
nearest leaf of its own tree. A pass of the balance script on global
routes was tried on top-route-c's database and dropped: there the groups
read 550 to 635 ps, against 491 to 581 ps extracted, and the 2,115 delay
buffers that it added cost 100 ps of setup (-132.5 ps).

ECO. A probe on the routed top of top-route-c started the incremental
global route on the guides kept in its database, without a new global
route, and repaired as the ECO stage now does::

   repair_design: 77 slew and 50 capacitance violations, 85 buffers in 125 nets, 13 resized
   setup at SS:   -29.1 ps, 56 endpoints  ->  -26.2 ps, 22 endpoints (21 cells resized)
   hold:          -12.1 ps, 1,054 endpoints  ->  +5.0 ps (910 buffers)

Its first detailed route stopped at 70% of the first pass with DRT-1231
(``u_cfg_sync/committed[607]/SI`` without an access point, next to new
cells). A second session that ran ``pin_access`` on the same database
before the detailed route finished the first pass without it, with 3,392
violations left for the later passes, and was stopped there for want of
time, so no repaired and routed top exists yet. The ECO stage now runs
``pin_access`` first at the top. The setup miss that is left is the map-stream
input path: ``map_tvalid`` passes 13 cells of write-enable decode in
``u_map_in`` (410 ps after its 420 ps input delay) to 1,024 entry
registers, and the last buffer drives 37 loads over the entry area. Sizing
does not reach it; a registered write pointer in the RTL would.

RTL comparison. Synthesis folds ``u_map_in``'s four 256-bit entries, an
unpacked array written by index, into two 512-bit words. The netlist's
``entry_data[1][k]`` is then the RTL's ``entry_data[2][k]`` and
``entry_data[0][256 + k]`` the RTL's ``entry_data[1][k]``, so the comparison
pairs the wrong registers, and the registers fed from the map data
downstream (bank write data, walker, crossbar, merge and match registers)
fall with them, as read from sign-off's list of unproved points. A packed
entry array would keep the names; it needs a new synthesis and layout and
has not been made.

top-route-d: the grid, the scan order and the tree fix
------------------------------------------------------

The top was rebuilt from its grid stage with the files of 634d0aa (the
synthesized netlist and the floorplan unchanged). Placement
(``make top-report``, top-place-i)::

   setup_wns_ss_ps        4.9
   hold_wns_ff_ps         -14.0
   cells                  143373
   slvt_cells             31415
   utilization_pct        61.7

The two ``scan_out`` paths that missed at -18.2 ps in top-place-h now
start at a top flop beside the port. The floorplan and scan check passes
on it: 16 chains of 935 or 936 top flops behind their tile chain, and the
``pclk`` chain of 1,496. The tree stage balanced 924 groups to 520 to
559 ps at SS on placement estimates with 1,638 delay buffers.

The first global route of top-route-d had no overflow::

   M6             2112424        238408           11.29%             0 /  0 /  0
   Total         12259079       2169327           17.70%             0 /  0 /  0

The new M8 straps left M6 with 0.8% less capacity than the old grid
(2,129,076). Repair at global route, with the 20% slew and load margins,
inserted 362 buffers in 205 nets; setup repair took the worst slack from
-61.4 ps (345 endpoints, the map-stream entry registers) to +0.3 ps, and
hold repair started on 2,629 endpoints at -21.3 ps and had not ended
after 35 minutes, when the session ended. The global-route database of
top-route-d was not written, and no detailed route, ECO, GDS or sign-off
of it exists.

top-route-e: the map queue and the scan input budget
----------------------------------------------------

The top was rebuilt from synthesis at 03b2a36. The map queue of
``smu_map_in`` writes the port beat to its first free entry in every
cycle, so ``map_tvalid`` reaches only the fill count (the setup miss of
top-route-c), and synthesis read the RTL with ``read_slang
--no-implicit-memories``. Placement (``make top-report``, top-place-j)::

   setup_wns_ss_ps        3.6
   hold_wns_ff_ps         -13.9
   cells                  142134
   slvt_cells             29984
   utilization_pct        61.5

No ``map_tvalid`` path is among the worst placed paths. The tree stage
joined each SRAM to a leaf of its own (a66f113) and removed that leaf's
dummy load, then balanced 941 groups from 457.4 to 635.8 ps to 541.9 to
635.8 ps at SS with 1,523 delay buffers; hold repair after the tree
inserted 10,118 buffers. The late end did not move: thirteen leaves near
(250, 110) um hang from ``clkbuf_6_47__f_clk_regs`` at (246, 32) um,
whose branch runs from (202, 32) um down to (213, 14) um and back::

   clock balance: late group clkbuf_leaf_549_clk_regs/Y 635.8 ps
   clock balance: late group clkbuf_leaf_550_clk_regs/Y 632.0 ps
   clock balance: late group clkbuf_leaf_561_clk_regs/Y 630.0 ps

Global routing had no overflow (17.15% of the resources, 1,470,540 um).
Setup repair there ended at -32.2 ps on one endpoint,
``u_tile3/scan_in[0]``. The timing of that path after the tree shows the
cause::

                      469.0 1038.2 v input external delay
     1   21.7  102.2   74.3 1112.4 v scan_in[6] (in)
   ...
                83.7   25.8 1384.4 v u_tile3/scan_in[0] (smu_tile)
                       28.6 1348.8   library setup time
                             -35.5   slack (VIOLATED)

Each chain now enters its tile straight from its port (89d4aab), and
the tile takes ``scan_in`` 469 ps after its clock, which the port's own
budget of 469 ps used up. The port budget in function mode is now
150 ps (17551c6), from the detailed route of top-route-e on. Hold repair
at global route, with a margin of 4 ps (03b2a36; 8 ps in top-route-d did
not end), took 1,251 endpoints from -32.6 ps to +4.0 ps with 1,387
buffers.

The RTL comparison, run alone by ``signoff run --only rtl`` on a
database of top-route-e's synthesized netlist, still failed: 774 of
16,368 registers differ. Without memories, synthesis names an array's
registers as one vector (``u_walker.e_rbase[100]`` for the RTL's
``e_rbase[3][22]``). With memories, its memory passes merged entries into
wider words and dropped constant bit columns (``dividend_low`` lost its
two low bits and the rest were renumbered). Mapping each array to
registers right after the RTL is read (``memory_collect`` and
``memory_map``, b21613a) keeps one register for each RTL bit, and the
same check on that synthesized netlist passes::

   PASS  rtl          7 of 7 items passed, 354 s
           note: not a full proof: 110 of 52695 compare points rest on 20000 random cycles

top-route-e keeps the netlist of 03b2a36, so its sign-off still runs
the RTL comparison on the vector names.

Detailed routing of top-route-e ended with no violation after 78
minutes on eight threads (peak 34.9 GB)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:24:28, elapsed time = 01:18:11, memory = 29209.41 (MB), peak = 34883.41 (MB)

The ECO stage read the extracted route at -6.8 ps setup and -27.0 ps
hold, inserted 37 buffers for 33 slew and 7 capacitance misses (10%
margins), sized one cell for setup (+0.9 ps) and inserted 1,436 hold
buffers (+5.0 ps). Its detailed route stopped in the second iteration,
after pin_access, on two registers that the repair had not touched::

   [ERROR DRT-1231] Pin u_bank1/sram_wdata\[37\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_walker/desc1\[180\]$_DFF_P_/SE does not have access point

Both sit beside new hold buffers. The stage now also reroutes the signal
nets of every cell that abuts a changed one in its row (5,955 nets here),
and if the router stops on DRT-1231 all the same, it releases the nets of
the cells that the log names and routes once more (9d4bdb6). The ECO
stage was run again from the routed database with that change. It made
the same 1,474 changes and released 5,955 more nets; its route had
12,976 violations after the first pass and 721 after the second, and in
the third the router named the same pin again::

   [ERROR DRT-1231] Pin u_bank1/sram_wdata\[37\]$_DFF_P_/D does not have access point

No neighbour of that register in its row had changed, but hold buffers
lie beside it in the rows above and below, so the stage now releases
those rows' neighbours too (cb46b05, not yet run). The run was stopped
there, before its retry, so that sign-off could read the route in the
time left. The retry has not been exercised.

Sign-off of top-route-e therefore read its detailed route without the
ECO repair. For that run only, the routed database was copied by hand
to ``eco.odb`` and the finish and GDS stages were made from it
(``make -o build/flow/top/eco.hash build/flow/top/smu_top.gds``); no
committed script does that copy.

top-route-f: registers by RTL bit and the moved leaves
------------------------------------------------------

top-route-f was built from synthesis in a second build folder with the
synthesis of b21613a (arrays mapped to registers after reading), the scan
budget of 17551c6 and the tree stage of 5cce22a, next to top-route-e.
Placement (top-place-k)::

   setup_wns_ss_ps        3.8
   hold_wns_ff_ps         -14.1
   cells                  141954
   slvt_cells             26864
   utilization_pct        61.6

The tree stage moved twenty late leaves up their own tree, from 10 to
42 um away, and the balance rounds then held the groups to 29 ps::

   clock balance before: 902 groups, mean arrival 448.1 to 556.6 ps at SS, 5th to 95th percentile 466.6 to 520.8 ps
   clock balance after moving late leaves: 902 groups, mean arrival 425.7 to 544.5 ps at SS, 5th to 95th percentile 464.9 to 521.1 ps
   clock balance after round 2: 902 groups, mean arrival 506.6 to 535.4 ps at SS, 5th to 95th percentile 508.9 to 525.3 ps

Hold repair after the tree inserted 8,577 buffers (10,118 in
top-route-e). Global routing had no overflow (17.69%, 1,508,939 um);
setup repair there reached +1.85 ps with no scan input among the misses,
and hold repair inserted 3,137 buffers and left -9.9 ps after the last
legalization, for the ECO stage. The tree fix was first tried on
top-route-e's tree database, where it moved eleven leaves and the rounds
reached 573.8 to 615.7 ps.

Sign-off of top-route-e
-----------------------

``signoff run signoff/smu_top.toml`` read top-route-e's detailed route
without the ECO repair (see above). Against top-route-c:

=======================  ==================  ============================
figure                   top-route-c         top-route-e (no ECO)
=======================  ==================  ============================
setup WNS at SS          -29.2 ps (84)       -6.8 ps (2)
hold WNS at FF           -12.1 ps (256)      -22.5 ps (433)
hold WNS at SS           -3.8 ps             -29.4 ps (``scan_in[13]``)
slew pins over at SS     59                  6
capacitance pins over    11                  0
IR drop VDD / VSS        15.7% / 3.0%        0.99% / 0.90%
DRC                      585 M6.W.2          passes (305 windows)
clock-pin slew at TT     60.9 ps (fail)      passes
port skew at SS          passes              65.3 ps against 46.9
equiv, macros            16 tile scan inputs passes
structure, crossings     missing entries     pass
RTL comparison           2,328 registers     774 registers
cells (sign-off count)   about 135,000       134,740
=======================  ==================  ============================

The hold misses at SS run from the ``scan_in`` ports into the tiles,
whose views ask 62 to 68 ps of hold at ``scan_in``. Hold repair at
global route left them; the ECO repair of the same run, which read the
worst hold of both corners at -27.0 ps and left +5.0 ps, did not reach
sign-off. The port-skew
miss is on six configuration registers of ``u_cfg_sync`` behind a clock
gate, clocked at 437.1 ps against the port registers' mean of 502.4 ps.
Flat timing (``make flat-timing``) of the same route: crossbar met at
both corners, clock spread 196.7 ps at SS and 104.3 ps at FF. The run ended in
SIGNOFF FAIL after 109 minutes (17 passed; power 195.22 mW). Besides
the misses above, ``levels`` failed because the tile's sign-off is older
than the change of ``rtl/smu_map_in.sv``, and ``record`` because the
figures of ``runs/signoff.csv`` are top-route-c's.

top-route-f: detailed route, ECO and legal placement
----------------------------------------------------

top-route-f continued from its global route (above) with the flow of
68ae8ad, then b873dd9 from the legalize stage on. Detailed routing
ended with no violation after 75 minutes on eight threads (peak
36.6 GB, 1,255,693 um)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:59:28, elapsed time = 01:14:56, memory = 30047.59 (MB), peak = 36600.79 (MB)

The ECO repair session read the extracted route at -40.0 ps setup (two
endpoints, ``u_tile3/op_data[94]`` worst, behind the crossbar) and
-13.8 ps hold (855 endpoints, ``u_bank4/u_sram/wd_in[112]`` worst). It
inserted 17 buffers and resized one cell for 25 slew and 7 capacitance
misses at 10% margins, resized four cells for setup (two up, two to
another threshold flavour; +13.8 ps on the repaired paths) and inserted
911 hold buffers (+5.0 ps); 933 cells were new, resized or moved::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -40.044 |   -53113.9 |      -43.5 |      2 | u_tile3/op_data[94]
   final |       0 |       4 |        0 |      0 |     0 |    +0.0% |   13.843 |   -53070.5 |        0.0 |      0 | u_tile3/op_data[84]
   0 |       0 |       0 |            0 |    +0.0% | -13.810 | -432.459 | u_bank4/u_sram/wd_in[112]
   final |       0 |     911 |            0 |    +0.1% |   5.001 |   0.000 | u_walker/m1_diff[0]$_DFF_P_/SI

A route on top of the old wires had stopped on DRT-1231 at top-route-e,
and a probe on the routed tile showed the same with only the nets of two
registers released: 12 minutes in, the router named a pin of a third,
untouched register (``u_query/g_walk[1].g_half[1].data[38]`` SE). The
ECO route therefore takes up every wire and routes the whole design
again from the guides, in a session of its own (68ae8ad); the same probe
on the tile routed clean in 15 minutes that way. On top-route-f it took
80 minutes (peak 35.0 GB) and ended with no violation (1,256,800 um).

The finish stage then stopped on ``check_placement``: the repair session
had locked every cell that existed before it, resized ones too, and two
wider masters overlapped their neighbours (``u_bank2/_1198_`` INVx1 to
INVx2 under ``u_bank2/_1788_``, 0.054 um; ``u_xbar/_25697_`` NAND3x1 to
NAND3x2 under ``u_xbar/_25704_``, 0.324 um). The repair session now
locks only cells whose master is unchanged, and a legalize stage between
ECO and finish moves the cells that ``check_placement`` names, all
others locked, and routes their nets again (b873dd9). On top-route-f it
moved the four cells by 0.4 um in all and released 12 nets; the
incremental route went from 146 violations after its first pass to none
in its sixth, 44 minutes (peak 36.4 GB), without DRT-1231. Finish and
GDS then passed.

The global-route map of top-route-f (``make top-congestion``, demand by
20 um bin from the guides), read after its detailed route had ended:
no bin overflows; the fullest are on M2 at 120 to 180 um in x and 80 to
120 um in y, up to 85.3%, and the L's inner corner stays at 62.5% or
less::

   M2      120..140   100..120    85.3
   M2      140..160   100..120    83.5
   M7      100..120   240..260    79.4
   M6       40..60     20..40     76.9
   inner corner, 140 to 200 um in x and y
   M2      140..160   140..160    62.5

Sign-off of top-route-f
-----------------------

``signoff run signoff/smu_top.toml -j 8 --record`` on top-route-f (54
minutes) ended ``SIGNOFF OPEN smu_top (not signed off): 24 passed; open:
size, slack, clocks, electrical, goals``. Against top-route-e:

=======================  ============================  ============================
figure                   top-route-e (no ECO)          top-route-f
=======================  ============================  ============================
setup WNS at SS          -6.8 ps (2)                   -6.7 ps (1)
hold WNS at FF           -22.5 ps (433)                -2.1 ps (1)
hold WNS at SS           -29.4 ps (``scan_in[13]``)    -3.9 ps (1, scan path)
slew pins over at SS     6                             2 (leaf clock buffer inputs)
capacitance pins over    0                             1 (46.73 fF against 46.08)
clock-pin slew at TT     passes                        72.0 ps on 3 pins against 60
port skew at SS          65.3 ps against 46.9          24.4 ps (passes)
RTL comparison           774 registers                 passes (7 of 7)
IR drop VDD / VSS        0.99% / 0.90%                 0.99% / 1.14%
DRC                      passes (305 windows)          passes (305 windows)
levels, record           fail                          pass, figures written
power                    195.22 mW                     194.99 mW
cells (sign-off count)   134,740                       133,909
=======================  ============================  ============================

The setup miss is ``u_bank3/rdata[84]`` to ``u_tile3/op_data[84]``, one
of the two crossbar endpoints that the ECO repair session sized from
-40.0 ps to +13.8 ps before the reroute. The hold miss at every corner is
one scan path, ``u_bank4/sram_wdata[79]`` to ``u_bank5/sram_wdata[82]``
SI, which the repair had left at +5 ps or more. The slew misses are the
inputs of ``clkbuf_leaf_2_clk_regs`` and ``clkbuf_leaf_3_clk_regs``,
both on ``clknet_6_33__leaf_clk_regs`` (325.7 ps at SS, 331.7 ps at
FF); the ECO repair does not touch clock nets. The clock-pin slew miss
is on three ``u_cfg_sync`` registers on the leaf net
``clknet_leaf_3_u_cfg_sync/pending_clk`` behind the configuration's
clock gate. Sign-off's own clock skew figure is 114.5 ps (top
registers, at SS).

Tile figures in ``runs/signoff.csv`` are from the tile's run on e515b60,
equal to those of 4e07bac; the top's are from this run.

Crossbar table of top-route-f: longest net
------------------------------------------

The crossbar table of ``make flat-timing`` named the clock buffer
output ``clkbuf_6_33__f_clk_regs/Y`` (71.12 fF) as the largest net of
every tile. The column took the largest total capacitance among the
pins of each tile's worst paths, and with propagated clocks those pins
include the launch and capture clock paths, so a clock net won. The
netlists carry no wire length, so a length was not measured at all.

The sta session now takes the pins that lie both in the fanout of the
1,024 bank read registers and in the fanin of a tile's 128 input
registers. These are the data paths of the crossbar cycle alone, so no
clock net can enter. A net that enters a tile is one net with a part in
each level. A new openroad step (``flow/flat_wires.py``) reads each
part's routed wire from the top's routed database or from the tile's,
and the table adds the parts. The table fails when a part is missing,
unrouted, not a signal net, or driven by another pin than the netlist
gives. The wire capacitance is the flat net's as annotated from both
SPEF files. The two SPEF files of each level are identical (the kit has
one RC set), so the capacitance is the same at SS and FF.

On top-route-f's sign-off netlists and parasitics, with the routed top
database of the same run and the tile database exported by the tile's
sign-off, the session found 19,006 data nets. Of these, 3,541 lie on
the paths of all eight tiles::

   u_tile5    290.43   55.61   55.61  place10554/Y                 net10554               1
   u_tile4    181.77   32.62   32.62  u_xbar/place12806/Y          u_xbar/net12806        8

The longest net, ``net10554`` into ``u_tile5/op_data[13]``, has 280.74 um
in the top database and 9.69 um inside the tile. Its routed segments in
the top's DEF add up to 280.67 um.

=======  =======================================  ===========================================
tile     largest net before                       longest net after
=======  =======================================  ===========================================
u_tile0  71.12 fF, ``clkbuf_6_33__f_clk_regs/Y``  211.2 um, 31.92 fF, ``place10096/Y``
u_tile1  same                                     279.9 um, 52.30 fF, ``place10280/Y``
u_tile2  same                                     211.8 um, 35.64 fF, ``place10481/Y``
u_tile3  same                                     254.5 um, 58.48 fF, ``place10203/Y``
u_tile4  same                                     181.8 um, 32.62 fF, ``u_xbar/place12806/Y``
u_tile5  same                                     290.4 um, 55.61 fF, ``place10554/Y``
u_tile6  same                                     181.8 um, 32.62 fF, ``u_xbar/place12806/Y``
u_tile7  same                                     220.9 um, 41.66 fF, ``place10541/Y``
=======  =======================================  ===========================================

The slack columns did not change. They now give setup and hold at both
corners, each with its source bank. The table still ends in FLAT FAIL,
because ``u_tile3`` misses setup at SS by 23.0 ps and the clock spread
is 120.2 ps at SS and 108.8 ps at FF.

``make flat-timing-fault`` adds a second planted fault. A copy of the
top database loses the wire of the net into ``u_tile5/op_data[13]``,
and the table then fails with::

   1 crossbar nets have no routed length, first crossbar net of place10554/Y to u_tile5: net10554 is unrouted in the top database

Without that check the table would have shown the next net of
``u_tile5`` (287.7 um, ``place10573/Y``) as its longest. The wire of a
net counts its segments only, so vias are not in the length. Nets inside
a tile count only on the crossbar paths, from its ``op_data`` pins to its
input registers.
