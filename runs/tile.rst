Tile runs
=========

Synthesis and the choice of PRODUCTS
------------------------------------

ORFS synthesis of ``smu_tile`` (``flow/synth_tile.mk``: LVT first, SLVT
allowed, no adder map, ``-noabc``, hierarchical) gave 19,816 cells and
2,486 um2 of cells at ``PRODUCTS = 16``, 22% of it in flip-flops. A
generic Yosys synthesis of the same RTL gave 16,810 cells at 16 and 12,765
at 8. The ASAP7 count at 8 was not run. The specification's estimate is
22,000 cells, so 16 is the nearer setting as well as the only one that
keeps the 24-cycle slot, and it is the value built.

::

       19816 2.49E+03 cells
   Chip area for top module '\smu_tile': 2486.167020
     of which used for sequential elements: 549.082800 (22.09%)

Placement
---------

The tile was placed from commit c4032fa (``make tile-report``). The
outline comes from 58% utilization, and every signal pin is on the west
edge near the north end, on M4 and M5.

::

   setup_wns_ss_ps        2.7
   setup_tns_ss_ps        0.0
   hold_wns_ss_ps         11.0
   hold_wns_ff_ps         -0.3
   hold_tns_ff_ps         -0.4
   cells                  19885
   slvt_pct               10.2
   core_area_um2          4556.2
   utilization_pct        58.7

The worst paths are the softmax rescale (``weight_walk`` to
``scale_position_low``, 22 levels), the S x w and P x w partial products
of the two-cycle update loop. They meet by 2.7 ps with ideal clocks. The
clock tree and routing will take some of that, and the loop has no stage
left to split without a third cycle per sample, so this is the first path
to watch after clock tree synthesis. Hold at FF misses by 0.3 ps on two
endpoints before any hold repair, which the clock tree stage does.

``flow/check_floorplan.tcl`` on this database reports the utilization,
the two scan chains (942 and 941 clk flops) and passes. The same check
run on a copy with ``res_valid`` moved to the east edge fails with
``tile pin res_valid is on the east edge`` (``make
check-floorplan-tile-fault``).

Not run: clock tree, routing, GDS, and sign-off beyond ``--early``.

Clock tree and routing
----------------------

The tile was carried from placement to GDS by ``make tile-final
tile-gds tile-views`` (stages ``cts``, ``groute``, ``droute``, ``eco``,
``finish``). Three runs decided the flow.

The first tree run put a chain of 14 hold buffers and 30 slew buffers in
series on ``scan_en``. The flow timed ``scan_en`` from the clock edge,
so every SE pin missed hold by the tree's 170 ps latency, and the setup
of the same path then failed by 180 ps at the function period::

   u_softmax/compare_difference[11]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1032.63 1213.24 -180.61 (VIOLATED)

The flow now times ``scan_en`` against the mean clock arrival and leaves
its setup to the shift mode, which sign-off times at 10 ns. The next run
routed with WNS -8.5 ps after global routing and 0 violations after
detailed routing. Sign-off of that layout, built from the flow files before 4e07bac, then failed
its routing check with about 9,800 Min_Area and corner-spacing markers,
because the ECO stage wrote its database after ``extract_parasitics``,
which drops the router's patches, and the report's picture overwrote the
DEF that the GDS is streamed from. Its setup failed at SS by 10.2 ps on
``op_data[52]`` behind four hold buffers, placed there by a hold margin
of 10 ps at FF.

With extraction in a session of its own, the picture on its own DEF and
a hold margin of 4 ps (4e07bac)::

   setup_wns_ss_ps        16.1
   hold_wns_ff_ps         2.1
   cells                  20803
   slvt_pct               9.7
   utilization_pct        61.0
   hold_buffers           802
   port_hold_buffers      494

=====================  ========  =================  ==========
figure                 place     route, 10 ps       route, 4 ps
=====================  ========  =================  ==========
setup WNS at SS (ps)   +2.2      -10.2 (sign-off)   +16.1
hold WNS at FF (ps)    +0.1      +8.1               +2.1
cells                  19,692    21,233             20,803
router violations      .         0                  0
=====================  ========  =================  ==========

The tile's clock tree has 92 to 119 ps of insertion delay at SS and 56
to 68 ps at FF, which its timing views carry as clock-tree path arcs of
``clk``. The abstract's blockages now cover the whole outline on M1 to
M5, so the abstract does not change with the tile's routing.

Hold repair at FF costs 802 buffers, 494 of them between the tile's input
ports and their registers, since the crossbar's operands have a minimum
input delay of 0 ps at the mean clock arrival.

Sign-off
--------

``signoff run signoff/smu_tile.toml --record`` on the layout of 4e07bac
gave ``SIGNOFF PASS smu_tile`` (26 checks passed; frozen, macros,
antenna, rebuilt, levels, goals and faults not applicable) and wrote
``runs/signoff.csv``::

   setup_slack_ns=0.016121 hold_slack_ns=0.00213 power_mw=8.7604
   synth_cells=19713 cell_area_um2=2755.9 wire_length_um=69960

DRC ran on 36 of the die's 49 windows, as the command draws them, and
10,836 markers lie in the 12 rules that stock blocks break too. The scan
shift simulation of the routed netlist (``make scan-sim-tile``) gives
SCAN PASS on both chains (942 and 941 flops).

Rebuild at 298a62a
------------------

The flow's thread count became a per-level setting (four for the tile,
eight for the top) and the global-route and tree scripts gained top-only
settings, so every tile stage ran again from its floorplan (``make
tile-final tile-gds tile-views`` in a separate checkout of 298a62a). The
final DEF, the netlist, the abstract and the three Liberty views came out
byte for byte equal to those signed off at 4e07bac, and ``strmcmp`` found
the two GDS files equal in layout (they differ in their header dates);
only the SPEF's header date differed. The sign-off of 4e07bac therefore
stands for the tile of this commit.

release-1.2 at a83180d
----------------------

A fresh clone of a83180d ran ``make -j2 signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=8`` from an empty build folder. The tile's RTL and flow are
those of release 1.0, so its databases and views came out as before: the
``rebuilt`` check found the committed LEF and SS and FF Liberty equal to
the build's, and ``record`` found all 15 figures within their tolerance.
Only shift mode is new (``scan_en`` free with its 5 ns budget).

::

   SIGNOFF PASS smu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

``lock`` was not applicable, since the clone had no copy of the locked
limits beside it to compare with; one was put there for the later
sign-off runs of this build.

=============  ============  ============  ============
figure         SS            TT            FF
=============  ============  ============  ============
setup, func    +16.1 ps      +78.7 ps      +110.6 ps
hold, func     +12.5 ps      +7.6 ps       +2.1 ps
setup, shift   +3,975.3 ps   +4,237.3 ps   +4,376.4 ps
hold, shift    +12.5 ps      +7.6 ps       +2.1 ps
=============  ============  ============  ============

The timed endpoints rose from 7,672 to 9,559, the 1,883 flop ``SE`` pins
and 4 clock-gate test enables that ``scan_en`` now reaches, and the
exceptions fell from 2 to 1 (the shift mode's case analysis). IR drop is
0.25% (1.74 mV) and power 8.72 mW, as before. Stage seconds: synthesis
89, floorplan 10, grid 21, scan 10, global placement 102, scan stitch 13,
placement 35, tree 56, global route 198, detailed route 1,284, ECO 60,
patch 62, swap 69, legalize 22, finish 23 (the machine also ran the top's
bench and mutation runs at the time).
