Count loop at three client rates
================================

The transmit count rule (specification, Modulator) must hold a channel's
queue for a client at any rate up to 0.998 of capacity, from an empty queue
and from a full one, and across a step of the client's rate. Until now only
the ``wide`` runs exercised the settled rule, at 0.998 of one channel. Run
``rates`` (``tb/run_rates.sv``) is the twelfth run of the bench.

The run
-------

Calendar ``rates`` has N_SUB 40 and two frames. In every FG slot the
sub-slots with the same index modulo 8 form an eighth of the slot, and each
channel owns a whole number of eighths, split into powers of two so that its
sub-slots in each FG slot are evenly spaced. The calendar is written by
``model/make_cases.py``.

======= ============== ================= ======= ===== ==========
channel start          share of capacity eighths P - 1 bound
======= ============== ================= ======= ===== ==========
0       empty          0.5               1       9     20
1       empty          0.9               1       9     42
2       empty          0.998             8       79    173
3       full           0.5               10      99    15
4       full           0.9               10      99    17
5       full           0.998             10      99    141
6       empty, stepped 0.998, then 0.5   12      119   120, 15
7       empty, stepped 0.5, then 0.998   12      119   15, 120
======= ============== ================= ======= ===== ==========

The full starts need large counts, because the count of a full start
overshoots its rate by about (C - C') / MF_FRAMES. The channel at 0.998 that
starts full drains by only 0.002 (P - 1) blocks a multiframe, so it is given
a tenth of the sub-slots instead of the eighth that one FG slot gives.

The full-start clients write from the moment the page that adds all eight
channels is loaded, while their channels have no position, until each has
written Q = 40 blocks. Then the switch is requested, and their queues drop
until it is taken. The other clients start in the first multiframe on the new
page, multiframe 0 of the run. The bounds follow the revised count rule, with
T = floor(3Q/8) = 15 and a rate r in blocks a multiframe:

- A channel settles within N = 14 + ceil((Q - T) / ((P - 1) - r))
  multiframes after its client starts or steps (the last column above).
- A full start may drop only until the end of the multiframe in which its
  count in force first reaches the client's rate, and never reads its queue
  empty.
- A step of the rate by d blocks a multiframe may lose at most
  ceil((2 + 1 / MF_FRAMES) x d) blocks (drops on a step up, empty reads on a
  step down), first only in the first 3 multiframes after the step and now in
  the multiframe of the step and the three after it (see below), and nothing
  from there to the channel's bound counted from the step.
- After its bound every channel shows no drop and no empty read for forty
  multiframes (to the end of the run for the channels that keep their rate).

The specification states these bounds (Modulator). A stepped
channel steps forty multiframes after its start bound, so channel 7 steps in
multiframe 55 and channel 6 in multiframe 160, and the run ends after
multiframe 215. The buffer's counters are read at every window edge and at
least every ten multiframes. On the line, each gap in a channel's sequence is
placed in the multiframe in which the lost block was written, and each error
block at a data position in the multiframe that carries it. Both sources must
give zero wherever zero is required.

Drops on the line
-----------------

The first build of this format counted far more drops on the line than the
buffer's counters for the two stepped channels (seed 1 on the new RTL)::

    rates channel 6 before the bound: drops 254, empty reads 0 (line 2534, 0); after it over 40 multiframes: drops 0, empty reads 0 (line 779, 0), counts 117 to 119
    rates channel 7 after the step, first 3 multiframes: drops 121, empty reads 0 (line 150, 0) (149       drops allowed); up to the bound: drops 0, empty reads 0 (line 3506, 0); after it over 40 multiframes: drops 0, empty reads 0 (line 1193, 0), counts 117 to 119

The bench model's own gap count gave 254 and 234 for these channels, the
same as the counters. The run's line watcher samples the far end once a core
cycle and took every sequence number skipped since the last sample as lost.
The four lanes can carry two blocks of one channel within a core cycle, and
then a block that was carried was counted as a drop. In this calendar it
happened to channels 6 and 7 only, whose pieces lie in FG slots 4 and 6, and 5
and 6. The watcher now takes the number of lost blocks from the model's gap
count and places that many of the skipped sequence numbers, the earliest
first. At a multiframe edge this can place a drop in the multiframe before
the one in which it was written, never after. With the change the line gives
the model's gap count on every channel::

    rates channel 6 before the bound: drops 254, empty reads 0 (line 254, 0); after it over 40 multiframes: drops 0, empty reads 0 (line 0, 0), counts 117 to 119

Results
-------

Seeds 1 to 6 (``+seed=N``) were run on the frozen RTL and on the new RTL (the
count unit that also counts empty reads and carries the clamped part of the
sum to the next decision), from a local Verilator build of the bench, four
runs at a time on a machine with a load average of about 5. Every run takes
359,274 to 359,276 core cycles and 39 to 50 s, and seed 1 on the new RTL took
42.9 s alone, with a load average of 3.6. The tables give the drops and
empty reads on the line, as drops/empty, before and after the start bound,
and for the stepped channels in the first 3 multiframes after the step, from
there to the bound and after it.

Frozen RTL, every seed fails:

==================== =========== =========== =========== =========== =========== ===========
channel              seed 1      seed 2      seed 3      seed 4      seed 5      seed 6
==================== =========== =========== =========== =========== =========== ===========
0 empty, 0.5         0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0
1 empty, 0.9         0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0    0/0, 0/0
2 empty, 0.998       155/0, 0/0  155/0, 0/0  155/0, 0/0  155/0, 0/0  155/0, 0/0  155/0, 0/0
3 full, 0.5          212/24, 0/0 212/24, 0/0 212/24, 0/0 212/24, 0/0 212/24, 0/0 212/24, 0/0
4 full, 0.9          414/0, 0/0  414/0, 0/0  414/0, 0/0  414/0, 0/0  414/0, 0/0  414/0, 0/0
5 full, 0.998        463/0, 0/0  463/0, 0/0  463/0, 0/0  463/0, 0/0  463/0, 0/0  463/0, 0/0
6 empty, 0.998       254/0, 0/0  254/0, 0/0  254/0, 0/0  254/0, 0/0  254/0, 0/0  254/0, 0/0
6 to 0.5, first 3    0/136       0/136       0/136       0/136       0/136       0/136
6 to 0.5, to bound   0/414       0/414       0/414       0/413       0/414       0/413
6 to 0.5, settled    0/127       0/127       0/127       0/127       0/127       0/127
7 empty, 0.5         108/25, 0/0 108/25, 0/0 108/25, 0/0 108/25, 0/0 108/25, 0/0 108/25, 0/0
7 to 0.998, first 3  125/0       122/0       122/0       125/0       125/0       124/0
7 to 0.998, to bound 1/0         1/0         1/0         1/0         1/0         0/0
7 to 0.998, settled  0/0         0/0         0/0         0/0         0/0         0/0
==================== =========== =========== =========== =========== =========== ===========

First form of the release 1.2 count unit (record 28), with the step window of
3 multiframes: seeds 1 and 4 pass and seeds 2, 3, 5 and 6 fail one check:

==================== ========== ========== ========== ========== ========== ==========
channel              seed 1     seed 2     seed 3     seed 4     seed 5     seed 6
==================== ========== ========== ========== ========== ========== ==========
0 empty, 0.5         0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0
1 empty, 0.9         0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0   0/0, 0/0
2 empty, 0.998       155/0, 0/0 155/0, 0/0 155/0, 0/0 155/0, 0/0 155/0, 0/0 155/0, 0/0
3 full, 0.5          212/0, 0/0 212/0, 0/0 212/0, 0/0 212/0, 0/0 212/0, 0/0 212/0, 0/0
4 full, 0.9          414/0, 0/0 414/0, 0/0 414/0, 0/0 414/0, 0/0 414/0, 0/0 414/0, 0/0
5 full, 0.998        463/0, 0/0 463/0, 0/0 463/0, 0/0 463/0, 0/0 463/0, 0/0 463/0, 0/0
6 empty, 0.998       254/0, 0/0 254/0, 0/0 254/0, 0/0 254/0, 0/0 254/0, 0/0 254/0, 0/0
6 to 0.5, first 3    0/131      0/130      0/130      0/131      0/129      0/131
6 to 0.5, to bound   0/0        0/0        0/0        0/0        0/0        0/0
6 to 0.5, settled    0/0        0/0        0/0        0/0        0/0        0/0
7 empty, 0.5         108/0, 0/0 108/0, 0/0 108/0, 0/0 108/0, 0/0 108/0, 0/0 108/0, 0/0
7 to 0.998, first 3  121/0      121/0      121/0      121/0      121/0      118/0
7 to 0.998, to bound 0/0        1/0        1/0        0/0        1/0        1/0
7 to 0.998, settled  0/0        0/0        0/0        0/0        0/0        0/0
==================== ========== ========== ========== ========== ========== ==========

The counters agree with the line but in three ways. They saturate at 255
between two reads, so channels 4 and 5 read 255 drops before the bound. They
are read over the ring once the far end has seen a window's edge, so a loss
written just after the edge can be counted in the window before (on the
frozen RTL the counters give 142 or 143, 304 or 305 and 124 empty reads for
the three windows of channel 6's step). And
the last drop of channel 7's step, which the line places in the fourth
multiframe after the step, is counted in the first three by the counters in
every seed but seed 5 on the new RTL.

On the frozen RTL the run fails through the full start at 0.5 and the step
down, in every seed::

    ERROR 243204810 ns cycle 358762: channel 3, full start at 0.500: empty reads 24, on the line 24
    ERROR 243204810 ns cycle 358762: channel 6, step to 0.500: drops 0, empty reads 304 (line 0, 414) from its multiframe 3 to its bound
    ERROR 243204810 ns cycle 358762: channel 6, stepped to 0.500, over 40 settled multiframes: drops 0, empty reads 124 (line 0, 127)

and in seeds 1 to 5 also through one drop of channel 7 in the fourth
multiframe after its step up. The count of channel 6 first came down to the
rate 26 multiframes after the step, and its counts once settled still ranged
from 55 to 84. The full start at 0.9 does not fail on the frozen RTL (325
drops before its first count, none after the multiframe in which its count
reached the rate, and no empty read), so the run shows
the frozen rule's failure at 0.5 and on the step down only. Channel 7's
empty start at 0.5 also reads its queue empty 25 times on the frozen RTL,
before its bound, where the run allows it.

On the new RTL every check of channels 0 to 6 passes in every seed, the counts
of the channels at 0.5 stay within 3 to 6 (channel 0) and 58 to 61 (channels
6 and 7) once settled, and channel 6 loses 129 to 131 blocks to its step
down, all in the first 3 multiframes (149 allowed). Channel 7's step up loses
119 to 122 blocks, within the 149 allowed, but in seeds 2, 3, 5 and 6 the
last of them was written in the fourth multiframe after the step::

    ERROR 243204810 ns cycle 358762: channel 7, step to 0.998: drops 0, empty reads 0 (line 1, 0) from its multiframe 3 to its bound

The derivation of that window had left out that a step inside a decision
interval is measured in full only by the second decision after it, whose
count governs the multiframe two later. The specification's bound
(Modulator) now ends a step's losses with the multiframe of the step and the
three after it, and the run holds a step to it (``STEP_LOSS_SPANS`` 4). With
that window seed 5 of the final form still failed, by one drop of channel 7 in
the fifth multiframe after its step up to 0.998::

    ERROR 243204810 ns cycle 358762: channel 7, step to 0.998: drops 1, empty reads 0 (line 1, 0) from its multiframe 4 to its bound

A client within (Q - T) / 4 of P - 1 keeps its count at P - 1 while a full
queue drains by only (P - 1) - r a multiframe (0.24 here), and until the fill
is below Q less the writes of the longest stretch without data positions and
the 6 writes not yet readable, such a stretch can still meet a full queue.
The specification states that case (up to 20 drops before the settle bound),
and the run allows it for full starts and steps up near P - 1 only
(``NEAR_FULL_DROPS``).

Release 1.2 (the final form of the count unit in ``eco/release-1.2.patch``),
seeds 1 to 6, all pass, from the sign-off's bench build of the patched tree
(36.6 s for seed 1 alone). Every channel gives the same figures in every seed
but for the steps: channel 0 to 5 as in the table above (no empty read in the
full starts), channel 6's step down loses 129 to 131 empty reads in its four
multiframes and nothing after, and channel 7's step up loses 119 to 122 drops
in its four multiframes, with one more drop before its bound in seed 5 and
none after it.

The other eleven runs of the bench pass on the frozen RTL with this bench
and these cases (seed 1, ``wide`` also with seed 3), four at a time from the
same build. Their cycle counts are those of the verification plan's run-time
table, but for the two ``wide`` runs, which took 59,168 and 59,167 cycles
where the table gives 51,541 and 51,540.

Earlier formats
---------------

The first format gave each of the eight channels one FG slot of six
sub-slots (N_SUB 6, P - 1 = 11) and a constant settle bound of 40
multiframes, and passed on the frozen RTL with seeds 1 to 6. Local runs with
other calendars of eight one-FG-slot channels, seed 1, gave:

===== ===== ======= ====== ==========================================
P - 1 N_SUB cycles  result failing lines
===== ===== ======= ====== ==========================================
11    6     49,334  pass   none
15    2     81,467  pass   none (eight frames)
23    12    87,664  pass   none
31    16    112,331 fail   channel 5 (full, 0.998): 1 drop after its
                           count reached the rate
95    48    317,905 fail   channel 3 (full, 0.5): 22 empty reads,
                           channel 6: 352 empty reads within the
                           bound after its step to 0.5
===== ===== ======= ====== ==========================================

In the first format each check of the run was seen to fail on a bad input
written into a local copy (not kept), with seed 1: a fill target of Q in the
count unit (drops once settled and after the full starts' counts reached the
rate), a fill target of 0 (empty reads once settled and after a full start),
the count limited to (P - 1) / 2 (no full-start count reached its rate) and a
switch requested without waiting for the full-start queues (no drop before
the first count)::

    ERROR 32366386 ns cycle 47745: channel 3 did not start against a full queue: no drop before its first count

Not checked
-----------

In the present format the frozen RTL is the bad input for the full start's
empty-read check, the step checks and the settled check of a stepped
channel. The settled check of the channels that keep their rate, a full
start's drops after its count reached the rate and the check that a full
start drops before its first count were seen failing only in the first
format. The line places a drop by the earliest skipped sequence numbers,
which can move it one multiframe early at an edge. The receive counters are
read and accounted for but not held to zero. The run took 39 to 50 s four at
a time and 42.9 s alone, against a budget of 40 s for the whole bench, and
the sign-off's bench check of all twelve runs was not run with it.
