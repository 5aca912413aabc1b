Tile timing views
=================

The top of top-route-f is signed off through the tile's Liberty views,
and flat timing of the same layouts disagreed with them. At SS the
crossbar path from ``u_bank3/rdata[84]`` into ``u_tile3/op_data[84]``
read -23.0 ps flat and -6.7 ps at sign-off. At FF the hold path from
``u_xbar/op_query[4]`` into ``u_tile4`` read -14.7 ps flat and passed at
sign-off (+6.3 ps). The views that sign-off read were written by
``flow/views.tcl`` of f94929b from the routed tile, and the same script
writes them again byte for byte from ``build/flow/tile/final.odb``.

Causes
------

The view session ran ``extract_parasitics`` and then
``write_timing_model`` without reading the extracted SPEF back, so the
timer saw pin capacitance alone. In a session that repeats it, the tile's
input path has no wire delay and every load is a bare pin::

   0.5    8.8    1.4  819.2 v op_data[84] (in)
          8.8    0.0  819.2 v hold1862/A (BUFx2_ASAP7_75t_L)
   0.5    8.8   20.7  839.9 v hold1862/Y (BUFx2_ASAP7_75t_L)

The view gave ``clk`` 4.52 fF and ``op_data[84]`` 0.52 fF, against
9.46 fF and 2.46 fF extracted, and the capture latency of
``input_data[84]`` was 97.2 ps against 126.2 ps. The technology LEF gives
the cuts no resistance either. With the kit's cut resistances set before
extraction, the view's SPEF equals sign-off's tile SPEF except for name
escapes.

``write_timing_model`` leaves out ``set_timing_derate``. Models written
with the SDC's derates, with the clock derates swapped and with no
derates were byte for byte equal, so no check carried the tile's 5% on
its own data path and clock tree. On ``op_data[84]`` at SS that is about
12.4 ps of setup (5% of 110 ps of data and 138 ps of clock), and the same
on hold.

Every check was a scalar at the slew of the SDC's BUFx2 driver, about
9 ps without wires and 20 ps with them, while the top drives
``u_tile3/op_data[84]`` at 192.5 ps (sign-off report) and its first
buffer sees 213.3 ps flat. That buffer takes 47.5 ps flat and 26.0 ps in
the view session. The driver's own delay (8.0 ps at 2.5 fF) was also
counted into each input arc, though the top times its own driver into
the pin.

A Liberty pin has one capacitance, and ``write_timing_model`` gives the
larger end of the extracted range. The top then drove the tile's clock
pin with 9.8 fF instead of the 8.8 fF that the early path sees flat, and
clocked the tile 3 ps late for setup (``clkbal_1133`` 26.7 ps against
23.7 ps on the path into ``u_tile2/op_data[47]``).

Fix
---

``flow/views.tcl`` now sets the cut resistances, writes and reads back
the SPEF, reads the function constraints with ``scan_en`` free and no
port drivers, and measures each check from the worst path of each input
edge with the tile's derates, at 4 clock slews and 6 input slews.
``flow/view_tables.py`` joins these into 2-D check tables, takes the
clock-to-output arcs from ``write_timing_model`` (without derates, since
the top derates them) with the clock slew as a second index, and gives
each input its extracted load as a capacitance range.
``constraints/smu_tile_func.sdc`` sets no drivers when views are written.
The views now also carry a setup check on ``scan_en``, which the flow's
setting had removed.

Comparison
----------

``make view-compare`` on sign-off's netlists and parasitics of
top-route-f and the tile, with the new views written from
``build/flow/tile/final.odb``; the old views are the ones that sign-off
read, timed by the same view sessions against the same flat timing.
Figures are the largest difference of the slack through a tile pin,
view minus flat (positive is kinder), in function mode, and for the scan
ports in shift mode.

==========  ==========  ==========  ===========  ==========  ===========
check       group       old kinder  old harsher  new kinder  new harsher
==========  ==========  ==========  ===========  ==========  ===========
SS setup    op_*              68.4          6.7         2.3          0.0
SS setup    cfg_temp          23.5         17.2         2.2          0.0
SS setup    rst_n              8.9         15.1         2.0          0.0
SS setup    res_*            113.9          0.0         0.0         15.3
SS setup    scan_*           110.3          0.0        28.7         14.2
FF hold     op_*              28.1         20.0         0.0          2.6
FF hold     cfg_temp          32.0          0.0         0.0          2.6
FF hold     rst_n             29.7          0.0         0.0          2.2
FF hold     res_*              0.0         51.0        15.0          0.0
FF hold     scan_*             0.0         52.3        13.7         17.4
SS hold     op_*              39.4         34.9         0.0         50.9
SS hold     cfg_temp          45.7          0.0         0.0          2.6
SS hold     rst_n             45.5          0.0         0.0          1.9
SS hold     res_*              0.0         85.1        28.9          0.0
SS hold     scan_*             0.0         82.5        25.5         25.0
FF setup    op_*              52.4          8.1         2.2          0.0
FF setup    cfg_temp          17.4         12.8         2.0          0.0
FF setup    rst_n             15.9         11.9         1.7          0.0
FF setup    res_*             64.8          0.0         2.9          8.4
FF setup    scan_*            66.8          0.0        18.5          7.8
==========  ==========  ==========  ===========  ==========  ===========

The two paths of the opening read::

   u_tile3/op_data[84] setup at SS   flat -23.00   old view -6.74   new view -21.75
   u_tile4/op_query hold at FF       flat -14.69   old view +6.32   new view -16.59

``make view-compare-fault`` sets every setup check of ``op_data[84]`` in
copies of both views to -60 ps (``tests/cases/view_fault_setup.sed``) and
times them against the same flat timing. The comparison then failed, as
it must::

   op_* setup at SS: u_tile5/op_data[84] is 80.4 ps kinder in the view

Open
----

The comparison still fails (``VIEW COMPARE FAIL``, 52 misses at a
tolerance of 1.0 ps kinder and 5.0 ps harsher):

* Inputs in function mode read 1.7 to 2.3 ps kinder for setup at both
  corners. The check tables are interpolated linearly between input
  slews of 100 and 200 ps, where the margin is concave in the slew.
  A denser index was tried once on the release build's routed tile, in
  a scratch copy of 70b96f9 whose ``flow/views.tcl`` swept clock slews of
  5, 20, 30, 40, 60 and 80 ps and input slews of 5, 20, 35, 50, 75, 100,
  150, 200, 260 and 320 ps, with the view sessions of the comparison of
  b8a6491 against its flat timing: input setup then read at most 2.0 ps
  kinder at SS (2.3 before) and 1.7 ps at FF (2.1), hold at ``op_*``
  2.4 ps harsher at most (2.9), and the misses stayed 18. Interpolation is
  therefore not the main part. Inputs read kinder for setup and harsher
  for hold by about the same amount, as a capture clock that comes later
  through the view would. On ``u_tile2``'s hold path from
  ``op_valid`` at SS, the top's clock driver of the tile,
  ``clkbal_4218`` (``BUFx4f``, 9.9 fF), reads 29.7 ps into the view's
  lumped clock pin and 27.4 ps into the flat tile's routed clock net.
  The flow's views keep the index of 3ba167f; this was not traced
  further.
* Hold on ``res_*`` reads up to 28.9 ps kinder at SS and 15.0 ps at FF,
  and on ``scan_out`` up to 25.5 ps. A clock-to-output arc has one table,
  which ``write_timing_model`` fills from the late path with the larger
  loads, and the top reads early paths from it too. Setup on ``res_*``
  reads up to 15.3 ps harsher, because the view's output is a table at
  its lumped load.
* In shift mode the chains' first tile flops (``scan_in[0]``) are untimed
  flat, since OpenSTA passes no edge through a clock gate whose test
  enable is held at 1, so only the view times them. ``scan_in[1]`` reads
  up to 28.7 ps kinder for setup and 25.0 ps harsher for hold, which was
  not traced.
* ``u_tile2/op_valid`` reads 50.9 ps harsher for hold at SS, not traced.

On the release build, the last two items were traced to the
comparison's flat sessions, not to the views (this run was not timed
again). From 8a2bcb7 the comparison judges every pin by its
worst path (the vertex slack at ``op_valid``'s load read 53 ps more than
that path), and from b8a6491 its sessions hold the clock gates' ``SE``
at 0, so that shift mode clocks the registers behind them. On the
release build it then finds 18 misses (``runs/top.rst``, Release 1.0).

Not run: the top's own sign-off through the new views, and the TT view
against flat timing.

Tile clock pin against its RC net (release-1.2 tile)
----------------------------------------------------

The routed tile of the release-1.2 build (a83180d, equal to release
1.0's) was timed in a small wrapper with OpenSTA, once as its netlist
with its SPEF and once as its SS and FF views, with the same clock driver
on ``clk``, eight launch registers into ``op_*``, ``cfg_temp`` and
``rst_n``, and seven capture registers on ``res_*``, under the tile's
constraints. The tile's ``clk`` net carries 4.94 fF of wire and two
``BUFx12f`` inputs, 0.73 and 0.79 kOhm from the pin, and the view lumps
all of it into the pin (8.32 to 9.46 fF at SS). The driver is 0.8 to
2.4 ps slower into the lumped pin than into the RC net, but the slew at
the pin is not slower in the view.

Slack through the view minus flat, over the compared pins (ps, positive
is kinder in the view):

======  ============  ============  ============  ==============  ============
corner  driver        input setup   input hold    output setup    output hold
======  ============  ============  ============  ==============  ============
SS      ideal clock   -0.06, +0.31  -0.45, -0.16  -13.53, -12.00  +0.10, +1.49
SS      ``BUFx4f``    +1.10, +1.47  -2.04, -1.75  -15.12, -13.59  +1.26, +2.65
SS      ``BUFx12f``   +0.91, +1.29  -1.97, -1.68  -15.06, -13.52  +1.07, +2.46
FF      ideal clock   -0.13, +0.07  -0.01, +0.23  -6.63, -5.67    +0.13, +0.55
FF      ``BUFx12f``   +0.73, +0.92  -1.15, -0.91  -7.77, -6.81    +0.99, +1.40
======  ============  ============  ============  ==============  ============

The lumped pin explains the sign of every miss of release 1.0's
``make view-compare`` but the harsher hold at ``res_*``, and about 1.5 ps
of the input setup misses (up to 2.3 ps at the top). The output setup is
12 to 13.5 ps harsher even with an ideal clock: it comes from the late
clock-to-output arcs that ``write_timing_model`` writes, not from the pin.
A clock pin capacitance equal to the effective load (6.2 to 6.7 fF at SS
for ``BUFx12f``) clocks the view early and makes input hold up to 3.95 ps
kinder with a ``BUFx4f`` driver; the capacitance that matches flat timing
depends on the driver and its wire (6.86 to 8.69 fF at SS, 6.68 to
9.38 fF at FF over ``BUFx4f`` to ``BUFx16f``). The views were not
changed, and the top was not timed in this run; a change of the pin would
move every top stage.

Clock to output, clock pin and flat port nets (after a83180d)
-------------------------------------------------------------

All figures of this section come from the routed tile of the release-1.2
build (a83180d, the tile of release 1.0), timed at tile level and in the
wrapper of the previous section (OpenSTA 3.1.0, one driver or an ideal
ramp on ``clk``, wrapper registers on eight inputs and seven outputs),
with views written by ``flow/views.tcl`` and ``flow/view_tables.py`` of
the tree that follows a83180d. No top was timed through these views.

Three causes were found.

* The tile's function SDC set 4 fF on every output in the view session
  too. ``read_sdc`` times the tile once (``at_mean_arrival``), the
  parasitics keep that load in the driver's reduced net, and
  ``write_timing_model`` adds each load of its index to it. For
  ``res_data[36]`` at SS, 20 ps at ``clk`` and 1.44 fF, the view held
  282.40 ps; the same session with only the ``set_load`` line left out
  wrote 270.71 ps, and the tile timed flat at that load 270.57 ps. Over
  all outputs the late arcs were 9.7 to 12.2 ps slow at SS. This is the
  12.0 to 13.5 ps of output setup (5% derate included) that the wrapper
  read with an ideal clock.
* ``write_timing_model`` times each load of its index on the net as it
  was reduced at the first timing. With the SDC load gone, ``make
  view-arcs`` read the late arcs up to 3.6 ps kinder than flat timing at
  17 fF (SS). The late arcs are now measured like the early ones: from
  the longest path to each port, with no load and on each load of the
  tables, the SPEF read again at each load, and read off at the load less
  the pin's capacitance.
* In a flat session the tile is read by ``read_spef -path``. OpenSTA then
  joins each of the tile's port nets to the outer net at the hierarchical
  pin and drops the coupling capacitances of the port net's own section.
  The output buffer of ``res_data[0]`` drove 1.053 fF in the wrapper's
  flat session, against 0.549 fF of capture pin, 0.343 fF of wrapper wire
  and 0.578 fF of tile net (0.426 fF of it coupling); with the couplings
  written as ground capacitances it drove 1.46 fF. Nets inside the tile
  and the input port nets timed the same either way. This made the
  wrapper's flat reference, and that of ``make view-compare`` and ``make
  flat-timing``, too fast on tile outputs: the 1.49 ps of output hold that
  the previous section put on the early arcs was this. Those two checks now
  read a copy of the tile's SPEF with the port nets' couplings grounded
  (``flow/spef_ports.py``; 7,087 capacitances on 220 port nets).

The clock pin now takes the capacitance range that bounds the top's clock
buffers. The view session measures the tile's mean register clock for
ideal ramps at ``clk`` and with ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``
on the routed net at input slews of 10, 20 and 40 ps; the pin load at
which each buffer's own tables give the same register clock is, at SS,
7.63 to 7.68 fF early and 8.60 to 8.65 fF late for ``BUFx4f``, 6.90 to
7.06 and 7.51 to 7.67 fF for ``BUFx12f``. The wrapper sweep of the
previous section found 7.66 / 8.63 fF and 7.03 / 7.61 fF for the same
buffers without a wire. The range runs from the lowest early load to the
highest late one: 6.8952 to 8.6481 fF at SS, 6.3658 to 8.1920 fF at FF,
6.4872 to 8.2560 fF at TT (8.3187 to 9.4585 fF at SS before).

Slack through the tile pins, view minus flat, over the wrapper's pins
(ps, positive is kinder in the view), flat with the couplings grounded,
views with ten input slews in their check tables (below):

======  ============  ====  ==============  ==============  ==============  ==============
corner  driver        wire  input setup     input hold      output setup    output hold
======  ============  ====  ==============  ==============  ==============  ==============
SS      ideal ramp    .     -0.16 to +0.10  -0.15 to +0.08  +0.07 to +0.10  -0.19 to -0.15
SS      ``BUFx4f``    0     -1.49 to -1.24  -0.18 to +0.04  +0.03 to +0.06  -1.53 to -1.48
SS      ``BUFx4f``    20    -1.87 to -1.61  -0.07 to +0.16  +0.15 to +0.18  -1.90 to -1.85
SS      ``BUFx12f``   0     -0.26 to +0.00  -1.00 to -0.78  -0.79 to -0.75  -0.29 to -0.24
SS      ``BUFx12f``   20    -0.51 to -0.26  -0.58 to -0.35  -0.36 to -0.33  -0.55 to -0.50
FF      ideal ramp    .     -0.17 to +0.07  -0.01 to +0.24  +0.02 to +0.14  -0.03 to +0.00
FF      ``BUFx4f``    0     -1.10 to -0.87  -0.06 to +0.19  -0.03 to +0.09  -0.96 to -0.93
FF      ``BUFx4f``    20    -1.75 to -1.52  +0.75 to +1.00  +0.78 to +0.90  -1.61 to -1.58
FF      ``BUFx12f``   0     -0.28 to -0.04  -0.37 to -0.12  -0.33 to -0.22  -0.13 to -0.10
FF      ``BUFx12f``   20    -1.29 to -1.06  +0.64 to +0.89  +0.67 to +0.79  -1.15 to -1.12
======  ============  ====  ==============  ==============  ==============  ==============

Wire is um of M5 between the driver and the pin. With the views of a83180d
and the flat reference as extracted, the same wrapper read input setup up
to 1.47 ps kinder, output setup up to 15.12 ps harsher and output hold up
to 2.65 ps kinder (``BUFx4f`` at SS, no wire). With the couplings grounded
and the views of a83180d, output setup read up to 16.34 ps harsher. No
case now reads more than 1.0 ps kinder; the largest is 1.00 ps of input
hold at FF with 20 um of wire, where the late bound of 8.19 fF lies below
the wrapper sweep's 9.05 fF for ``BUFx4f``: the bound covers the buffers
next to the pin, not a wire ahead of it.

A check's margin is concave in the input slew. Timed on the tile alone at
SS with 20 ps at ``clk``, every input checked (``op_data[84]``,
``op_valid``, ``rst_n``, ``cfg_temp[0]``, ``scan_in[0]``, ``scan_in[1]``)
read its setup margin up to 0.88 ps smaller and its hold margin up to
0.80 ps larger by linear interpolation between the index slews of 100 and
200 ps than measured at 150 ps (0.46 to 0.53 ps at 35 ps, 0.55 to 0.70 ps
at 75 ps; at most 0.04 ps between 200 and 320 ps). The views' check tables
now take input slews of 5, 20, 35, 50, 75, 100, 150, 200, 260 and 320 ps
(six before); the session takes 253 s at SS. The table above is of these
views; with six slews the ideal ramp read input setup up to 0.31 ps kinder
at SS. The routed release-1.2 top
(a83180d, detailed route) drives every tile clock pin from a ``BUFx4f``
balance buffer, 2.5 to 3.1 um from the pin on seven tiles and 19.3 um on
``u_tile6``.

``make view-arcs`` on the new views: VIEW ARCS PASS, late arrivals at most
0.3 ps kinder at SS and 0.2 ps at FF and TT, early ones at most 0.3 ps
harsher, with the late limit lowered from 15.0 to 2.0 ps; ``make
view-arcs-fault`` still fails. Against the views of a83180d the check
tables are equal; late delays move by -12.1 to +3.9 ps at SS, the larger
ones at the largest loads; late slews by up to +73.8 ps at 92 fF, where
``write_timing_model``'s were short, and the early slews, held at the late
ones, with them.

Not run: the top through these views (``make view-compare``), the scan
ports in shift mode, and the views' effect on the top's stages. The
views change every input of the top's flow, so a build of this tree runs
every top stage again; the tile's layout does not change.
