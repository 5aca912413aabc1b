SUWANNEE-SMU verification
=========================

The reference model ``model/smu_model.py`` computes every match beat from
the configuration, the map frames and the keypoints, bit for bit, without
timing. ``tests/gen_cases.py`` uses it to write the test cases under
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
keypoints set ``wait_map`` past the beats that overwrite their rows.

Runs
----

The bench takes ``+test=NAME``. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog.

================  ===========================================================
run               what it covers
================  ===========================================================
``workload``      sustained keypoints with the map one row ahead; prints
                  ``FIGURE keypoint_cycles N``, and gives the activity for
                  power
``directed``      two keypoints of the row-slot case (DR-10), rows rewritten
                  more than four times (DR-1), saturation, ``T = 0``,
                  ``SCORE_MIN``, invalid lines, keypoints outside the map,
                  late keypoints, and a pair whose view 1 lies four rows
                  above view 0, so the map waits on forward rows that are
                  released at the forward merge; the same pair with
                  reverse walks that wait for their view-0 rows while later
                  walks are skipped; late keypoints whose reverse rows are
                  all gone while their forward rows stay; ``T = 8``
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
                  that waits for a frame start
``rst_both``      both resets together, at their minimum lengths, from a
                  random state
``apb``           every register, ``apb_pslverr`` cases, a commit during a
                  frame
================  ===========================================================

An assertion in ``smu_top`` holds the five-cycle limit from address issue
to tile operand: every word that the walker issues to a tile in E0 reaches
that tile's input port in E4, and so its operand stage in E5.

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
==============================  ==================================================

Two tile mutants survive, and both are equivalent for every input that the
walker can send (specification, Pipeline): the inverted clock at the clock
gate of the reverse walk's half-1 query register, and the inverted
``sample_valid`` enable of the operand stage's temperature register.

With these cases, ``signoff run --only lock,design,bench,mutants`` at commit
d49fe80 gives the following.

=========  ==============  ==============  =========================
level      all mutants     control         survivors
=========  ==============  ==============  =========================
tile       29 of 30        19 of 20        the two equivalent ones
top        30 of 30        20 of 20        none
=========  ==============  ==============  =========================

Before them the same draw gave 28 of 30 and 19 of 20 on the tile, and 26
of 30 and 19 of 20 at the top. The new cases lengthen the simulated time
of ``directed`` from 33 us to 43 us and of ``rst_core`` from 18 us to
45 us.
