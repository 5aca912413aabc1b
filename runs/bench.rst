Testbench runs
==============

Workload throughput
-------------------

Sign-off's bench read ``FIGURE keypoint_cycles 25`` on ``workload``
against the goal of 24. The first match beat came at cycle 2,079 and the
last at 17,549, so the 640 beats took 15,470 cycles where 639 slots of 24
give 15,336. A printout of every valid and ready of the three streams,
cycle by cycle, gave the match gaps as 636 of 24, one of 155 (beats 2 and
3), one of 31 (beats 371 and 372) and one of 20 at the end.

Both long gaps came from the testbench. The case offered a keypoint only
once every row that it needs was complete. The first three keypoints need
view-0 row 3 and were offered when the map had reached beat 896, and
keypoint 3 needs view-1 row 3 (beat 1,024). Its walks took bank cycles
from the map, so the map was at beat 909 when keypoint 2 was accepted
(cycle 1,966) and reached beat 1,024 only at cycle 2,117. During those
151 cycles ``map_tvalid`` was high throughout and ``map_tready`` was low
only in the walks' sample cycles. The same happened at keypoint 375,
which needs view-1 row 8 and waited 7 cycles for its last beat, while row
9 itself waited for keypoint 403. The core stalled in neither gap with
its inputs present, so the RTL was left unchanged.

::

   cycle  map_tvalid  map_tready  beats taken  kp_tvalid  kp_tready  keypoints taken
   1966   1           1           909          1          1          3
   1976   1           0           918          0          0          3
   2000   1           0           928          0          1          3
   2117   1           1           1025         1          1          4

The generator now offers the streams of ``workload`` with the policy
``sustained``. The map runs as far ahead as the stream order allows, the
first keypoint waits until it has reached beat 1,152, and every later
keypoint is offered at once. The case's match beats are unchanged, since
the wait fields keep the stream order. Runs of ``obj_dir/smu_tb
+test=workload`` on the same RTL:

===================  ====================  =================
figure               before                after
===================  ====================  =================
keypoint_cycles      25                    24
first to last match  15,470 cycles         15,332 cycles
match gaps           636 x 24, 155, 31,    638 x 24, 20
                     20
===================  ====================  =================

An offer of every keypoint at once with no lead for the map
(``kp_ahead``) still gave 25: the first walks issued while the map was
at row 2, and a keypoint of row 2 then waited 236 cycles inside the core
for view-1 row 3. That wait is the fill of a frame, not a throughput
loss, so the sustained offer gives the map its lead first.

Whole frame
-----------

The ``frame`` run sends one generated frame of 96 rows and 8,192
keypoints with the same offer order. ``signoff run signoff/smu_top.toml
--only lock,design,bench`` passed every run with these figures:

::

   PASS  bench        15 of 15 items passed, 33 s
   figures: bench_keypoint_cycles=24 bench_frame_latency_us=4.83 bench_frame_keypoint_cycles=24

The frame run takes 1.3 s of the bench's time and ends at 187 us of
simulated time, and all eleven runs took 3.4 s of simulation. ``make
bench-fault`` shows its deadline, expansion and time-limit checks failing
on planted inputs. ``signoff run --only coverage,mutants`` passed with the
new runs (coverage in 60 s, mutants in 466 s), with the five survivors at
the top that the README lists. The netlist simulations (gatesim) were not
run with the new case.

::

   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 466 s

Pin release and the APB response after a reset
-----------------------------------------------

Two faults were found on the RTL of release 1.0 by inputs outside the
bench's cases. Each got a test that fails on that RTL before the RTL was
mended.

Queued keypoints whose forward windows lie two or more rows apart, the
later one lower, stopped both streams. The first keypoint waited at the
head of the FIFO for view-1 row 6, whose slot holds row 2, and the second
pinned row 2 until its own forward walk, which issues after the first.
The cases ``directed_i`` (inputs in raster order, forward windows 4 to 6
and 2 to 4) and ``directed_j`` (a rectified pair, keypoints at rows 6 and
2) reproduce it. The mend releases such a pin (specification, Row
residency), and the model masks the released rows: the second keypoint
of ``directed_i`` loses forward row 2 and keeps rows 3 and 4, the second
of ``directed_j`` loses forward rows 1 and 2, which hold all of its line.

An APB access set up while the APB side was still in reset completed
with read data 0 and no error. ``rst_apb`` now sets up accesses on the
last two edges of a minimum ``presetn`` and on the first four edges after
it.

=====================  ==========================================  ==============
run                    RTL of release 1.0                          RTL now
=====================  ==========================================  ==============
``directed``           ``BENCH FAIL directed at 64654.933 ns: no    BENCH PASS
                       transfer for 20000 cycles: map 1668/2560
                       kp 2/2 match 0/2`` (``directed_i``);
                       ``directed_j`` alone stops at map 1284/2560
``rst_apb``            BENCH FAIL, 96 failures of the new checks    BENCH PASS,
                       in four positions (limit lifted), first      also seeds 1
                       ``APB read of 000 set up on edge 3 of        to 8 and
                       presetn: pslverr 0, expected 1``             1.3 ns
every other run        pass                                        pass
=====================  ==========================================  ==============

``FIGURE keypoint_cycles`` stays 24 on ``workload``, and the ``frame`` run
gives ``frame_latency_us 4.83`` and ``frame_keypoint_cycles 24``. These
runs were made with the bench built by ``make bench`` on the RTL named;
the sign-off runs of the new RTL are in the release build's record.
