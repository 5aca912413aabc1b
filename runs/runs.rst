Runs
====

Every figure below is from the flow's own placed report
(``flow/report.tcl``: SS and FF libraries, 5% OCV derates, 28 ps setup and
8 ps hold uncertainty, ideal clocks, parasitics estimated from placement),
not from ``signoff``. WNS and TNS are setup at SS; hold is the worst hold
slack at FF. No run has reached global or detailed routing yet, so
overflow and DRC counts do not exist.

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

Records
-------

``tile.rst``
   tile synthesis (the choice of ``PRODUCTS``) and placement.

``top.rst``
   the three top placements and what each changed.
