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
                  released at the forward merge
``frames``        back-to-back frames of different pairs, an empty frame,
                  keypoints of an earlier frame, a frame ended by
                  ``kp_tlast`` and then silence (DR-3)
``backpressure``  random valid and ready on every stream, and
                  ``match_tready`` held low for long spells (DR-3)
``map_ahead``     the map at the bound ahead of the keypoints (DR-4)
``kp_ahead``      the keypoints ahead of the map (DR-4)
``rst_core``      ``rst_n`` alone in mid-traffic and in each cycle of a
                  stream transfer (DR-5), at its minimum length, with an
                  access in the first cycle after it ends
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
