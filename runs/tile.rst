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
