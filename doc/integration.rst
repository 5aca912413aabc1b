SUWANNEE-SMU integration
========================

SUWANNEE-SMU is delivered as one hard block, ``smu_top``, for the
northwest, southwest and southeast quarters of a 388.8 um square. The
northeast quarter (194.4 um square) is left to the camera interface
block, whose two edges there abut the block along its notch. The block
contains eight placements of the scoring tile ``smu_tile`` and eight
``fakeram_256x128`` macros. It has one supply (``VDD``, ``VSS``), two
clocks (``clk``, ``pclk``) and two asynchronous resets (``rst_n``,
``presetn``). Its signals are routed on M1 to M7, and M8 and M9 carry its
grid.

The figures on this page come from the runs that they name, most of them
from release 1.0, the build of 3ba167f, and its sign-off (``runs/top.rst``).

Outline and keep-outs
---------------------

The die is the L of 388.8 um by 388.8 um without its northeast quarter,
with the origin at the southwest corner. The core polygon lies 1.08 um
inside every edge of the L. The floorplan puts an obstruction on M1 to
M9 over the whole notch, so no wire of the block enters it, and the M9
supply straps under the notch end 1 um below it.

The abstract (``smu_top.lef``) has the bounding box of the L as its size
and blocks every layer from the wells to Pad over the L alone. The notch
is free of blockage on every layer, so the camera interface block is
placed inside the abstract's bounding box, against the notch edges.
No SoC cell or wire may enter the L, and the block offers no
feed-through.

=============================  ==================================================
edge                           pins
=============================  ==================================================
west, y = 0 to 388.8 um        map and keypoint streams on M4 above the bank row
south, x = 0 to 388.8 um       clocks, resets, matches, APB and scan on M5, under
                               the southeast tiles
notch, x = 194.4 um            none
(y = 194.4 to 388.8 um)
notch, y = 194.4 um            none
(x = 194.4 to 388.8 um)
north of the west leg          none
east of the south leg          none
=============================  ==================================================

Pin map
-------

Pins were read from top-route-h's routed database with ``make pin-map``
(``flow/pin_map.tcl``); the release build's floorplan equals
top-route-h's byte for byte. Each signal pin is a 0.024 um by 0.24 um shape on
the die edge, and the positions are the pins' centres along their edge.
The pin placement is fixed by ``flow/top_floorplan.tcl`` and does not
change with the route.

=====  =====  ===================================================  ====  ===================
edge   layer  ports                                                pins  along the edge (um)
=====  =====  ===================================================  ====  ===================
west   M4     ``map_tdata[255:0]``                                 256   y = 92.17 to 181.74
west   M4     ``map_tlast``, ``map_tready``, ``map_tuser[15:0]``,  19    y = 182.08 to 188.41
              ``map_tvalid``
west   M4     ``kp_tdata[255:0]``                                  256   y = 198.40 to 282.30
west   M4     ``kp_tid[3:0]``, ``kp_tlast``, ``kp_tready``,        55    y = 282.64 to 300.40
              ``kp_tuser[47:0]``, ``kp_tvalid``
south  M5     ``clk``                                              1     x = 201.18
south  M5     ``rst_n``                                            1     x = 206.41
south  M5     ``match_tdata[63:0]``, ``match_tlast``,              67    x = 212.41 to 248.41
              ``match_tready``, ``match_tvalid``
south  M5     ``pclk``, ``presetn``, ``apb_*``                     83    x = 252.40 to 276.40
south  M5     ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``   35    x = 286.38 to 320.41
=====  =====  ===================================================  ====  ===================

Within each group the pins follow the dictionary order of their names,
so a bus runs from bit 0 northward on the west edge and eastward on the
south edge. Neighbouring pins lie 0.336 um apart on the west edge and
0.288 um to 1.0 um apart on the south edge. The ports' meanings are
those of the interface description (``interface.rst``).

Clocks
------

``clk`` is the SoC's distributed LPDDR5X-8533 command clock, and the
map, keypoint and match streams are synchronous to it, so no stream
crosses a clock domain at the boundary. ``pclk`` is the APB clock,
asynchronous to ``clk``. The block builds its own tree from each clock
pin.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The SoC must therefore balance its
clock tree with the block's clock pin as a sink whose insertion delay is
that mean arrival, as the top does for its tiles. The table gives it
from the release sign-off of the top.

=========  =====================  ========  ===========  ==================================
clock      pin                    function  scan shift   mean arrival at registers,
                                                         SS / TT / FF (ps)
=========  =====================  ========  ===========  ==================================
``clk``    south, M5, x = 201.18  938 ps    10 ns        506.7 / 390.0 / 324.5
``pclk``   south, M5, x = 252.40  10 ns     10 ns        198.9 / 145.2 / 115.6
=========  =====================  ========  ===========  ==================================

Flat timing of both levels (``make flat-timing``, release build) gives the
spread of the ``clk`` arrivals around that mean.

=============================  ==============  ==============
registers                      SS (ps)         FF (ps)
=============================  ==============  ==============
top registers (14,957)         482.4 to 534.9  312.7 to 362.4
SRAM clock pins (estimate)     500.1 to 523.4  319.3 to 347.7
tile registers (15,064)        497.1 to 536.0  306.2 to 349.5
=============================  ==============  ==============

The block assumes a setup uncertainty of 28 ps and a hold uncertainty of
8 ps on both clocks, with 5% on-chip variation. The spread above is
within the block's own target of 100 ps through the hierarchy.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is
synchronized inside the block in its own domain, in assertion as well as
in release, so the SoC can drive them from any domain. The registers
behind the synchronizers reset synchronously, so the clocks must run
while a reset is asserted, for at least the minimum length.

===========  ===========================  ==================================
reset        minimum length               effect alone
===========  ===========================  ==================================
``rst_n``    64 ``clk`` cycles (60 ns)    the core loses its keypoints,
                                          matches, map rows and
                                          configuration, and takes the
                                          committed configuration again
                                          from the APB side afterwards
``presetn``  4 ``pclk`` cycles (40 ns)    the APB registers return to their
                                          reset values, and the core keeps
                                          matching
===========  ===========================  ==================================

The specification (Resets) gives the behaviour in full. Inside the block
each reset port is bounded to one ``clk`` cycle (938 ps) to its
synchronizers and has no hold check.

Port budgets
------------

Each budget is the part of the cycle that lies outside the block,
counted from the mean clock arrival of the table above. An input delay
is the time that the SoC takes before the pin, and an output delay is
the time that it needs after the pin. Every minimum delay is 0 ps, so an
input must not change at the pin before the mean arrival of the edge
that launches its next value, and an output changes no earlier than the
mean arrival of the edge that launches it. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_L`` and outputs with a load of 4 fF. The SDC files and
sign-off's port entries (``signoff/smu_top.toml``, the top's limits) give
the same figures.

===================  ================================================  =====  ========  ==========
group                ports                                             clock  function  scan shift
===================  ================================================  =====  ========  ==========
map stream           ``map_tvalid``, ``map_tdata``, ``map_tuser``,     clk    420 ps    5 ns
                     ``map_tlast`` in, ``map_tready`` out
keypoint stream      ``kp_tvalid``, ``kp_tdata``, ``kp_tuser``,        clk    420 ps    5 ns
                     ``kp_tid``, ``kp_tlast`` in, ``kp_tready`` out
match stream         ``match_tvalid``, ``match_tdata``,                clk    375 ps    5 ns
                     ``match_tlast`` out, ``match_tready`` in
APB                  ``apb_*``                                         pclk   5 ns      5 ns
scan enable          ``scan_en``                                       both   held low  5 ns
scan chains 0 to 15  ``scan_in[15:0]``                                 clk    150 ps    5 ns
scan chains 0 to 15  ``scan_out[15:0]``                                clk    469 ps    5 ns
scan chain 16        ``scan_in[16]``, ``scan_out[16]``                 pclk   5 ns      5 ns
===================  ================================================  =====  ========  ==========

The scan ports carry no data in function mode, where ``scan_en`` must be
held low. ``scan_in[15:0]`` keep only 150 ps because each chain runs from
its port straight into a tile, which takes it 469 ps after its clock.

The SDC files source the sign-off command's ``sdc.tcl`` (installed with
``signoff`` 1.6d) to set each budget against the mean clock arrival. A
timing run without that file must give the same delays against the clock
with the mean arrival above as its latency.

Scan
----

Full scan uses ``SDFHx1`` flops on 17 chains. In shift mode ``scan_en``
is high, both clocks run at 10 ns (100 MHz), and every port has a budget
of 5 ns. ``scan_en`` also drives the test enable of every clock gate. It
changes only while the clocks run at the shift period, so shift mode
times its paths to every scan flop and clock gate against both clocks
with its 5 ns budget, and function mode holds it low.

=======  ========  ================  =================  ===================
chains   clock     in                out                flops (release)    
=======  ========  ================  =================  ===================
0 to 15  ``clk``   ``scan_in[j]``    ``scan_out[j]``    1,875 to 1,877 each
16       ``pclk``  ``scan_in[16]``   ``scan_out[16]``   1,496
=======  ========  ================  =================  ===================

Chain ``j`` of 0 to 15 enters tile ``j / 2`` straight from
``scan_in[j]``, leaves it at that tile's scan output, and then runs
through top ``clk`` flops to ``scan_out[j]``. The flop counts are from
the scan shift simulation of the release build's routed netlist (``make
scan-sim-top``, SCAN PASS). No ATPG patterns have been made, and capture is not simulated.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. They are upright
M9 straps of 1.6 um at a pitch of 10.8 um, with VDD centres at x = 11.48
+ 10.8 k um (35 straps) and VSS centres at x = 6.08 + 10.8 k um (36
straps). Straps over the west leg run from y = 1.07 to 387.73 um, and
those over the south leg east of x = 194.4 um end at y = 193.4 um. The
SoC grid connects to them from above or on M9.

Inside, the grid has M1 and M2 rails, M5 straps of 0.12 um at 5.4 um
(the tiles' own supply pins), M8 straps of 0.544 um at 5.4 um and the M9
straps (specification, Power grid).

The requirements allow a static IR drop of 3% per rail, shared out as 1%
in the tile and 2% in the top. Sign-off counts 6 mW for every SRAM macro
and feeds the top at its M9 pins. Any drop of the SoC's grid
ahead of those pins comes on top of the block's budget.

=====================  ==============================  ========================
figure                 value                           run
=====================  ==============================  ========================
IR drop, top           1.02% (7.11 mV), worse rail     release sign-off
IR drop, tile          0.25% (1.74 mV)                 release sign-off
power on the workload  201.5 mW, of which 142.2 mW     release sign-off   
                       in the tiles and SRAMs
=====================  ==============================  ========================

Registers
---------

The APB register map, the access rules and the error responses are given
in the interface description (Registers), which is the reference for
software and for the SoC's address decoder. The block takes 12 address
bits and ignores ``apb_paddr[1:0]``.

Hand-off views
--------------

``make handoff`` copies the views of both levels from the build that
sign-off read (``build/flow`` and ``build/signoff``) into
``build/handoff``, with a ``MANIFEST`` that gives each file's size,
SHA-256, the commit at which the build's finish stage ran, the sign-off
verdict of its level read from ``build/signoff/NAME/report.json``, whether
sign-off read that file (or the database that it was written from), and
its source. The target has no prerequisites, so it never starts a flow
stage. It fails before it copies anything when a file or a verdict is
missing, when a verdict is not PASS, and when a file differs from the one
that sign-off read (``make handoff-fault`` plants the last three). The variables
``HANDOFF_FLOW``, ``HANDOFF_SIGNOFF`` and ``HANDOFF_OUT`` point it at
another build.

==============================================  ============================================  ===================
file                                            content                                       kept in ``views/``
==============================================  ============================================  ===================
``smu_top.gds``, ``smu_tile.gds``               layouts, with the tiles merged into the top   no
                                                and the SRAM cells empty
``smu_top.lef``, ``smu_tile.lef``               abstracts with pins, supply straps and        yes
                                                blockages over the whole outline
``smu_top.v``, ``smu_tile.v``                   routed netlists without fill, decap and tap   no
                                                cells
``smu_top_physical.v``,                         routed netlists with every cell and its       no
``smu_tile_physical.v``                         supply pins, written from the routed
                                                database by ``write_verilog``
``smu_tile_ss.lib``, ``smu_tile_ff.lib``        tile timing models at SS and FF, with the     yes
                                                tree's insertion delay as clock-tree path
                                                arcs
``smu_tile_tt.lib``                             tile timing model at TT                       no
``smu_top_func.sdc``, ``smu_top_shift.sdc``,    constraints of function and scan shift mode   in ``constraints/``
``smu_tile_func.sdc``, ``smu_tile_shift.sdc``
``smu_top_ss.spef``, ``smu_top_ff.spef``,       the top's parasitics as sign-off extracted    no
``smu_top_tt.spef``                             them, equal at every corner because the kit
                                                has one RC set
``MANIFEST``                                    the list of files with hashes and verdicts    yes
==============================================  ============================================  ===================

The text views that stay small are kept in ``views/``, and sign-off's
``rebuilt`` check compares the abstracts and the tile's SS and FF
Liberty there with those of a fresh build. The top's abstract is written
by ``make top-views`` (``flow/top_abstract.tcl``), which ``make signoff``
runs, and ``make handoff`` writes it from the routed database when the
build has none. GDS, netlists and SPEF are too large to keep, so they
are made by ``make handoff`` and named in the manifest by their hashes.
``views/`` holds the abstracts and the manifest of release 1.0, whose
release sign-off's ``rebuilt`` check compared them with the fresh build
(tile 3 of 3, top 1 of 1). Its SS and FF Liberty of the tile are those
that the current ``flow/views.tcl`` and ``flow/view_tables.py`` write
from the routed tile of the release-1.2 build (a83180d, whose tile
equals release 1.0's), so the manifest's hashes of those two files are
not theirs.

Open items
----------

Both levels pass sign-off. The items below stay open, and the README
lists them too.

==========================  ================================================  ==========================
item                        figure                                            run
==========================  ================================================  ==========================
tile views                  ``make view-compare`` fails on the release        ``make view-compare`` of
                            build, 18 misses: inputs read up to 2.3 ps        b8a6491 on the release
                            kinder for setup, ``scan_in`` 5.5 ps in shift     build, ``runs/top.rst``,
                            mode; hold through ``res_*`` reads at most        ``signoff/pending``;
                            2.7 ps kinder than flat (28.9 ps on               wrapper runs in
                            top-route-h); ``res_*`` and ``scan_out`` setup    ``runs/views.rst``
                            up to 15.3 and 14.5 ps harsher; input hold
                            never kinder, at most 4.2 ps harsher. The
                            views and the flat reference changed after
                            a83180d (clock to output, clock pin range,
                            port-net coupling); in a wrapper around the
                            tile no check then reads more than 1.00 ps
                            kinder; not yet compared on a routed top
hold margins                worst hold +2.7 ps at FF in flat timing, inside   ``make flat-timing`` and
                            ``u_tile6`` on a scan path; the tile alone        the release sign-off
                            +2.1 ps
clock balance chains        the ECO stage puts each delay chain beside its    ECO and patch stages of
                            leaf; on a leaf 113 um from its driver the wire   the release build,
                            into the chain read 71.6 ps at FF, and the patch  ``runs/top.rst``
                            stage's 401 hold buffers cover the skew
SRAM model                  timing rests on the kit's typical-only            every run
                            ``fakeram_256x128`` view with a 10% derate, so
                            bank paths are estimates, and the macro has no
                            layout, so its cells are empty in the GDS
LVS                         traces metal to the pins of every macro and       the release sign-off
                            does not check inside the tiles
mutants without a test      the tile's two survivors are equivalent at its    sign-off of both levels
                            ports (specification, Pipeline)
own checks                  the scan shift simulation carries no timing, and  ``make scan-sim-top``,
                            the four-state check covers one reset sequence    ``make xcheck``
hash of GDS and SPEF        the GDS headers and the SPEF ``*DATE`` line       the build of 3ba167f
                            carry their write dates, so the manifest's        against that of ff4c671
                            sha256 of these files differs between builds of   (``strmcmp``, ``cmp``)
                            the same commit; the layouts and parasitics are
                            equal
==========================  ================================================  ==========================
