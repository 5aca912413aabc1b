SUWANNEE-SMU microarchitecture
==============================

The top is split into units along the data flow. Signals between units
are named from the driving unit's point of view, and every unit port
listed here is a register output unless it says otherwise.

Core reset and clocking
-----------------------

``smu_reset_sync`` in the core domain gives two active-low outputs from
``rst_n``: ``rst_ports_n`` (two flops after ``rst_n``) and ``rst_core_n``
(one flop after ``rst_ports_n``). The ready and valid registers of the
stream ports clear on ``rst_ports_n``. Every other core register,
including the tiles' ``rst_n`` inputs, uses ``rst_core_n`` as a
synchronous reset. The APB side has the same pair from ``presetn``.

Configuration bus
-----------------

``smu_cfg_sync`` drives the active configuration in the core domain:

=======================  =====================================================
signal                   meaning
=======================  =====================================================
``cfg_valid``            the core has an active configuration
``cfg_f[647:0]``         pair ``p``, entry ``(i, j)`` in bits
                         ``[24 * (9p + 3i + j) +: 24]``
``cfg_temp[7:0]``        temperature
``cfg_fwd_offset[7:0]``  signed forward offset
``cfg_rows[7:0]``        map rows, already limited to 4 to 128
``cfg_score_min[19:0]``  signed
=======================  =====================================================

It takes ``frame_start`` (a one-cycle pulse from ``smu_map_in`` in the
cycle in which a frame-start beat is accepted) and applies a pending
configuration in that cycle, so a frame-start beat is always walked with
the configuration that is active from the next cycle on. With
``cfg_valid`` low a pending configuration is applied at once.

For status it takes ``kp_count[31:0]`` and ``kept_count[31:0]`` from
``smu_match_out``.

Map input and walker
--------------------

``smu_map_in`` holds the accepted map beats in a queue of four entries,
with the oldest in entry 0. The map port takes at most one beat a cycle,
and the two forward query cycles of a slot write up to four, so the queue
is filled during the sample cycles. The port's beat is written to the
first free entry in every cycle, and the fill count takes it in only when
it is accepted, so that ``map_tvalid`` does not reach the entry enables.
``map_tready`` is registered and is
high while the queue has room for one more beat after the walker's takes
of the cycle. The unit presents the two oldest beats and the first row
start among entries 0 to 2:

======================  ========================================================
signal                  meaning
======================  ========================================================
``beat_valid``          entry 0 holds a beat
``beat_data[255:0]``    its descriptor
``beat_col[6:0]``       its column, counted by the unit
``beat_view``           its view
``beat_row[6:0]``       its row
``beat_start``          frame start
``beat_frame[3:0]``     frame number
``beat_pair[1:0]``      camera pair
``beat_last``           ``map_tlast``
``next_valid``          entry 1 holds a beat
``next_data[255:0]``    its descriptor
``next_col[6:0]``       its column
``next_last``           ``map_tlast``
``row_valid``           entry 0, 1 or 2 holds a beat of column 0
``row_view``            the view of the first such beat
``row_number[6:0]``     its row
======================  ========================================================

These are entry registers, apart from the valid flags (a compare on the
entry count) and the row start (a priority select of three entries).
The walker answers with ``beat_take`` (entry 0 is written or dropped in
this cycle) and ``next_take`` (entry 1 is written with it), both
combinational. Entry 1 is taken only with entry 0 and only when its column
is not 0, so a pair never crosses a row boundary or a frame start.

The walker checks the pins for the row start that ``row_view`` and
``row_number`` name and registers the result with that view and row. A
row start at the head is written when the registered check names its view
and row, so the check is always made in the cycle before the write, and a
row start that moves up to the head does not wait a cycle for it. A
frame-start beat still waits one cycle at the head for the frame-start
check.

For the same row start the walker releases the pins that the
specification's Row residency releases. The walker's keypoint table has
eight entries, one for each admitted keypoint until its match beat, and
the held keypoint is the one in the keypoint input register once its
line is known. The walker registers, for each table entry, whether its
unissued forward walk and its unissued reverse walk (once the reverse
line is known) need a row whose first beat has not been written, and for
the held keypoint whether its forward walk does. An entry's age in the
table gives the walks that come first. A pin is released in a cycle in
which it hits the row start and the pinning walk, or a walk that comes
first, has its flag set. The flags are not used in the cycle after a row
start, when they still count that row as not started. A pin of a walk
that has issued and has not yet narrowed its rows is never released. The
release clears the row from the entry's available, needed and pinned
rows, and a released match row sets a flag that masks the whole reverse
walk. The row start is then written by the next check.

Bank interface
--------------

The walker's issue register (E0) drives each bank ``b``:

======================  =====================================================
signal                  meaning
======================  =====================================================
``bank_en[b]``          read or write in E2
``bank_we[b]``          write
``bank_addr[b][7:0]``   ``{v, slot, h, c[6:3]}``
``bank_wsel[b]``        write half 1 (else half 0) of the bank's write bus
``bank_wdata[511:0]``   the even column of the write cycle in ``[255:0]``,
                        the odd column in ``[511:256]``
======================  =====================================================

Column ``c`` is held in banks ``c mod 8`` and ``(c + 4) mod 8``, which are
even for an even column. The even banks therefore take ``bank_wdata[255:0]``
and the odd banks ``bank_wdata[511:256]``, and ``smu_bank`` keeps a 256-bit
write input. ``smu_bank`` registers these in E1, drives the macro in E2,
and loads its read register ``rdata[127:0]`` in E3 only after a read.

Crossbar and tile control
-------------------------

The walker's issue register also drives, for each tile ``t``:

=======================  ==================================================
signal                   meaning
=======================  ==================================================
``xsel[t][3:0]``         source: bank 0 to 7, or 8 for the query register
``xctl_valid[t]``        a word for the tile
``xctl_half[t]``         its half
``xctl_query[t]``        it is a query word
``xctl_walk[t]``         0 forward, 1 reverse
``xctl_masked[t]``       the sample is masked
``xctl_pos[t][6:0]``     the sample's column
``xctl_last[t]``         the tile's last word of this walk
=======================  ==================================================

and ``qry_load`` with ``qry_desc[255:0]``, which loads the crossbar's
query register with the descriptor of the keypoint whose forward query
issues in this cycle. ``smu_xbar`` delays the selects and the tile control
through E1, E2 and E3 next to the crossbar, loads its query read register
in E3 with the half that the query word names, and drives in E4
``op_data = source[xsel]`` and the ``op_*`` control into every tile's input
register.

Merge
-----

``smu_merge`` takes the eight tiles' ``res_valid``, ``res_walk`` and
``res_data``. All eight tiles send one walk's states in the same cycle.
It accepts a walk every 6 cycles and returns each walk's result in
order, at most 40 cycles after the states arrive:

=================  =======================================================
signal             meaning
=================  =======================================================
``mrg_valid``      a walk result, one cycle
``mrg_walk``       0 forward, 1 reverse
``mrg_found``      found (some tile took part and ``Mx >= SCORE_MIN``)
``mrg_pos[12:0]``  position, UQ7.6
=================  =======================================================

Match output
------------

The walker sends the assembled beat with ``mo_valid``, ``mo_data[63:0]``
and ``mo_last``. ``smu_match_out`` holds 8 beats in a FIFO ahead of the
port register and pulses ``mo_sent`` for every beat that leaves on the
port. The walker admits a keypoint only while fewer than 8 admitted
keypoints have not been sent. ``smu_match_out`` also counts
``kp_count`` and ``kept_count``.
