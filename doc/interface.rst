SUWANNEE-SMU interface
======================

``smu_top`` has three AXI4-Stream ports on ``clk``, one APB3 slave on
``pclk``, and the scan ports. Every stream output comes straight from a
register, and every stream input goes straight into one.

Ports
-----

=====================  =====  ======  ==============================================
port                   dir    clock   meaning
=====================  =====  ======  ==============================================
``clk``                in     .       core clock, 938 ps
``rst_n``              in     async   core reset, active low
``map_tvalid``         in     clk     map beat valid
``map_tready``         out    clk     map beat accepted when both are high
``map_tdata[255:0]``   in     clk     one column's descriptor: half 0 in
                                      ``[127:0]``, half 1 in ``[255:128]``
``map_tuser[15:0]``    in     clk     ``[1:0]`` camera pair, ``[2]`` view,
                                      ``[9:3]`` row, ``[10]`` frame start,
                                      ``[14:11]`` frame number, ``[15]`` unused
``map_tlast``          in     clk     last beat of a row (column 127)
``kp_tvalid``          in     clk     keypoint valid
``kp_tready``          out    clk     keypoint accepted when both are high
``kp_tdata[255:0]``    in     clk     the keypoint's descriptor
``kp_tuser[47:0]``     in     clk     ``{id[15:0], y[15:0], x[15:0]}``, 12.4 pixels
``kp_tid[3:0]``        in     clk     frame number
``kp_tlast``           in     clk     last keypoint of the frame
``match_tvalid``       out    clk     match beat valid
``match_tready``       in     clk     match beat taken when both are high
``match_tdata[63:0]``  out    clk     see Match beat
``match_tlast``        out    clk     the beat of the keypoint that had ``kp_tlast``
``pclk``               in     .       APB clock, 10 ns
``presetn``            in     async   APB reset, active low
``apb_psel``           in     pclk    APB3 select
``apb_penable``        in     pclk    APB3 enable
``apb_pwrite``         in     pclk    APB3 write
``apb_paddr[11:0]``    in     pclk    byte address; bits ``[1:0]`` are ignored
``apb_pwdata[31:0]``   in     pclk    write data
``apb_prdata[31:0]``   out    pclk    read data
``apb_pready``         out    pclk    high except while the APB side is in reset
``apb_pslverr``        out    pclk    error, see Registers
``scan_en``            in     .       scan shift enable, 0 in function
``scan_in[16:0]``      in     .       scan chain inputs
``scan_out[16:0]``     out    .       scan chain outputs
=====================  =====  ======  ==============================================

The camera pair ``3`` selects the matrix of pair 2.

Stream rules
------------

Each stream follows AXI4-Stream: a transfer happens on a rising edge of
``clk`` with valid and ready both high, and a source keeps valid and its
data until the transfer. The ready outputs do not depend on the valid
inputs in the same cycle.

The map port takes beats into a queue of four entries. ``map_tready`` is
low when the core is in reset or has no configuration, or when the queue
is full. The beat at the head of the queue waits while any of these holds:

* the beat starts a row (its column is 0) whose slot holds a pinned row
  that is not released (see the specification, Row residency), or a
  keypoint of the current frame is waiting for its line
* the beat is a frame start of a new frame and the current frame's
  keypoints are not finished (see the specification, Frames)
* the walker reads the beat's two banks in this cycle

``kp_tready`` is low when the core is in reset or has no configuration,
or when the keypoint input register is full. The input register empties
when its keypoint enters the keypoint FIFO (4 entries) after its line is
computed.

``match_tvalid`` is low while the core is in reset. Backpressure on
``match_tready`` stops the match output, then the merge, and then the
admission of keypoints once the output has no room for another beat. It
never drops a beat.

Match beat
----------

=========  ====================================================================
bits       field
=========  ====================================================================
[15:0]     keypoint id
[28:16]    forward position, UQ7.6 map column (0 when not found)
[35:29]    match row ``rq`` (0 when not found)
[48:36]    reverse position, UQ7.6 map column (0 when not found)
[49]       forward walk found
[50]       reverse walk found
[51]       kept
[55:52]    frame number of the keypoint
[57:56]    camera pair of the map frame current at the keypoint's admission
[63:58]    0
=========  ====================================================================

Matches leave in the order in which keypoints were accepted. A keypoint of
an earlier frame, outside the map or with an invalid line gives a beat
with both walks not found.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes.

==========  ===================  ======  ======================================
address     name                 access  fields
==========  ===================  ======  ======================================
0x000       ``CTRL``             W       ``[0]`` COMMIT: 1 commits the registers
0x004       ``STATUS``           R       ``[0]`` commit outstanding, ``[1]`` core
                                         has a configuration, ``[2]`` core in
                                         reset, ``[3]`` a committed copy exists
0x008       ``TEMP``             RW      ``[7:0]`` temperature ``T``, reset 16
0x00C       ``FWD_OFFSET``       RW      ``[7:0]`` signed column offset of the
                                         forward walk, reset -32
0x010       ``ROWS``             RW      ``[7:0]`` map rows, 4 to 128, reset 96;
                                         a write of another value stores the
                                         nearest bound
0x014       ``SCORE_MIN``        RW      ``[19:0]`` signed, reset -524288
0x018       ``KP_COUNT``         R       match beats sent since ``rst_n``
0x01C       ``KEPT_COUNT``       R       kept matches sent since ``rst_n``
0x100       ``F0_00`` to         RW      ``[23:0]`` matrix entries of pair 0,
to 0x120    ``F0_22``                    ``f[i][j]`` at ``0x100 + 4 * (3i + j)``,
                                         reset 0
0x140       ``F1_00`` ...        RW      pair 1, at ``0x140 + 4 * (3i + j)``
0x180       ``F2_00`` ...        RW      pair 2, at ``0x180 + 4 * (3i + j)``
==========  ===================  ======  ======================================

The matrix entries read back sign-extended from bit 23.

Outside a reset of the APB side, APB accesses have no wait states. An
access that waits while the APB side is in reset completes once
``apb_pready`` rises, with the response of the registers as they stand
then (their reset values). These complete with ``apb_pslverr``
high and have no other effect: an access to an address not in the table,
a write to a read-only register, a read of ``CTRL``, a commit while a
commit is outstanding, and, while the core is in reset, a commit or a read
of ``KP_COUNT`` or ``KEPT_COUNT`` (read data 0). ``STATUS[1]`` and the
counters show the core's last snapshot, which is at most seven ``pclk``
cycles and one ``clk`` cycle old when the access completes.

Requests that meet
------------------

A map write and a walk on one bank
   The walk wins. The map beat waits, with ``map_tready`` low, until a
   cycle in which neither of its banks is read.

A commit during a frame
   The commit reaches the core's pending set within a few ``pclk`` cycles
   and takes effect at the next frame start. The frame in progress finishes
   with the configuration it started with. A second commit before that
   frame start replaces the pending set, and only the last one takes effect.

A reverse and a forward walk on one row slot
   A row stays pinned until every keypoint that needs it has issued the
   walk that reads it, or until the pin is released (see the specification,
   Row residency), and a released row is masked for that keypoint, so a
   reverse walk never reads a row other than the one that its forward walk
   read. When the head keypoint waits for a row that a pinned slot must give
   up, the pending reverse walks issue in reverse-only slots until the slot
   is free.

APB during ``rst_n``
   A commit or a counter read completes with ``apb_pslverr``. Every other
   register works. After ``rst_n`` ends, the committed copy is sent to the
   core again, if one exists.

A frame start and the previous frame's last keypoints
   The frame start waits until the previous frame's keypoints have issued
   their reverse walks, so every match of a frame is computed on its own
   rows.
