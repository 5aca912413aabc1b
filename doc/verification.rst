SUWANNEE-SMU verification
=========================

The reference model ``model/smu_model.py`` computes every match beat from
the configuration, the map frames and the keypoints, bit for bit, without
timing. The rows that a walk loses follow from the order of the two
streams alone, by the acceptance and release rules of the specification
(Row residency). ``tests/gen_cases.py`` uses it to write the test cases under
``tests/cases``. The self-checking testbench ``tb/smu_tb.sv`` drives a case
into ``smu_top``, applies backpressure and resets, and compares every match
beat with the model's.

Case files
----------

Each case is a folder ``tests/cases/NAME`` of files that ``$readmemh``
reads, one word a line, with no comments.

=============  ==============================================================
file           one line
=============  ==============================================================
``meta.hex``   word 0: map beats, 1: keypoints, 2: match beats, 3: APB
               writes, all 32 bits
``apb.hex``    ``{addr[11:0], data[31:0]}`` (44 bits), the writes that
               configure the core, ending with the commit (address 0x000,
               data 1)
``map.hex``    ``{wait_kp[15:0], tlast, tuser[15:0], tdata[255:0]}``
               (289 bits): the beat may be offered only after ``wait_kp``
               keypoints have been accepted
``kp.hex``     ``{wait_map[23:0], tlast, tid[3:0], tuser[47:0],
               tdata[255:0]}`` (333 bits): the keypoint may be offered only
               after ``wait_map`` map beats have been accepted
``match.hex``  ``{tlast, tdata[63:0]}`` (65 bits), in output order
=============  ==============================================================

The ``wait_*`` fields carry the stream order of the specification, so a
case gives the same matches under any backpressure. Cases that test late
keypoints set ``wait_map`` past the beats that overwrite their rows. Cases
that test released pins send keypoints out of row order, and their map
rows wait only as the first stream-order rule requires.

Generated frames
----------------

The whole-frame case ``frame`` holds no ``map.hex`` or ``kp.hex``. Its
streams follow from a seed, and the testbench expands them when it loads
the case, in the same way as the model's ``read_case``. The model computes
``match.hex`` from the expanded streams, and the generator checks that the
expansion gives exactly the streams that it scheduled.

=============  ==============================================================
file           contents
=============  ==============================================================
``frame.hex``  seed bits 63:32 and 31:0, frame number, camera pair, map
               rows, keypoints, ``wait_map`` of the first keypoint
``waits.hex``  ``wait_kp`` of every map row, view 0 then view 1 of each
               row (16 bits); every beat of a row carries its row's value
=============  ==============================================================

Every hash word is the splitmix64 output ``h(seed, key)`` of the state
``seed + (key + 1) * 0x9E3779B97F4A7C15``. Map row ``r`` of view 0 holds
at column ``c`` the channel sums ``n(r, c) + n(r, c + 1)``, where channel
``k`` of ``n(r, c)`` is byte ``k mod 8`` of ``h(seed, 4 * (256 r + c) +
k / 8)``, read signed and shifted right arithmetically by 3. View 1 holds
the view-0 word of column ``c + d(r)``, with the disparity ``d(r) = 4 +
h(seed, 0x1000000 + r) mod 21``. Keypoint ``i`` of ``N`` has the id ``i``,
``y16 = i * (128 * ROWS - 64) / N`` and ``x16 = h(seed, 0x2000000 + i) mod
16384``. Its descriptor is the view-0 word at its nearest map pixel plus a
noise of ``b mod 3 - 1`` per channel, with ``b`` the unsigned byte of
``h(seed, 0x3000000 + 4 i + k / 8)`` taken as for the map. The matrix of
pair 0 is rectified (``[[0, 0, 0], [0, 0, -2**22], [0, 2**22, 0]]``), so
every forward walk stays on its keypoint's row.

Runs
----

The bench takes ``+test=NAME``. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog.

================  ===========================================================
run               what it covers
================  ===========================================================
``workload``      sustained keypoints, with both streams kept ahead of the
                  core; prints ``FIGURE keypoint_cycles N``, and gives the
                  activity for power
``frame``         one whole frame of 8,192 keypoints over 96 rows, against
                  the deadline; prints ``FIGURE frame_latency_us`` and
                  ``FIGURE frame_keypoint_cycles``
``directed``      two keypoints of the row-slot case (DR-10), rows rewritten
                  more than four times (DR-1), saturation, ``T = 0``,
                  ``SCORE_MIN``, invalid lines, keypoints outside the map,
                  late keypoints, and a pair whose view 1 lies four rows
                  above view 0, so the map waits on forward rows that are
                  released at the forward merge; the same pair with
                  reverse walks that wait for their view-0 rows while later
                  walks are skipped; late keypoints whose reverse rows are
                  all gone while their forward rows stay; ``T = 8``; two
                  pairs of keypoints out of row order, whose pins are
                  released because an earlier walk needs a later row;
                  groups out of row order whose forward rows are released
                  because the first keypoint's forward walk needs a later
                  row, and whose match rows because only its reverse walk
                  does, with the first keypoint and the first released
                  one in every table entry; a reverse line's view-0 row
                  released in the same way; keypoints held in the
                  keypoint input register behind a full FIFO while rows
                  of both their views are released; and groups whose
                  match rows are released while only the first
                  keypoint's reverse walk needs a later row and no later
                  keypoint is in the core, with that keypoint in every
                  table entry and the released ones in the seven entries
                  after it
``frames``        back-to-back frames of different pairs, an empty frame,
                  keypoints of an earlier frame, a frame ended by
                  ``kp_tlast`` and then silence (DR-3)
``backpressure``  random valid and ready on every stream, and
                  ``match_tready`` held low for long spells (DR-3)
``map_ahead``     the map at the bound ahead of the keypoints (DR-4)
``kp_ahead``      the keypoints ahead of the map (DR-4)
``rst_core``      ``rst_n`` alone in mid-traffic and in each cycle of a
                  stream transfer (DR-5), at its minimum length, with an
                  access in the first cycle after it ends; then ``rst_n``
                  in each of 24 cycles of steady slots, each time followed
                  by a keypoint whose reverse walk is masked in every tile
``rst_apb``       ``presetn`` alone in mid-traffic and in each cycle of a
                  commit and a status transfer (DR-2), and during a commit
                  that waits for a frame start; then an access set up on
                  each of the last two edges of a minimum ``presetn`` and
                  on each of the first four edges after it: every register
                  against its reset value, each error case, writes read
                  back, two commits in a row, and with ``rst_n`` also low
                  a commit, the counters, ``STATUS`` and ``TEMP``
``rst_both``      both resets together, at their minimum lengths, from a
                  random state
``apb``           every register, ``apb_pslverr`` cases, a commit during a
                  frame
================  ===========================================================

An assertion in ``smu_top`` holds the five-cycle limit from address issue
to tile operand: every word that the walker issues to a tile in E0 reaches
that tile's input port in E4, and so its operand stage in E5.

Throughput and deadline
-----------------------

``keypoint_cycles`` is the number of ``clk`` cycles from the first match
beat to the last, divided by one less than the number of beats and rounded
up. It is measured on ``workload`` and again, as
``frame_keypoint_cycles``, on ``frame``. ``frame_latency_us`` is the time
from the transfer of the frame's last map beat (view 1, last row, column
127) to the transfer of its last match beat, at the run's ``clk`` period
(0.938 ns in sign-off). The ``frame`` run fails when it exceeds the
deadline of 1,500 us.

A throughput figure judges the core only while neither stream waits on
the testbench. The cases of both runs therefore offer their streams as a
full frame source does once it is running. The map is sent as soon as the
stream order allows, and it has reached the first beat that waits for a
keypoint (beat 1,152 in ``workload``, 1,024 in ``frame``) before the first
keypoint is offered. Every later keypoint is offered at once, so both
streams are held back only by ``kp_tready`` and ``map_tready``. The other
cases keep the offer orders that the case list gives them.

With the keypoints of ``workload`` offered only once their rows were
complete, the same RTL gave 25 cycles (15,470 cycles for 640 beats, mean
24.21), because two keypoints waited on the testbench (the workload
record in ``runs/``). With the order above it gives 24 (15,332 cycles:
638 gaps of 24 and one of 20, the last keypoint's reverse-only slot).

On ``frame`` the RTL gives ``frame_keypoint_cycles`` 24 and
``frame_latency_us`` 4.83, with all 8,192 match beats equal to the
model's (``signoff run`` with ``--only lock,design,bench``). The last map
beat is accepted while the keypoints of the last rows are still queued,
so the figure is the time that the core takes for them with the map as
far ahead as the stream order allows.

Checks seen failing
-------------------

Each new check of the ``frame`` run has been seen to fail once on a
planted input. ``make bench-fault`` runs all three, the seed on a copy of
the case edited by ``tests/cases/bench_fault_seed.sed``.

===================================  ==============================================
planted input                        failure line
===================================  ==============================================
``+deadline_us=2``                   ``BENCH FAIL frame at 187203.848 ns: last
                                     match 4.83 us after the last map beat,
                                     deadline 2.00 us``
seed bit 0 inverted in a copy        ``BENCH FAIL frame at 2073.449 ns: case
                                     frame: match beat 0 expected tdata
                                     0006641001a10000``, and on every beat after
``+period_ns=1.3``                   ``BENCH FAIL frame at 250000.000 ns:
                                     watchdog at 250000 ns``
===================================  ==============================================

Mutants
-------

Sign-off draws mutants from the RTL of each level and runs every bench run
against each one. The cases below were written for mutants that had
survived, and each mutant was seen to fail its run.

==============================  ==================================================
mutant                          run and case that catch it
==============================  ==================================================
reset of ``sum[1]`` lost        ``rst_core`` (``rst_reverse``), for the tile level
                                and for ``u_tile3`` at the top: the reset falls in
                                the two cycles in which a tile holds a begun
                                reverse state, and the masked reverse walk after
                                it is found
``temp[3]`` stuck at 0          ``directed`` (``directed_h``) and ``rst_core``
                                (``rst_reverse``), both at ``T = 8``, for the
                                weight product of ``u_tile6``
``r_ravail[2]`` stuck at 1      ``directed`` (``directed_h``), on reverse samples
``d2_valid`` inverted           ``directed`` (``directed_g``), in the reverse pins
                                of table entry 0: the reverse walk issues before
                                its view-0 row is written
``lr_idx == 7`` inverted        ``directed`` (``directed_g``), in the reverse line
                                of table entry 7: a skipped walk clears the line
                                of a waiting reverse walk
``adm_release_offset[1]``       ``directed`` (``directed_k``), a held keypoint
stuck at 1                      that loses window offset 1
``release_pin`` of one entry    ``directed`` (``directed_k``), forward-row
stuck at 0                      releases in every table entry
``r_wait[2]`` stuck at 0        ``directed`` (``directed_m``), releases whose
                                only cause is the reverse walk of a keypoint one
                                to seven places ahead, from every entry
reset value of                  ``directed`` (``directed_n``), for ``u_tile0``:
``position_sum[1]`` all ones    the first reverse walk after the resets, every
(``smu_tile_softmax``)          sample at the lowest score, at ``T = 1``, where
                                the empty state's weight ``w(4096)`` is 1024;
                                the reverse position reads 3,703 for 3,823 (UQ7.6)
==============================  ==================================================

The last of these is not in sign-off's draw. With the reset value of the
reverse position sum set to all ones, every run passed before
``directed_n``: a tile's first sample of a walk weighs the empty state by
``w(x + 524288)``, which is zero unless ``T`` is at most 3 and the score
lies within 15,360 of the lowest, and at ``T = 0``, where it is 16384, the
state's -1 in ``P`` cannot move a rounded position; a tile whose samples
are all masked keeps ``S = 0`` and takes no part in the merge. That mutant was built
and run through every bench run on the RTL of 45ee485: only ``directed``
fails, in ``directed_n``'s one match beat, and the unchanged RTL passes
it.

Two tile mutants survive, and both are equivalent for every input that the
walker can send (specification, Pipeline): the inverted clock at the clock
gate of the reverse walk's half-1 query register, and the inverted
``sample_valid`` enable of the operand stage's temperature register.

The tile's RTL has not changed since ``signoff run --only
lock,design,bench,mutants`` at commit d49fe80. The top's draw follows its
RTL, and was run again with ``directed_m`` on the RTL of a83180d.

=========  ==============  ==============  =========================
level      all mutants     control         survivors
=========  ==============  ==============  =========================
tile       29 of 30        19 of 20        the two equivalent ones
top        30 of 30        20 of 20        none
=========  ==============  ==============  =========================

On that RTL without ``directed_k``, ``directed_l`` and ``directed_m`` the
top's draw left three survivors in the pin release, and with
``directed_k`` and ``directed_l`` one (``r_wait[2]``). The directed run
now ends at 74 us of simulated time (71 us before ``directed_n``).

The same scores and survivors were read again once ``frame`` and the
sustained offer of ``workload`` had joined the runs (``signoff run --only
lock,design,bench,coverage,mutants`` on both levels).
