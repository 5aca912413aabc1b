Slew limits on the tile views' inputs
=====================================

What was wrong
--------------

The patch stage of top-route-h counted 184 tile inputs driven at more
than 320 ps of slew, up to 560.9 ps, all on long crossbar nets. The tile
views written by ``write_timing_model`` carry no ``max_transition`` on
their pins, and the top's SDC sets no design-wide limit, so the slew
limit of a net into a tile came from nowhere: neither the flow's
``repair_design`` nor sign-off, which times the tiles through their
views, reported these pins. The views' check tables are measured at input
slews of 5 to 320 ps, so a slew of 560 ps was read off the tables by
extrapolation.

Fix (edc2f10)
-------------

``flow/view_tables.py`` writes ``max_transition`` on every input pin of
the views at the last slew of its tables: 320 ps on the data, reset,
configuration and scan inputs, which is also the limit of the tile's own
cells, and 80 ps on ``clk``. Apart from these 156 lines a corner, the SS
and FF views written from the signed-off tile equal the committed views
of 81a24c2 line for line (``diff`` after removing the new lines).

Check on top-route-h
--------------------

One OpenROAD session at SS read top-route-h's routed database and its
final SPEF with the function constraints and the new views, and ran
``report_check_types -max_slew -violators``. It reports exactly the
184 pins that the patch stage counted, now as violations of the views'
limit (first and last lines)::

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   u_tile5/op_data[118]                  320.00  560.87 -240.87 (VIOLATED)
   u_tile7/op_data[106]                  320.00  553.30 -233.30 (VIOLATED)
   u_tile5/op_data[70]                   320.00  546.94 -226.94 (VIOLATED)
   ...
   u_tile5/op_data[112]                  320.00  320.30   -0.30 (VIOLATED)
   u_tile3/op_data[14]                   320.00  320.12   -0.12 (VIOLATED)

With the limit in the views, the top's repair at every stage and
sign-off's electrical check see these pins. top-route-h is not rebuilt
on these views; the release build is the first top that is.
