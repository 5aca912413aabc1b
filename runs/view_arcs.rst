Early clock-to-output arcs
==========================

The tile's views gave each output (``res_*``, ``scan_out*``) a single
clock-to-output arc, which ``write_timing_model`` fills from the late
path. The top read its hold paths from the same table, and on
top-route-f hold through the views read up to 28.9 ps kinder at SS and
15.0 ps at FF than flat timing (the record Tile timing views, Open). The
views now carry a second, early arc for each output. All figures here are
from the routed tile of the current build (``build/flow/tile/final.odb``,
the same database as the committed views), timed at tile level only.

Cause
-----

Timed flat, the tile's earliest and latest clock-to-output arrivals
differ by 39 to 51 ps at SS, while the view gave both from the one late
table. ``make view-arcs`` on the old
views, as the tile alone with its netlist and SPEF against the view in a
wrapper, at two clock slews and two loads:

::

   corner  side   kinder  harsher  worst pin
   SS      early    27.5      0.0  res_data[36] rise at 20 ps and 3 fF
   SS      late      0.0     12.6  scan_out[0] rise at 20 ps and 3 fF
   FF      early    13.2      0.0  res_data[37] rise at 20 ps and 3 fF
   TT      early    18.3      0.0  res_data[36] rise at 20 ps and 3 fF

Two arcs with the same type between the same pins do not act as early
and late in OpenSTA. A small library with a 300 ps and a 200 ps
``rising_edge`` arc from ``clk`` to ``q`` timed both as the first, for
min and max paths alike, and with the order swapped both timed as 200 ps::

   clk -> q Reg Clk to Q
     ^ -> ^ 300.00:300.00
   clk -> q Reg Clk to Q
     ^ -> ^ 300.00:300.00

OpenSTA takes an arc for the equivalent arc of the first arc set with the
same pins, role and condition. With an ``sdf_cond``, a ``when`` or a
``mode`` on the second arc, the two became separate arcs. Min paths then
took 200 ps and max paths 300 ps, and with both corners loaded in one
session each corner kept its own pair (SS 200 and 300, FF 100 and 150).
``sdf_cond`` is used, since it needs no pin function and no mode
definition.

Two hazards were found while measuring. A load set on a port after the
SPEF is read is timed on the old load until the SPEF is read again (at
17 fF the stale arrival of ``res_data[0]`` was 2.4 ps early, and its slew
8 ps low). The top also adds the view's output pin capacitance (up to
1.73 fF on ``res_data[57]``) to its net, which moved the first early
tables 4.6 ps kinder at SS, since the measured arrivals already contain
the port's wire.

Fix
---

``flow/views.tcl`` now measures, after its checks, the earliest arrival
and slew at every output for each of the 7 loads of the late tables and
each of the 4 clock slews, with the derates removed as
``write_timing_model`` has them, and reads the SPEF again after each
load. ``flow/view_tables.py`` writes each output's early arc beside its
late one, with ``sdf_cond : "early"``, on the same index. Each value is
read off the sweep at its load less the pin's capacitance and held at or
below the late arc's value, so the late analysis keeps the late arc::

   view: 612 check tables from 14688 margins, 66 early arcs (0 delays and 3164 slews held at the late arc's), build/flow/tile/smu_tile_ss.lib

No early delay had to be held, and 3,164 of 3,696 slews at SS were
(3,260 at FF, 3,208 at TT). The new views differ from the old ones only
by the 66 added arcs (``diff`` lists 66 additions and nothing removed at
each corner), and the late arrivals that ``make view-arcs`` reads through
the old and the new views are equal.

Results
-------

Largest difference of ``make view-arcs``, view minus flat, over every
output, both edges, clock slews of 20 and 50 ps and loads of 3 and 17 fF
(ps; kinder is a later early arrival or an earlier late one).

======  =============  ==============  ============  =============
corner  early before   early after     late before   late after
======  =============  ==============  ============  =============
SS      27.5 kinder    0.3 harsher     12.6 harsher  12.6 harsher
FF      13.2 kinder    0.2 harsher     5.8 harsher   5.8 harsher
TT      18.3 kinder    0.2 harsher     8.2 harsher   8.2 harsher
======  =============  ==============  ============  =============

No early arrival reads kinder than flat timing after the change.
``make view-arcs-fault`` makes every early delay 30 ps slower
(``tests/cases/view_fault_early.py``), and the check refused the result,
as it must::

   SS early: res_data[0] rise at 20 ps and 17 fF is 26.3 ps kinder in the view
   VIEW ARCS FAIL 2656 arrivals beyond 1.0 ps kinder, or harsher than 2.0 ps early and 15.0 ps late

The planted arcs also moved late arrivals up to 25.5 ps later, because the
late analysis takes the larger of the two arcs.

Setup on scan_in[1]
-------------------

On top-route-f ``scan_in[1]`` read 28.3 to 28.7 ps kinder for setup and
24.5 to 25.0 ps harsher for hold at SS in shift mode (16.9 to 18.5 and
15.5 to 17.4 ps at FF), nearly the same on all eight tiles. A constant
shift in both checks, larger on setup, fits a data delay about 26 ps
shorter in the view than flat.

The cause was not found in the view. The tile alone, with the same
input delays and derates in both sessions, read the same setup and hold
slack on ``scan_in[1]`` flat and through the view within 0.34 ps, in
function mode and with ``scan_en`` held at 1, at clock slews of 20 and
40 ps and input slews of 20 and 120 ps. Its path
(``hold1575``, ``input1176``, ``u_score/product[0][39]$_DFF_P_/SI``) is
clocked from the ungated register tree, and the nets of that path carry
the same parasitics in sign-off's present SPEF and in the views'. The
``scan_out`` pins of the same comparison differ by no more than their
arcs do alone (22.4 and 25.3 ps kinder hold, 13.6 and 13.1 ps harsher
setup at SS, against 23.3, 25.9, 12.6 and 12.5 ps at tile level), so the
input and output delays, which share one reference pin, are not shifted.
What is left lies in the top's part of the path, where the scan inputs
reach the tiles over long nets (42.5 ps of wire into
``u_tile3/scan_in[0]`` at sign-off), and in how flat timing joins the
top's SPEF to the tile's at the pin. Telling these apart needs the top's
flat session, which was not run.

Not run
-------

The top was not loaded. ``make view-compare``, the top's sign-off
through the new views and the tile's sign-off were not run, so the
figures on top-route-f above are the old record's. The TT view was
checked at tile level only.
