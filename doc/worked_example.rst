SUWANNEE-SMU worked example
===========================

This example follows keypoint ``0x0026`` of the ``workload`` test case
through both walks. The case configures ``T = 3``, ``FWD_OFFSET = -32``,
``ROWS = 12`` and ``SCORE_MIN = -524288``, and the keypoint belongs to
frame 0 of camera pair 0. Every number below comes from the reference
model, and ``python3 model/smu_model.py --trace tests/cases/workload 0x26``
prints them all.

Keypoint and line
-----------------

The keypoint has ``x16 = 8622`` and ``y16 = 282``, so it lies at map column
67.36 and map row 2.20. The matrix of pair 0 is

=========  ===========  ===========  ===========
row        ``f[i][0]``  ``f[i][1]``  ``f[i][2]``
=========  ===========  ===========  ===========
``i = 0``  0            0            82353
``i = 1``  0            0            -7863889
``i = 2``  0            7864320      -3718542
=========  ===========  ===========  ===========

and the forward line is

======  ================  ==================================================
item    value             note
======  ================  ==================================================
L[0]    10541184          ``82353 * 128``
L[1]    -1006577792       ``-7863889 * 128``
L[2]    1741764864        ``7864320 * 282 - 3718542 * 128``
s       686               ``floor(-L[0] * 65536 / L[1])``, 0.0105 rows a column
t       113402            ``floor(-L[2] * 65536 / L[1])``, 1.7304 rows
======  ================  ==================================================

Both divisions have a negative divisor, and both quotients (686.31 and
113402.36) are positive, so the floor only drops the fraction. The line
is valid because ``|s| < 65536`` and ``|t| < 2**24``.

Forward walk
------------

The walk starts at ``x0 = clamp(67 - 32, 0, 64) = 35`` and covers
columns 35 to 98. Its middle column 67 has ``row(67) =
floor((113402 + 686 * 67 + 32768) / 65536) = 2``, so the window holds
rows 1 to 3. The line's row is 2 up to column 73 and 3 from column 74,
so every sample falls inside the window. All three rows were resident
when the keypoint was admitted, and no sample is masked.

Sample ``i`` goes to tile ``i mod 8`` and is sent in slot cycles
``2 + 2j`` (half 0) and ``3 + 2j`` (half 1) with ``j = i / 8``. The
crossbar rotation is ``(35 + 0) mod 8 = 3`` for half 0 and
``(35 + 4) mod 8 = 7`` for half 1 during the whole walk, so tile ``t``
reads bank ``(t + 3) mod 8`` and then bank ``(t + 7) mod 8``. Addresses
are ``{v, slot, h, c[6:3]}`` with ``v = 1``.

===  ======  ===  ====  ======  ==========  ==========  =====
i    column  row  tile  cycles  half 0      half 1      score
                                bank, addr  bank, addr
===  ======  ===  ====  ======  ==========  ==========  =====
0    35      2    0     2, 3    3, 0xC4     7, 0xD4     1783
1    36      2    1     2, 3    4, 0xC4     0, 0xD4     903
2    37      2    2     2, 3    5, 0xC4     1, 0xD4     -371
5    40      2    5     2, 3    0, 0xC5     4, 0xD5     1929
7    42      2    7     2, 3    2, 0xC5     6, 0xD5     792
8    43      2    0     4, 5    3, 0xC5     7, 0xD5     243
13   48      2    5     4, 5    0, 0xC6     4, 0xD6     4151
14   49      2    6     4, 5    1, 0xC6     5, 0xD6     5814
15   50      2    7     4, 5    2, 0xC6     6, 0xD6     2983
38   73      2    6     10, 11  1, 0xC9     5, 0xD9     623
39   74      3    7     10, 11  2, 0xE9     6, 0xF9     -1235
63   98      3    7     16, 17  2, 0xEC     6, 0xFC     -1238
===  ======  ===  ====  ======  ==========  ==========  =====

The best sample is column 49 in tile 6, with its neighbours at columns
48 and 50 in tiles 5 and 7. At column 74 the row changes to 3, which
moves the address to slot 3 (0xE9).

Tile softmax
------------

Tile 0 takes samples 0, 8, 16 and so on. Its state after each of them is
listed below, with ``d`` the score minus the running maximum, and
``e``, ``n`` and ``f`` the exponent, shift and table index of the weight.

===  ======  =====  =====  ===  ==  ==  ====  =====  =====  =======
i    column  score  d      e    n   f   w     M      S      P
===  ======  =====  =====  ===  ==  ==  ====  =====  =====  =======
0    35      1783   .      .    .   .   .     1783   16384  573440
8    43      243    -1540  288  4   32  724   1783   17108  604572
16   51      2096   313    58   0   58  8742  2096   25512  1158165
24   59      -683   -2779  521  8   9   58    2096   25570  1161587
32   67      113    -1983  371  5   51  294   2096   25864  1181285
40   75      -991   -3087  578  9   2   31    2096   25895  1183610
48   83      -1070  -3166  593  9   17  26    2096   25921  1185768
56   91      1256   -840   157  2   29  2991  2096   28912  1457949
===  ======  =====  =====  ===  ==  ==  ====  =====  =====  =======

Sample 0 fills the empty state. Sample 8 scores lower, so its weight
``TABLE[32] >> 4 = 11585 >> 4 = 724`` is added to ``S`` and ``724 * 43``
to ``P``. Sample 16 scores higher, so the old sums are scaled by
``w = TABLE[58] = 8742`` and truncated (``17108 * 8742 >> 14 = 9128``)
before 16384 and ``16384 * 51`` are added. After sample 56 the tile
sends ``{M, S, P} = {2096, 28912, 1457949}``.

Forward merge
-------------

Tile 6 holds the largest maximum, ``Mx = 5814``. Each tile's sums are
scaled by ``w(5814 - M)`` and truncated before they are added.

====  =====  =====  =======  =====  ======  ======
tile  M      S      P        w      S term  P term
====  =====  =====  =======  =====  ======  ======
0     2096   28912  1457949  8      14      711
1     1178   45372  2994107  1      2       182
2     2667   17836  1632705  27     29      2690
3     2625   17101  1594318  25     26      2432
4     2386   19787  1725800  15     18      1580
5     4151   17370  845896   564    597     29118
6     5814   16390  803182   16384  16390   803182
7     2983   17629  900002   52     55      2856
sum                                 17131   842751
====  =====  =====  =======  =====  ======  ======

The position is ``842751 * 64 / 17131 = 3148.45``, which rounds to
``pf = 3148`` (column 49.19). The remainder is below half the divisor, so
the tie rule does not apply. The walk is found because ``Mx`` is above
``SCORE_MIN``.

Reverse walk
------------

The match column is ``cq = min((3148 + 32) >> 6, 127) = 49`` and the
match row is ``rq = clamp(row(49), 1, 3) = 2``, because
``floor((113402 + 686 * 49 + 32768) / 65536) = 2``. The reverse query is
the view-1 descriptor at row 2, column 49. It is read in cycles 18 and 19
of a later slot from banks 1 and 5 at addresses 0xC6 and 0xD6, and
broadcast to every tile.

The reverse line is ``F`` transposed applied to ``(49 * 128, 2 * 128, 128)``:

=======  ===========  ==============================================
item     value        note
=======  ===========  ==============================================
L'[0]    0            the first column of ``F`` is zero for pair 0
L'[1]    1006632960   ``7864320 * 128``
L'[2]    -1972610944  ``82353 * 6272 - 7863889 * 256 - 3718542 * 128``
s'       0
t'       128425       1.9596 rows, so ``row'(c) = 2`` everywhere
=======  ===========  ==============================================

The reverse walk starts at ``xr = clamp(67 - 8, 0, 112) = 59`` and covers
columns 59 to 74 in view 0. The keypoint's own row is
``Ra = (282 + 64) >> 7 = 2``, so the window holds rows 1 to 3, and every
sample reads row 2. The rotation is again 3 and 7, and the sample cycles
are 20 to 23 of that slot.

===  ======  ====  ======  ==========  ==========  =====
i    column  tile  cycles  half 0      half 1      score
                           bank, addr  bank, addr
===  ======  ====  ======  ==========  ==========  =====
0    59      0     20, 21  3, 0x47     7, 0x57     853
7    66      7     20, 21  2, 0x48     6, 0x58     1194
8    67      0     22, 23  3, 0x48     7, 0x58     5143
9    68      1     22, 23  4, 0x48     0, 0x58     5740
10   69      2     22, 23  5, 0x48     1, 0x58     3691
15   74      7     22, 23  2, 0x49     6, 0x59     -1575
===  ======  ====  ======  ==========  ==========  =====

Each tile holds two reverse samples. The merge finds ``Mx = 5740`` in
tile 1. Tile 0 (maximum 5143) adds ``S`` and ``P`` terms of 4924 and
329943, tile 2 (3691) adds 256 and 17664, and the other tiles add 15 and
1051 together, so ``S = 21579`` and ``P = 1462770``. The position is
``1462770 * 64 / 21579 = 4338.35``, so ``pr = 4338`` (column 67.78).

Result
------

The keypoint's column in the same units is ``x16 >> 1 = 4311``. Both
walks were found and ``|4338 - 4311| = 27 <= 64``, so the match is kept.
The match beat is ``0x000F0F204C4C0026``:

=========  =======  ==========================
bits       value    field
=========  =======  ==========================
[15:0]     0x0026   keypoint id
[28:16]    3148     forward position
[35:29]    2        match row ``rq``
[48:36]    4338     reverse position
[51:49]    0b111    forward found, reverse found, kept
[55:52]    0        frame number
[57:56]    0        camera pair
=========  =======  ==========================
