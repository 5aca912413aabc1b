Design review
=============

The plan was reviewed twice before design work, by readers who had only
the requirements and the plan and who worked concrete cases through it.
Findings DR-1 to DR-10 come from the first review, R2-1 to R2-6 from the
second, and OWN-1 to OWN-3 were found while the specification was
written. R3-1 was found by the bench after release 1.0, and the pin
release that mends it, a change of the walker's issue rules, was
reviewed in the same way, which gave R3-2 to R3-6. Each row gives the failing case, its severity, the fix now in
the specification, the test or run that covers it, and its status. The
bench runs are those of the verification plan (``verification.rst``).
A finding is closed when that test or run passes on release 1.0, the
build of 3ba167f: the bench runs and gatesim in the release sign-off of
both levels, and the layout figures of the release build and its flat
timing.

.. list-table::
   :header-rows: 1
   :widths: 8 30 7 26 16 13

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The kit's SRAM model ORs a write into the old word, so rewriting a
       row slot corrupts it, and ``rd_out`` is X after an idle edge.
     - high
     - Simulations use an overwriting model of the macro with the same
       pins. ``smu_bank`` loads its read register only after a read.
     - ``directed`` (more than four rows per view rewritten), every run;
       the four-state Icarus run
     - closed: every bench run passes on the RTL and, through gatesim, on both levels' netlists; ``make xcheck`` passes
   * - DR-2
     - ``presetn`` alone clears the request toggle and the core copies
       reset values; ``rst_n`` alone loses the configuration.
     - high
     - Each side synchronizes the other's reset and follows the other's
       toggle during either reset. After ``rst_n`` the committed copy is
       sent again, and both ready outputs wait for it.
     - ``rst_apb`` (presetn in each cycle of a commit, same values
       recommitted), ``rst_core``
     - closed: ``rst_apb`` and ``rst_core`` pass
   * - DR-3
     - The last keypoint of a frame never gets a reverse slot, and with
       little output room admission deadlocks.
     - high
     - Reverse-only slots of 6 cycles. Admission needs room for the match
       beat among the admitted keypoints.
     - ``frames`` (frame ended by ``kp_tlast`` and then silence),
       ``backpressure`` (``match_tready`` held low)
     - closed: ``frames`` and ``backpressure`` pass
   * - DR-4
     - A new frame's rows overwrite rows that queued keypoints need, and a
       keypoint ahead of its rows is walked masked.
     - high
     - Residency by frame and row, availability decided at admission,
       pins until the reverse walk issues, the stream order stated in the
       specification.
     - ``map_ahead``, ``kp_ahead``, ``frames``
     - closed: ``map_ahead``, ``kp_ahead`` and ``frames`` pass
   * - DR-5
     - A stream transfer completes on the edge that applies the reset.
     - medium
     - Superseded by R2-3: the reset is synchronized on both edges, the
       port registers clear one cycle before the core reset.
     - ``rst_core`` (reset in each cycle of a transfer)
     - closed: ``rst_core`` passes
   * - DR-6
     - Two rows of four banks do not fit a 162 um quadrant.
     - medium
     - Four MY/R0 bank pairs sharing pin channels, first in an L around
       the crossbar in a 180 um quadrant; after that floorplan overflowed
       in global route over the pairs (top-route-b), one row of pairs
       along the south edge in a 194.4 um quadrant.
     - placed top floorplan and its picture in ``runs/``; the overflow
       map of top-route-b and the global route of the bank-row
       floorplan in ``runs/top.rst``; routing demand per bin at the inner
       corner (``make top-congestion``)
     - closed: the release build routes with no global-route overflow and no detailed-route violation, and sign-off's routing and DRC checks pass
   * - DR-7
     - The crossbar budget under-derated the SRAM and left out skew and
       OCV.
     - medium
     - Superseded by R2-4: the bank read register takes the SRAM delay out
       of the crossbar cycle. Skew and OCV stay in the budget.
     - flat-timing crossbar table at SS and FF (``make flat-timing``)
     - closed: the crossbar table of the release build is met at SS and FF (worst setup +6.2 ps into ``u_tile3`` at SS, ``make flat-timing``)
   * - DR-8
     - ``PRODUCTS = 8`` cannot keep the 24-cycle slot.
     - medium
     - The slot is ``4 + 320 / PRODUCTS`` cycles and the walker follows
       the parameter; only 16 meets the throughput.
     - ``workload`` (``FIGURE keypoint_cycles``); cell counts at both
       settings in ``runs/``
     - closed: ``FIGURE keypoint_cycles`` is 24 at 16 products
   * - DR-9
     - Stream inputs fail hold at FF with a 0 ps minimum input delay.
     - medium
     - About 600 hold buffers counted in the top's estimate.
     - hold at FF in each level's sign-off run; hold buffers between the
       input ports and their registers counted by the flow's report
       (494 in the routed tile, ``runs/tile.rst``)
     - closed: hold passes at every corner in the sign-off of both levels (tile +2.1 ps, top +4.1 ps at FF), with 1,414 hold buffers on the top's stream inputs (``make hold-classes``)
   * - DR-10
     - A pending reverse walk and the next keypoint's forward walk need
       the same row slot, and either waiting deadlocks or writing corrupts.
     - high
     - Pins until the reverse walk issues, reverse-only slots, frame
       starts wait for the frame's reverse walks.
     - ``directed`` (the two-keypoint case)
     - closed: ``directed`` passes
   * - R2-1
     - Pairing keypoint frames with map frames by count goes wrong for good
       after a core reset or an empty map frame.
     - high
     - Both streams carry a frame number (``map_tuser[14:11]``,
       ``kp_tid``). Keypoints of an earlier frame are walked masked, those
       of a later frame wait, and a later keypoint closes an empty frame.
     - ``frames`` (empty frame, keypoints of an earlier frame),
       ``rst_core``
     - closed: ``frames`` and ``rst_core`` pass
   * - R2-2
     - A line across five rows, or off the map, waits for a row that can
       never be written and stops both streams.
     - high
     - Each walk has a window of three rows centred on its middle sample,
       clamped to the map. Only those rows are waited for and pinned, and
       samples outside are masked.
     - ``directed`` (steep and invalid lines, keypoint outside the map)
     - closed: ``directed`` passes
   * - R2-3
     - An asynchronously asserted reset clears the input registers on the
       edge on which the neighbour still sees ready high.
     - high
     - The reset synchronizer takes assertion on a clock edge too. Ready
       and valid clear one cycle before the domain's synchronous reset.
     - ``rst_core`` (reset in each cycle of a transfer)
     - closed: ``rst_core`` passes
   * - R2-4
     - The SRAM drives the crossbar directly, so sign-off's 240 ps
       clock-to-output hides 65 ps of the planned 305 ps.
     - medium
     - A bank read register beside each macro starts the crossbar cycle.
       Address issue to tile operand becomes 5 cycles, the limit.
     - the assertion in ``smu_top``; crossbar table
     - closed: the crossbar table of the release build is met at SS and FF (worst setup +6.2 ps into ``u_tile3`` at SS, ``make flat-timing``)
   * - R2-5
     - Map data accepted before the configuration arrives deadlocks the
       core after a reset.
     - high
     - ``map_tready`` and ``kp_tready`` stay low until the core has a
       configuration, and the first one is applied at once.
     - ``rst_core`` (access in the first cycle after the reset),
       ``rst_both``
     - closed: ``rst_core`` and ``rst_both`` pass
   * - R2-6
     - A ``presetn`` pulse while a commit waits for a frame start loads
       reset values into the core.
     - high
     - The core copies a commit into its pending set when the toggle
       arrives, only while its synchronized ``presetn`` is high, and the
       pending set is kept through ``presetn``.
     - ``rst_apb`` (commit, ``presetn``, then the frame start)
     - closed: ``rst_apb`` passes
   * - OWN-1
     - With a four-row window every slot of a view is pinned, so the next
       row can be written only after the whole row's keypoints finish,
       about 256 idle cycles a row, 12% over the throughput target.
     - medium
     - Three-row windows leave one slot of each view free to be written
       during the walks.
     - ``workload`` (``FIGURE keypoint_cycles``)
     - closed: ``FIGURE keypoint_cycles`` is 24
   * - OWN-2
     - Between its acceptance and its admission a keypoint pins nothing,
       so its rows could be overwritten and the result would depend on
       timing.
     - medium
     - A beat that starts a row waits while a current-frame keypoint waits
       for its line.
     - ``backpressure``, ``map_ahead`` (same matches under any stalls)
     - closed: ``backpressure`` and ``map_ahead`` pass
   * - OWN-3
     - A clock-domain copy of status data reset by ``rst_n`` can be taken
       by the APB side while it changes.
     - low
     - The core's status snapshot registers have no reset and change only
       when a transfer starts.
     - ``rst_core`` (counters after the reset)
     - closed: ``rst_core`` passes
   * - R3-1
     - Keypoint K1 waits at the head for view-1 row 6, whose slot holds
       row 2, while K2 behind it pins row 2 until its own forward walk
       (``FWD_OFFSET`` -32, K1 window 4 to 6, K2 window 2 to 4). The map
       port stops at 1,668 of 2,560 beats and no match beat comes.
     - high
     - A pin whose walk cannot issue before the map overwrites its row is
       released, and the row is no longer available (specification, Row
       residency). The map source waits for no keypoint beyond those that
       the first stream-order rule names.
     - ``directed`` (``directed_i`` and ``directed_j``, which stop both
       streams on the RTL of release 1.0)
     - open until the release build: ``directed`` passes on the RTL
   * - R3-2
     - The first stream-order rule can name keypoints that the core cannot
       take: K0 waits for view-1 row 10, K0 to K3 fill the descriptor
       FIFO and K4 the input register, and view-0 row 5 waits at the
       source for K5 to K13, whose windows hold row 1.
     - high
     - The first rule bounds the keypoints that it names by the core's
       queue: five places behind a forward walk that needs row ``R`` or a
       later row, nine behind a reverse walk.
     - the reference model refuses a case that breaks the bound
     - open until the release build
   * - R3-3
     - The fourth stream-order rule assumed that the views alternate row
       by row. With view 1 sent ahead, a keypoint at row 6 loses its
       match row to view-1 row 10 before view-0 row 6 arrives.
     - medium
     - The rule is stated in map order, which gives the old row numbers
       for rows sent view 0 and then view 1.
     - the reference model's release rule on every case
     - open until the release build
   * - R3-4
     - Between a forward walk's issue and its merge, the text let its
       window rows be released as the reverse walk's, so the samples
       could be masked or overwritten depending on the map's speed.
     - medium
     - The forward walk pins its window rows until its merge narrows them
       to ``rq``.
     - ``directed``, ``map_ahead``, ``kp_ahead`` (matches equal the
       model's under any stall)
     - open until the release build
   * - R3-5
     - What a fully masked reverse walk needs and pins was not stated, so
       a later keypoint's release could depend on it.
     - medium
     - A reverse walk whose forward walk is not found, or whose match row
       is not available, needs no row and pins none from the forward
       merge on.
     - ``directed_j`` (a keypoint whose forward walk loses every row)
     - open until the release build
   * - R3-6
     - Wording: the record at acceptance and the release both said
       "started", and the table and the held keypoint were not defined.
     - low
     - The release counts a row whose first beat has been written. The
       microarchitecture defines the table and the held keypoint.
     - .
     - closed: text
