SUWANNEE-SMU specification
==========================

SUWANNEE-SMU matches keypoint descriptors along epipolar lines for the
three stereo camera pairs of a headset SoC. For every keypoint of view 0
it walks 64 samples along the epipolar line in the descriptor map of
view 1, scores each sample against the keypoint's descriptor, and turns
the scores into a subpixel column by an online softmax. It then walks 16
samples back along the reverse line in view 0 and keeps the match when
the reverse position lands within one map pixel of the keypoint.

The block is hardened on ASAP7 as two levels. The top ``smu_top`` holds
the stream inputs, the walker, eight SRAM banks, the crossbar, the merge,
the match output and the APB registers. The scoring tile ``smu_tile`` is
hardened once and placed eight times as ``u_tile0`` to ``u_tile7``.

The SoC has one SUWANNEE-SMU. It serves three camera pairs at 90 Hz, so
270 frames a second, each with up to 8,192 keypoints. A frame's matches
are due 1.5 ms after its last map row. At one keypoint per 24 cycles of
the 1.066 GHz clock a full frame of keypoints takes 196,608 cycles
(184 us), and the three pairs together use 50 ms of every second, about
5% of the clock.

Ports and registers are listed in the interface description
(``interface.rst``). This document gives the function, the number
formats, the schedule, the clocks and resets, the floorplan and the
budgets.

Data formats
------------

==================  =========================================================
item                format
==================  =========================================================
descriptor          32 channels of INT8, two's complement; channel ``k`` is
                    bits ``[8k+7:8k]`` of the 256-bit word
half                channels 0 to 15 (half 0, bits ``[127:0]``) or 16 to 31
                    (half 1, bits ``[255:128]``)
keypoint position   ``x``, ``y`` in unsigned 12.4 image pixels
map coordinate      one map pixel is 8 image pixels; ``x`` in 12.4 pixels is
                    the map column in U9.7, bit for bit
score               20-bit signed, saturating
softmax weight      unsigned, 14 fractional bits (1.0 is 16384)
temperature         8-bit unsigned ``T``
match position      UQ7.6 map column (13 bits), rounded half to even
matrix entry        24-bit signed, 20 fractional bits
==================  =========================================================

The map is 128 columns wide and ``ROWS`` rows high (register ``ROWS``,
4 to 128). A keypoint lies inside the map when ``x < 1024`` pixels and
``y < 8 * ROWS`` pixels, that is ``x16 < 16384`` and ``y16 < 128 * ROWS``
for the raw 16-bit fields ``x16`` and ``y16``.

Descriptor map storage
----------------------

A map word is one half of one column's descriptor, 128 bits. The eight
banks ``u_bank0`` to ``u_bank7`` each hold one ``fakeram_256x128``. The
word of view ``v``, row slot ``r`` (map row mod 4), column ``c`` and half
``h`` is held in

* bank ``(c + 4h) mod 8``
* address ``{v, r[1:0], h, c[6:3]}`` (8 bits: ``v`` is bit 7)

Each bank therefore holds 32 words per view and row slot, four rows of
both views in all. One map beat carries both halves of one column and
writes them into banks ``c mod 8`` and ``(c + 4) mod 8``, which always
differ. Any eight consecutive columns read the same half from eight
different banks, and the bank of column ``x0 + i`` and half ``h`` is
``(x0 + i + 4h) mod 8``. A walk that starts at column ``x0`` therefore
needs one crossbar rotation per half, ``(x0 + 4h) mod 8``.

The kit's behavioural model of ``fakeram_256x128`` ORs a write into the
old word and drives ``rd_out`` to X after a clock edge with ``ce_in`` low.
Row slots are rewritten every four rows, so every simulation of the
project uses an overwriting model of the macro with the same pins
(``tb/fakeram_256x128.sv``). ``smu_bank`` registers ``rd_out`` only in the
cycle after a read, so no X from an idle edge reaches the crossbar.

Epipolar lines
--------------

The frame's camera pair (``map_tuser``) selects one of three fundamental
matrices ``F``, each of nine entries ``f[i][j]``. For a keypoint with raw
coordinates ``x16`` and ``y16`` the forward line is

``L[i] = f[i][0] * x16 + f[i][1] * y16 + f[i][2] * 128``   (exact, 42 bits)

and the line in view 1 is ``L[0] * u + L[1] * v + L[2] = 0`` in map
columns ``u`` and map rows ``v``. Scaling ``F`` does not change the line,
so software scales it to fill the 24-bit entries.

The walker turns a line into a slope and an intercept, both with 16
fractional bits, by floor division::

    s = floor(-L[0] * 65536 / L[1])
    t = floor(-L[2] * 65536 / L[1])

The line is valid when ``L[1]`` is not zero, ``-65536 < s < 65536`` and
``-2**24 <= t < 2**24``. The row of column ``c`` is

``row(c) = floor((t + s * c + 32768) / 65536)``

that is, the line's row rounded half up. An invalid line masks every
sample of its walk.

Forward walk
------------

The forward walk has 64 samples in view 1. It starts at column

``x0 = clamp((x16 >> 7) + FWD_OFFSET, 0, 64)``

with the signed register ``FWD_OFFSET``, and sample ``i`` (0 to 63) reads
column ``x0 + i`` and goes to tile ``i mod 8``. Its row window holds three
rows centred on the middle column ``x0 + 32``::

    Rf  = row(x0 + 32)
    lof = clamp(Rf - 1, 0, ROWS - 3)

and covers rows ``lof`` to ``lof + 2``. A sample is masked when the line
is invalid, the keypoint lies outside the map, its row lies outside the
window, or that window row was not available when the keypoint was
admitted (see Row residency). A masked sample is still sent to its tile,
with ``op_masked`` set, and does not change the tile's state.

Reverse walk
------------

The reverse walk starts from the forward match. With the forward position
``pf`` (UQ7.6) the match column and row are::

    cq = min((pf + 32) >> 6, 127)
    rq = clamp(row(cq), lof, lof + 2)

The reverse query is the view-1 descriptor at ``(rq, cq)``. The reverse
line is ``F`` transposed applied to the rounded match,

``L'[j] = f[0][j] * (cq * 128) + f[1][j] * (rq * 128) + f[2][j] * 128``

with slope ``s'``, intercept ``t'`` and row ``row'(c)`` as above. It has 16
samples in view 0 from column

``xr = clamp((x16 >> 7) - 8, 0, 112)``

and sample ``i`` (0 to 15) reads column ``xr + i`` and goes to tile
``i mod 8``. Its window is centred on the keypoint's own row, because the
reverse line of a true match passes through the keypoint::

    Ra  = (y16 + 64) >> 7
    lor = clamp(Ra - 1, 0, ROWS - 3)

A reverse sample is masked when the forward walk is not found, the row
``rq`` was not available, the reverse line is invalid, its row lies
outside ``lor`` to ``lor + 2``, or that row was not available.

Scoring
-------

A tile scores a sample against the query of its walk::

    score = sat20( sum over k = 0..31 of q[k] * m[k] )

where ``q`` is the query descriptor and ``m`` the sample's descriptor,
both INT8. The sum of 32 products lies in ``[-520192, 524288]``, so the
only value that saturates is ``524288`` (every product ``-128 * -128``),
which becomes ``524287``.

Weights
-------

The weight of a score difference ``d >= 0`` at temperature ``T`` is::

    e = (d * T) >> 4        # exponent with 6 fractional bits
    n = e >> 6
    f = e & 63
    w(d) = TABLE[f] >> n    # zero when n >= 15

with ``TABLE[f] = floor(16384 * 2 ** (-f / 64))`` for ``f`` from 0 to 63.
The weight is ``2 ** -(d * T / 1024)``, truncated at every step.
``TABLE[0]`` is 16384 and ``TABLE[63]`` is 8281. ``T = 0`` gives every
sample the weight 16384, a plain mean.

Online softmax in the tile
--------------------------

Each tile keeps one state per walk kind (forward, reverse): a running
maximum ``M`` (20-bit signed), a weight sum ``S`` (18-bit unsigned) and a
weighted position sum ``P`` (24-bit unsigned). An empty state has
``M = -524288``, ``S = 0`` and ``P = 0``. An unmasked sample with score
``x`` at column ``c`` updates it as follows.

================  ==========================================================
condition         update
================  ==========================================================
state empty       ``M = x``, ``S = 16384``, ``P = 16384 * c``
``x > M``         ``w = w(x - M)``, ``S = (S * w >> 14) + 16384``,
                  ``P = (P * w >> 14) + 16384 * c``, ``M = x``
otherwise         ``w = w(M - x)``, ``S = S + w``, ``P = P + w * c``
================  ==========================================================

A tile takes at most 8 forward samples and 2 reverse samples of one
walk, so ``S <= 131072`` and ``P <= 127 * 131072`` fit their widths.
After the tile's last sample of a walk (``op_last``) it sends the state on
``res_data`` as ``{M[19:0], S[17:0], P[23:0]}`` (62 bits) with
``res_walk`` set for the reverse walk, and empties that state.

Merge
-----

The merge combines the eight tile states of one walk. Tiles with
``S = 0`` take no part. With none left, the walk found nothing and its
position is 0. Otherwise::

    Mx = maximum of M over the tiles that take part
    S  = sum of (S_k * w(Mx - M_k)) >> 14
    P  = sum of (P_k * w(Mx - M_k)) >> 14
    position = round_half_even(P * 64 / S), at most 8191

Each term is truncated before the sum. The tile that holds ``Mx`` adds
its own ``S_k`` unchanged, so ``S`` is never zero here. A walk is
``found`` when some tile took part and ``Mx >= SCORE_MIN`` (signed 20-bit
register).

A match is kept when the forward and the reverse walk were both found
and ``|pr - (x16 >> 1)| <= 64``, where ``pr`` is the reverse position in
UQ7.6 and ``x16 >> 1`` is the keypoint's column in the same units.

Every keypoint that the core accepts gives exactly one match beat, in the
order of acceptance, whatever its walks found. The beat's fields are in
the interface description.

Frames
------

Both streams carry a 4-bit frame number, ``map_tuser[14:11]`` on the map
and ``kp_tid`` on the keypoints. A map frame starts with a beat whose
frame-start bit ``map_tuser[10]`` is set. That beat also gives the camera
pair and is row 0, column 0 of view 0. The core keeps the number ``FM``
of the current map frame. A keypoint's frame ``FK`` compares with it by
``(FK - FM) mod 16``:

===========  =================================================================
difference   the keypoint
===========  =================================================================
0            belongs to the current frame and is walked
1 to 7       belongs to a later frame and waits in the keypoint input
             register until that frame starts
8 to 15      belongs to an earlier frame whose rows are gone, and is walked
             with every sample masked (``found`` is 0)
===========  =================================================================

Before the first frame start after ``rst_n`` there is no current frame,
and every keypoint waits. Map beats before the first frame start are
accepted and dropped.

A frame-start beat for a new frame waits until the keypoints of the
current frame are finished: a keypoint with ``kp_tlast`` of the current
frame has been accepted, or a keypoint of a later frame is waiting in
the keypoint input register, and every accepted keypoint of the current frame
has its reverse merge result, so a configuration applied at the frame
start never reaches the previous frame's work. A map frame without keypoints is therefore
closed by the first keypoint of a later frame, and a core reset in the
middle of a frame loses only that frame's keypoints.

Row residency
-------------

For each view the core counts the map rows of the current frame that
have been written completely. A frame carries rows 0 to ``ROWS`` - 1 of
both views. Rows of a view arrive in order from row 0, each as 128
beats in column order with ``map_tlast`` on column 127.
The core counts columns itself, from 0 at a frame-start beat and after
each beat with ``map_tlast``. The
newest complete row ``N`` of a view has slot ``N mod 4``. A row ``R`` of
the current frame is

* resident when ``N - 3 <= R <= N``, except that row ``N - 3`` is no
  longer resident once the first beat of row ``N + 1`` has been written
* pending when ``R > N`` (it has not arrived yet)
* missing when it is older than the resident rows

When a keypoint of the current frame is accepted at the port, the core
records for each view the newest row whose first beat the map port
accepted in an earlier cycle. Once its line is
computed, each of its six window rows (three forward rows in view 1,
three reverse rows in view 0) is marked available when it was resident or
pending at that moment, and not available when it was missing. A keypoint
whose walks are masked entirely (an earlier frame, outside the map, or an
invalid forward line) has no available rows, so it pins nothing and waits
for nothing.

A keypoint pins its available rows from the moment its window is known:
a map beat that would start row ``R + 4`` in the slot of a pinned row
``R`` waits until every keypoint that pins ``R`` has issued the walk that
needs it. While a keypoint's window is not yet known, every beat that
starts a row after the keypoint's acceptance waits, so a keypoint's rows
cannot be overwritten between its acceptance and its admission.

A walk waits only for the available window rows that its line crosses.
The forward walk issues once those rows are resident. After the forward
merge a keypoint pins only the match row ``rq`` in view 1, and after its
reverse line only the view-0 rows that the reverse line crosses. The
reverse walk issues once those rows and ``rq`` are resident. A line
crosses the rows from the row of its first column to the row of its last.
The rows that a walk waits for are the rows that it needs.

Walks issue in the order of acceptance. Forward walks keep that order
among themselves, reverse walks keep it too, and a keypoint's reverse walk
follows its forward walk. A keypoint is admitted only after the keypoint
eight places ahead of it has sent its match beat, so its forward walk
also follows that reverse walk. Count the keypoints that the core walks
in a map frame from 0 in acceptance order, those walked fully masked
among them. For keypoint ``k`` the walks that come first are then

===============  ========================================================
walk of ``k``    walks that come first
===============  ========================================================
forward          forward walks of keypoints 0 to ``k - 1``, reverse walks
                 of keypoints 0 to ``k - 8``
reverse          forward walks of keypoints 0 to ``k``, reverse walks of
                 keypoints 0 to ``k - 1``
===============  ========================================================

A pin whose walk cannot issue before the map overwrites the pinned row is
released instead of holding the map. The view-1 window rows are pinned by
the forward walk until its merge narrows them to ``rq``, and ``rq`` is
then pinned by the reverse walk. The view-0 rows are pinned by the
reverse walk. A reverse walk whose forward walk is not found, or whose
match row is not available, needs no row and pins none from the forward
merge on. When the beat that starts row ``R + 4`` of a view is the next
row start in the map queue, the pin on row ``R`` of that view is released
if the pinning walk, or a walk that comes first, needs a row whose first
beat has not been written. Since the map is one stream, this holds
exactly when such a walk needs a row whose first beat comes at or after
the first beat of row ``R + 4``, so the release follows from the two
streams alone. A released row is no longer
available. A released forward row masks the forward samples in it and,
when it becomes the match row, the whole reverse walk. A released match
row masks the whole reverse walk, and a released view-0 row the reverse
samples in it. A keypoint whose forward line crosses a view-1 row
that comes after the view-0 row which overwrites a row of its reverse
window loses that reverse row in this way, and the stream order below
keeps such lines out.

A row start then waits only for walks that need no row after it, and
those walks can issue, so under the stream order below the map never
stops for good, whatever the order of the keypoints.

Stream order
------------

Matches are only correct when the map has not run ahead of the keypoints.
The sources must keep this order:

* a map row ``R`` of either view may start only after every keypoint whose
  window holds row ``R - 4`` of that view has been accepted
  (``kp_tvalid`` and ``kp_tready`` high); those keypoints must fit the
  core's queue, so none of them may come five or more places after a
  keypoint whose forward walk needs row ``R`` of that view or a row that
  starts after it, or nine or more places after one whose reverse walk
  does
* the keypoints of frame ``f``, up to the one with ``kp_tlast``, or the
  first keypoint of a later frame, must be sent without waiting for map
  beats of frame ``f + 1``
* the map source waits for no keypoint beyond those that the first rule
  names
* the forward line of a keypoint must not cross a view-1 row that starts
  after view-0 row ``lor + 4``, where ``lor`` is the first row of its
  reverse window, and the reverse window of a found keypoint must not
  reach a view-0 row that starts after view-1 row ``rq + 4``, which
  overwrites the pinned match row; with the rows sent in order, view 0
  and then view 1 of each row, these are view-1 rows ``lor + 4`` and up
  and view-0 rows ``rq + 5`` and up, and for near-rectified pairs the
  forward rows lie within a row of the keypoint's own row, far inside
  these bounds

Any keypoint order that keeps these rules is served. A keypoint that
arrives after its rows were overwritten is walked with those rows masked.
Keypoints normally arrive sorted by row. With the map
held one row ahead of the keypoints, three rows of each view are in use
and the fourth slot is written during the walks.

Schedule
--------

One keypoint takes a slot of 24 issue cycles at ``PRODUCTS = 16``.

==========  =================================================================
cycles      issue
==========  =================================================================
0, 1        forward query, half 0 then half 1, broadcast from the query
            register through the crossbar to all tiles
2 to 17     forward samples: cycle ``2 + 2j + h`` sends column
            ``x0 + 8j + i``, half ``h``, to tile ``i``
18, 19      reverse query of an earlier keypoint, half 0 then half 1, read
            from banks ``cq mod 8`` and ``(cq + 4) mod 8`` and broadcast
20 to 23    reverse samples: cycle ``20 + 2j + h`` sends column
            ``xr + 8j + i``, half ``h``, to tile ``i``
==========  =================================================================

A sample takes ``32 / PRODUCTS`` cycles per tile, so the walker sends one
word per tile every ``16 / PRODUCTS`` cycles and a slot is
``4 + 320 / PRODUCTS`` cycles: 24 at 16 products and 44 at 8. Only 16
products meet the throughput of one keypoint per 24 cycles.

The reverse walk of a keypoint runs in a later slot, once its forward
merge and its reverse line are done. Each slot takes the oldest pending
reverse walk once it is ready. When a reverse walk is ready and no
keypoint can issue (the end of a frame, an empty FIFO, or a head
waiting for rows), the walker issues a reverse-only slot of 6 cycles
(2 query and 4 sample cycles, at 16 products), so no match waits for a
later keypoint.

A keypoint is admitted only when the match output has room for its beat,
counting every admitted keypoint that has not yet sent one, so admission
never depends on a later keypoint.

Map writes use cycles in which their banks are not read: the two forward
query cycles of every slot, the reverse query cycles when the reverse
query reads another pair of banks (``c mod 4`` differs from ``cq mod 4``),
and every cycle in which no walk issues. Such a cycle writes two
consecutive columns ``c`` and ``c + 1`` of one row when both of their bank
pairs are free, and column ``c`` alone when only its own pair is. The pairs
``c mod 4`` and ``(c + 1) mod 4`` never meet, and columns are written in
order. A slot therefore writes 4 beats in its forward query cycles and 1.5
on average in its reverse query cycles. The next row of both views (256
beats) can start only once the keypoints of the previous row have issued
their reverse walks, a few slots into the row, and must be complete a
little before the first keypoint that needs it. A frame of 8,192
keypoints over 96 rows has about 85 keypoints a row, so the row has about
60 slots, which give about 330 writes.

Pipeline
--------

==========  =================================================================
stage       register
==========  =================================================================
E0          walker issue register: bank addresses, crossbar selects, tile
            control
E1          bank input registers in ``smu_bank``, next to each macro
E2          SRAM read; ``rd_out`` is valid about 218 ps after the edge
            (typical-only model, so figures on this path are estimates)
E3          bank read register in ``smu_bank``, beside the macro's output
            pins
E4          crossbar and route to the tile; tile input register ``op_*``
E5          tile operand stage
==========  =================================================================

Address issue to tile operand therefore takes 5 cycles (E0 to E5), the
limit of the requirements. The crossbar cycle runs from the bank read
registers to every tile's input register, so the SRAM's clock-to-output
lies in the E2 cycle and never in the crossbar's budget.

The tile pipeline is: input register, operand stage, 16 INT8 products,
adder tree, half accumulation into the 20-bit saturating score, then the
online softmax. The softmax update of one walk state is a loop, and a
sample arrives every two cycles, so the loop is given two cycles.

A tile receives the words of a walk as one run: the query, half 0 and
then half 1, and the walk's sample words in the cycles right after it,
with no gap and no word of another walk in between. A query register is
therefore loaded only at the end of a cycle in which its tile takes no
sample, and the walk's temperature, which is loaded with half 0, is in
place from the half-1 cycle on. Two variants of the tile give the same
results as the design for every input that the walker can send, and no
test at the ports can separate them from it. In one, a query register is
clocked on the falling edge of ``clk`` (its clock gate fed with the
inverted clock), which loads it half a cycle early but between the same
two reads of the operand stage. In the other, the operand stage loads the temperature in every cycle without a
sample instead of with each sample, and so holds the walk's own
temperature from the half-1 query word to the walk's last sample.

Clocks
------

=========  ========  =====================================================
clock      period    source
=========  ========  =====================================================
``clk``    938 ps    the SoC's distributed LPDDR5X-8533 command clock; the
                     map, keypoint and match streams are synchronous to it
``pclk``   10 ns     APB clock, asynchronous to ``clk``
=========  ========  =====================================================

In scan shift both clocks run at 10 ns. Setup uncertainty is 28 ps and
hold uncertainty 8 ps at every corner, with 5% on-chip variation.

Clock trees
-----------

Each level builds its own tree from its ``clk`` port, with a BUFx12f
root and BUFx4f to BUFx12f buffers, on the clock layers of the level
(M4 and M5 in the tile, M4 to M7 at the top). The tile's tree is built
first. Its timing views carry the tree's insertion delay as clock-tree
path arcs of the ``clk`` pin, and the top's tree builder balances the
tile clock pins against its own registers by that delay, so a tile's
registers are clocked with the top's. The SRAM clock pins are taken off
the clock net before the top's tree is built and joined afterwards to the
leaf net that clocks their own bank's address register, so each macro is
clocked with the registers beside it. The skew through the hierarchy (top
registers, SRAM clock pins and tile registers) is measured by flat timing
of both levels and must stay within 100 ps.

The tree builder leaves the top's arrivals spread by distance from the
clock pin: on the first floorplan, 446 ps near the pin to 562 ps in the
far corners at SS. After the tree, ``flow/clock_balance.tcl`` groups the
clock pins of ``clk`` by the buffer that drives them, and each tile's
clock pin on its own with the tile's insertion delay (the mean of its
view's clock-tree path arcs). The target is the 95th percentile of the
group means. A leaf group more than 15 ps late first moves up its own
tree to a buffer that arrives early enough, but only to a driver with
fewer than ten loads and less than 40 fF of input capacitance. Early
groups then get BUFx4f delay buffers right ahead of their driver, in two
rounds, and a late tile loses the delay buffers of its own branch. Only
drivers whose loads are all sinks get buffers, so no delay counts twice.
A leaf whose sinks read more than 55 ps of slew is split in two before
the groups are balanced. Setup and hold repair run after it.

The tree stage balances on placement estimates, which put the top's
registers 18 to 47 ps late against the route and the tiles' clock pins
26 to 50 ps late. The ECO stage therefore balances once more on the
extracted route, in its first round: clock drivers whose loads read more
than 240 ps of slew, or whose register clock pins read more than 55 ps,
go one size up, groups more than 10 ps early get delay buffers, and late
tiles lose theirs. The whole design is then routed again and timed.

Tile timing views
-----------------

The top is timed through Liberty views of the routed tile at SS, FF and
TT, which ``flow/views.tcl`` writes in one OpenROAD session for each
corner. The session extracts the tile with the kit's cut resistances
(17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, as at sign-off), reads the
SPEF back and times the function constraints with ``scan_en`` free. It
sets no port drivers and no output loads, because the top times its own
driver into each tile pin and its own load on each output. A load that
is set when the parasitics are first timed stays in the driver's reduced
net, and ``write_timing_model`` would add each load of its index to it.

Each setup and hold check of an input is the worst over the paths from
that edge of the input to the tile's registers, with the tile's 5% derates
(data late and clock early for setup, the reverse for hold). Each check is
a table of the slew at ``clk`` (5, 20, 40 and 80 ps) and the slew at the
input (5, 20, 35, 50, 75, 100, 150, 200, 260 and 320 ps, since the margin
is concave in the input slew), so the top reads it at the slews of its
own route. The clock-tree path arcs come from
``write_timing_model`` without derates, and the top derates them as its
own cells. Each data input pin carries its extracted load as a range, so
the top clocks the tile through the smaller load for setup and the larger
for hold.

The top drives ``clk`` from one of its clock buffers (``BUFx4f``,
``BUFx6f``, ``BUFx12f``; ``flow/load.tcl``). The pin's net has 0.7 to
0.8 kOhm of wire ahead of the tile's first clock buffers, so the driver
sees less than the net's whole capacitance, while the view's pin is a
lumped load. The session measures the tile's mean register clock, early
and late and without derates, for ideal ramps at the pin at the four
clock slews and with each clock buffer on the routed net at input slews
of 10, 20 and 40 ps. ``flow/view_tables.py`` finds for each buffer and
slew the pin capacitance at which the buffer's delay and slew from its
Liberty tables, with the register clock at that slew, give the measured
register clock, and gives ``clk`` the range from the lowest early value
to the highest late one (6.90 to 8.65 fF at SS, 6.37 to 8.19 fF at FF,
6.49 to 8.26 fF at TT on the release-1.2 tile), so that the view clocks
the tile no later than flat timing for early analysis and no earlier for
late analysis with any of those buffers next to the pin. Its single
``capacitance`` is the late value.

Each input pin also carries a ``max_transition`` equal to the last slew
of its tables: 320 ps on the data, reset, configuration and scan inputs,
80 ps on ``clk``. The tables hold no slew beyond those, and 320 ps is the
cells' own limit inside the tile, so the top's repair and sign-off hold
every net into a tile to slews at which the view was measured. Without
the limit the top's patch stage of top-route-h counted 184 tile inputs
driven at more than 320 ps, up to 560.9 ps, on long crossbar nets;
with it, the release build's patch stage left none over 320 ps (worst
294.8 ps).

Every output has a late and an early clock-to-output arc, which the top
reads for setup and for hold. Both are measured in the session from the
tile's longest and shortest path to the port, without derates, on the
clock slews of the check tables, with no load and on the loads of the
tables (1.44 to 92.16 fF). The load is set on the port and the SPEF read
again before each measurement, because OpenSTA times a load that is set
after the parasitics on the old one; ``write_timing_model`` sets its own
loads that way, so its values are not used. A path that starts at a port
stops the session. The top adds the output pin's capacitance to its net,
and the measured arrival already contains the port's wire, so each value
is read off the sweep at its load less that capacitance.

OpenSTA maps arcs that join the same pins with the same type and
condition onto the first of them, so two plain ``rising_edge`` arcs
would both time as the late one. The early arc therefore carries
``sdf_cond : "early"``, which makes it an arc of its own. With two such
arcs between a pin pair, the early analysis takes the smaller delay and
slew and the late analysis the larger. Every early value is held at or
below the late arc's, so late analysis reads the late arc alone; where a
measured early slew exceeds the late one, the early arc takes the late
arc's slew.

``make view-compare`` times the top on sign-off's netlists and parasitics
at SS and FF, once with every tile as its netlist and SPEF and once
through the views, and compares the slack through every tile pin: the
scan ports in shift mode, the others in function mode. A view may read at
most 1.0 ps more slack than flat timing and at most 5.0 ps less. Flat
sessions read each tile with ``read_spef -path``, where OpenSTA drops the
coupling capacitances of the tile's port nets; ``make view-compare`` and
``make flat-timing`` therefore read a copy of the tile's SPEF in which
those are ground capacitances (``flow/spef_ports.py``), as the tile
timed alone counts them.

``make view-arcs`` checks the clock-to-output arcs on the tile alone at
SS, FF and TT. It reports the earliest and latest arrival at every output
at clock slews of 20 and 50 ps and loads of 3 and 17 fF, once with the
tile as its netlist and SPEF and once with the view placed in a wrapper,
both under the function constraints with ``scan_en`` free. A view may
read an arrival at most 1.0 ps kinder and at most 2.0 ps harsher than
flat timing.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``presetn`` the APB domain
(``pclk``). Both are active low and asynchronous to their clocks. Each is
synchronized in its own domain by ``smu_reset_sync``, whose two flip-flops
take both its assertion and its release on clock edges. One cycle after
the synchronized reset asserts, the ready and valid outputs of the
domain's ports are low. One cycle later still the domain's synchronous
reset begins. A transfer that completes before then is taken by logic
that is not yet in reset, and none completes while the logic is in reset.
Every register except the synchronizer flops uses a synchronous reset or
none, so every register can be a scan flop.

===========  ==================================================================
reset        minimum length
===========  ==================================================================
``rst_n``    64 ``clk`` cycles (60 ns): the core's synchronizer and port stage
             take 3 cycles, and the APB side must see the reset through its
             own two-flop synchronizer, 3 ``pclk`` cycles (30 ns), before the
             core's handshake toggles may move
``presetn``  4 ``pclk`` cycles (40 ns): the APB synchronizer and port stage
             take 3 cycles, and the core sees the reset within 3 ``clk``
             cycles, long before any APB register changes
===========  ==================================================================

A reset of one domain alone behaves as follows.

``rst_n`` alone
   Every accepted keypoint, queued match and map row is lost, and every
   tile empties both of its walk states, including one that a walk had
   only begun. The core drops ``map_tready``, ``kp_tready`` and
   ``match_tvalid``, and after the reset it has no configuration and no
   current frame. The APB side sees the reset and, once it ends, sends
   the committed configuration again. Both ready outputs stay low until
   it has arrived, so no map row is written before the core can walk it.
   APB accesses that need the core (a commit, and reads of the counters)
   complete with ``apb_pslverr`` while the core is in reset.

``presetn`` alone
   The APB registers, including the committed copy, return to their reset
   values without a commit. The core keeps its configuration, including a
   commit that has already reached it and waits for a frame start, and
   keeps matching. No APB access completes while the APB side is in
   reset (``apb_pready`` is low).

Configuration crossing
----------------------

Software writes the APB registers and then commits them (``CTRL.COMMIT``).
A commit copies the registers into the committed copy in the pclk domain
and toggles a request. The core copies the committed copy into a pending
register set in the cycle in which it sees the synchronized toggle, and
toggles its acknowledge. The committed copy does not change while a
request is outstanding, and a commit during that time completes with
``apb_pslverr``. The pending set becomes the active configuration at the
next frame start, or at once when the core has no configuration, so a
frame is always walked with one configuration.

Status and counters cross the other way by the same kind of handshake.
The core loads a snapshot, toggles a request, and holds the snapshot
until the APB side acknowledges it.

Each side synchronizes the other side's reset. The core's acknowledge
register always follows the synchronized request toggle, and the core
copies a request only while it is out of reset, its synchronized
``presetn`` is high, and the APB side's own synchronous reset, which it
also synchronizes, has ended. The APB side clears its request up to four
``pclk`` edges after ``presetn`` falls, which can be after a short
``presetn`` has already risen again. While either reset is asserted, the APB side holds
its configuration request at zero instead. A request toggle that both
sides followed during a reset could pass back and forth between the
domains and be taken as a request once the reset ends, with reset values
in the committed copy. The APB side's registers change at least two
``pclk`` edges after ``presetn`` falls, while the core sees the fall
within three ``clk`` cycles, so every copy that the core takes is of
stable data.

The status request holds through a reset of one domain and is cleared
only while both are in reset, because the APB side may not yet have seen
``rst_n`` when the core's own reset starts. The APB side copies a snapshot
only while neither reset is asserted, and clears its copy while either is,
so ``STATUS[1]`` and the counters read 0 until a new snapshot arrives after a
reset.

Test
----

Full scan uses the ASAP7 scan flip-flop ``SDFHx1`` and its sizes. Flops
are swapped and chains stitched by location in the flow. ``clk`` and
``pclk`` flops lie on separate chains, no chain ends on a synchronizer's
first stage, and no chain is longer than 2,000 flops. Each tile has two
chains of its own (``scan_in[1:0]``, ``scan_out[1:0]``). The top has 17
chains: chain ``j`` of 0 to 15 enters tile ``j / 2`` at ``scan_in[j]``, as
the RTL connects it, leaves it at that tile's scan output and then runs
through top ``clk`` flops to ``scan_out[j]``, and chain 16 holds the
``pclk`` flops. The top flop nearest each ``scan_out`` pin ends its
chain. The scan
enable ``scan_en`` drives every scan flop's ``SE`` pin and the test enable
of every clock gate.

Clock gates are ``smu_clock_gate`` instances (an ASAP7 ``ICG`` cell) on
register groups that load rarely: the keypoint FIFO entries, the query
registers in the tiles, and the configuration and status registers.

Sizes
-----

The requirements estimate the tile at 22,000 cells and the top's own
logic at 20,000, about 196,000 cells for the block with its eight tiles.
The tile keeps to its estimate with 19,713 cells synthesized and 20,803
routed (sign-off of the tile at 4e07bac). The top's own logic does not.
Its first full synthesis gave 114,292 cells (top-place-c in
``runs/top.rst``), and the pipeline stages that closed timing at SS,
mapped with the area ABC script, raised it to 141,366 cells in the
synthesis of b21613a. The planned size of the top's own logic is
therefore corrected from 20,000 to 140,000 cells, and the top's limits
set its cell bar at 280,000, twice the corrected plan. Sign-off's size
check passes on the synthesized netlist of b21613a against that bar
(``signoff run --only size``, 141,366 cells, the tiles not counted).

The table gives the top's cells by unit in the synthesized netlist of
b21613a and in the routed netlist of top-route-f, which was built from
it. ``make cell-count`` (``flow/cell_count.py``) writes it from the two
netlists. A cell counts under the unit whose instance path begins its
name. Hold buffers and the clock tree's cells are counted apart by their
names, wherever they were inserted. The top level holds the port buffers
and the repair buffers that the flow placed outside every unit. Macros
are not counted.

=========================  ===================================  ===========  =======
unit                       instances                            synthesized  routed
=========================  ===================================  ===========  =======
walker                     ``u_walker`` without its line units       33,713   32,599
line units                 ``u_walker/u_line_fwd``,                  33,654   33,335
                           ``u_walker/u_line_rev``
merge                      ``u_merge``                               24,116   23,570
crossbar                   ``u_xbar``                                15,894   16,338
bank registers             ``u_bank0`` to ``u_bank7`` without        10,896   10,761
                           their SRAMs
map queue                  ``u_map_in``                               8,505    8,132
configuration registers    ``u_apb_regs``, ``u_cfg_sync``             9,809    9,513
other units                ``u_kp_in``, ``u_match_out``,              4,761    4,544
                           ``u_rst_core``, ``u_rst_apb``
top level                  cells outside every unit                      18    3,453
hold buffers               ``hold*``                                      .   12,666
clock tree buffers         ``clkbuf_*``, ``delaybuf_*``                   .    1,179
clock balance buffers      ``clkbal_*``                                   .    1,479
clock dummy loads          ``clkload*``                                   .      897
total                                                               141,366  158,466
=========================  ===================================  ===========  =======

The walker and its two line units hold almost half of the top's cells,
and each line unit computes three 42-bit products and two floor
divisions for every line. Of the 12,666 hold buffers, 5,918 lie outside
every unit and 4,368 in the bank registers. The walker (835), the
keypoint input (683) and the other units hold the rest.

With its eight tiles the block holds 299,070 cells synthesized (141,366
and 8 times 19,713) and 324,890 routed (158,466 and 8 times 20,803),
about 300,000 cells in all. This is the corrected plan, and it replaces
the requirements' estimate of about 196,000 cells, which the design does
not meet. Sign-off counts the top's logic without buffers and ties, which
gives 133,909 cells for the top and 283,557 for all levels on
top-route-f.

Floorplan
---------

The tile's 19,816 synthesized cells take 2,486 um2. At the utilization of
58%, with room for the scan flops and the repairs of placement, the core
is 4,556 um2, so the tile is 69.66 um square. Its signal pins lie on M4
and M5 on the west edge near the north end, which faces the crossbar in
the R0 placement of the southeast quadrant and, turned by 180 degrees, in
the northwest quadrant. Its supply pins are its M5 straps.

Two tiles and a channel of 12 um take 151 um, so each tile quadrant holds
its 2 by 2 group with the tiles toward the inner corner of the L. A bank
pair is two 16.72 um by 84 um macros with a shared 16 um pin channel,
49.44 um wide. A bank blocks M1 to M4, so a route that crosses it sideways
has only M6; with the pairs in two rows beside the crossbar (the first
floorplan, 360.72 um square), the crossbar and bank buses crossed the
pairs and the top's global route overflowed 3,336 edges over them
(top-route-b in runs/top.rst). The four pairs now stand back to back in
one row along the south edge of the southwest quadrant, 197.76 um long,
and every pin channel opens north into the top logic: bank buses leave
upright on M3, M5 and M7, and only traffic to the south edge crosses the
row. The row sets the quadrant at 194.4 um, so the die is 388.8 um
square, with its northeast quarter outside the core for the camera
interface block.

=================  ===================================================
item               placement
=================  ===================================================
``u_tile0`` to 3   northwest quadrant, R180
``u_tile4`` to 7   southeast quadrant, R0
banks              southwest quadrant, one row of four MY/R0 pairs back
                   to back along the south edge
stream pins        west edge above the bank row, map below keypoints
other pins         south edge: ``clk`` in the gap between the bank row
                   and the southeast tiles, the rest under those tiles;
                   none on the notch edges
=================  ===================================================

Power grid
----------

Both levels run M1 and M2 rails under the rows and M5 straps of 0.12 um
at a 5.4 um pitch, which are the tile's supply pins. The top adds M8
straps of 0.544 um at a 5.4 um pitch and M9 straps of 1.6 um at a
10.8 um pitch, with M9 as its supply pins. The M8 width keeps the M6
landing of each M5 to M8 via stack under the 640 nm that M6 allows
across its direction, and the pitch puts a VDD strap within 0.4 um of
each tile's middle. The banks get M5 straps over their M4 supply bars.
The core's straps stop 1 um from a tile, inside the rows' 2 um cut, so
that the rails next to a tile keep their vias. M6 and M7 carry no
straps and are left to the crossbar.

RTL freeze
----------

The RTL is frozen at commit 61c0256. The tile's outline is fixed at
69.66 um square, with its signal pins on M4 and M5 on the west edge near
the north end and its supply pins on its M5 straps. The top's die was
declared with the freeze as the L of 360.72 um by 360.72 um; after the
global-route report of top-route-b it is the L of 388.8 um by 388.8 um
with its northeast quarter (194.4 um square) excluded, a floorplan change
with the RTL unchanged. A later change to the RTL needs a reason from a
report, a review or a failing test.

One change has been made since the freeze, at commit 03b2a36. The sign-off
of top-route-c missed setup at SS by 29.2 ps from ``map_tvalid`` to the
map entries of ``smu_map_in``, through the decode of the entry enables.
The port beat is now written to the first free entry in every cycle and
counts only when it is accepted, so ``map_tvalid`` reaches the fill count
alone. The ports, the tile and its outline did not change.

Tile port budgets
-----------------

The crossbar cycle runs from a bank read register to a tile's input
register. Its parts at SS are about 55 ps of clock to output, 90 ps for
the 9:1 crossbar, 280 ps of repeated M6 and M7 route from the far bank to
the far tile, 50 ps of clock skew and 25 ps of variation, 500 ps in all.
The top is given 700 ps of the cycle at the tile's input pins, which
leaves the tile 210 ps for its input register after the 28 ps of
uncertainty. The tile's result registers drive ``res_*`` straight from
flops, and the route to the merge at the south edge crosses the die, so
the tile keeps 310 ps after its clock and the top gets 600 ps.

=============  ==================  ==================
tile ports     input delay (max)   output delay (max)
=============  ==================  ==================
``op_*``,      700 ps              .
``cfg_temp``,
``rst_n``
``res_*``      .                   600 ps
``scan_*``     469 ps              469 ps
=============  ==================  ==================

Each top chain enters its tile straight from its ``scan_in`` port, so
the top gives those ports 150 ps in function mode and leaves the rest of
the tile's 469 ps to the route, which took 346 ps at SS to the farthest
tile (top-route-e, after the tree). The scan ports carry no data in
function mode, where ``scan_en`` is low, and in shift mode every port
has 5 ns.

Units
-----

==================  =======  =====================================================
unit                level    function
==================  =======  =====================================================
``smu_map_in``      top      input register of the map stream, column count,
                             frame and row tracking
``smu_kp_in``       top      input register of the keypoint stream
``smu_line``        top      one epipolar line (three products and two floor
                             divisions), used for forward and reverse lines
``smu_walker``      top      keypoint FIFO, row residency and pins, slot
                             schedule, bank addresses, crossbar selects and
                             tile control, reverse queue, match assembly
``smu_bank``        top      address, enable and write-data registers, the
                             macro ``u_sram``, and the read register
``smu_xbar``        top      nine 128-bit sources (eight banks and the query
                             register) to eight tiles
``smu_tile``        tile     products, adder tree, score, online softmax
``smu_merge``       top      combines the eight states of a walk into a
                             position
``smu_match_out``   top      match stream output register with a skid buffer
``smu_apb_regs``    top      APB3 slave, registers and committed copy
``smu_cfg_sync``    top      configuration and status handshakes
``smu_sync``        both     two-flop synchronizer
``smu_reset_sync``  both     reset synchronizer with port and core outputs
``smu_clock_gate``  both     ICG wrapper
==================  =======  =====================================================
