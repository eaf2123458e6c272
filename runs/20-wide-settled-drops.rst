Wide channel: drops once the loop has settled
=============================================

Failing lines
-------------

The ``wide`` run used to check ten multiframes after the start-up bound, and
passed because with seed 1 those ten dropped nothing, although the 79 before
them dropped 8 blocks. The run now checks forty settled multiframes, with the
counters read every ten, and fails with seeds 1, 2 and 3::

    wide channel up to multiframe 79 of 79 after start-up: transmit drops 8 (bound 14), empty 0; receive drops 0, empty 0
    wide channel up to multiframe 10 of 40 once settled: transmit drops 0, empty 0; receive drops 0, empty 0
    wide channel up to multiframe 20 of 40 once settled: transmit drops 0, empty 0; receive drops 0, empty 0
    wide channel up to multiframe 30 of 40 once settled: transmit drops 1, empty 0; receive drops 0, empty 0
    wide channel up to multiframe 40 of 40 once settled: transmit drops 1, empty 0; receive drops 0, empty 0
    ERROR 34939524 ns cycle 51541: wide channel over 40 settled multiframes: transmit drops 1, empty 0; receive drops 0, empty 0

The run with seed 3 is added to the bench's run list. Both runs stand in the
pending list until the count rule is changed.

Diagnosis
---------

A local build of the bench on a copy of the RTL with prints in the count unit
and the transmit buffer (not kept) gave, for channel 0 of the ``wide`` run, F,
F', C and D at every decision, the count decided, the queue's occupancy (the
entries that a write is checked against) and its readable fill in every cycle,
and every drop. Seeds 1 to 3 show the same picture.

The RTL follows the count rule. All 111 decisions of each seed give the count
that the rule gives from the sampled F, F', C and D, and the drops taken into
the decisions equal the drops reported (293, 295 and 290). The client is paced
as intended: the settled counts average 126.66 to 126.70 against 0.998 x 127 =
126.75.

The loop does not hold the readable fill near Q/2. Over the 99 decisions of
seed 1 after the start-up the fill at a decision lies between 23 and 29 (26
most often), the fill term floor((F - Q/2) / 4) averages +1.05, and the clamp at
P - 1 cuts the sum by 1.12 blocks a decision on average. The client needs the
count at P - 1 three multiframes in four. While the count stands there, a rise
of F - F' or a positive fill term is cut by the clamp, and a fall lowers the
count in full. Small changes of the sampled fill from one decision to the next
therefore lower the count more often than they raise it. A lowered count is
the C of the decision two multiframes on, so it stays until the fill term lifts
it again, and the blocks it adds drain at only 0.25 a multiframe. The loop
settles where the average fill term equals what the clamp cuts, which with the rounding
toward minus infinity is a fill of Q/2 + 4 or more.

The queue's occupancy stands 1 to 6 blocks above the readable fill at a
decision (5 most often), for the writes that are accepted but not yet
readable. Between two decisions the occupancy rises 10 to 15 blocks above the
fill of the first, with the 36 cycles without data around the FG overhead
row. With a fill of 26 or more at a decision the queue can reach Q = 40. Over the three seeds (the probe build ran
the run as it stood before, 89 multiframes after the start-up), no decision at
a fill of 25 or less was followed by a drop:

=============================== ==== ==== ==== ==== ==== ==== ==== ====
fill F at a decision            22   23   24   25   26   27   28   29
=============================== ==== ==== ==== ==== ==== ==== ==== ====
decisions, seeds 1 to 3         2    11   47   73   82   59   19   7
followed by one or more drops   0    0    0    0    5    8    9    2
=============================== ==== ==== ==== ==== ==== ==== ==== ====

The derivation in the verification plan took the fill at the decisions to be
at most Q/2 + 4 and left out the blocks that are written but not yet readable.
Neither holds, so the room of 16 blocks against the 14 of the longest stretch
without data is not there.

Fix
---

The count rule as written cannot hold the fill of a client that runs just
below P - 1, so the fix is a change of the rule in the specification, which
needs a review against the requirements before the RTL follows it. No RTL was
changed. A cycle-level sketch of the loop (not kept), with noise of a few
cycles on the write and sample times, reproduces the settled fill of 24 to 29
for the rule as written. The smallest change, the fill term rounded toward plus
infinity, was tried on a local copy of the RTL (one line of the count unit, not
kept): the fill at the decisions fell by about two blocks (21 to 27 at most
decisions), but the run with seed 3 still failed (1 drop in its forty settled
multiframes), and seed 2 still dropped 1 block within the start-up bound. A
rounding alone therefore does not give the room.

Two rule changes were tried the same way, each on a local copy of the RTL
that also carried the prints, with all ten runs of the bench (not kept):

- A fill term of floor((F - Q/2) / 2), twice the gain, is one shift in the
  count unit. All ten runs pass, the wide runs with seeds 1 to 3 drop nothing
  in either window, the fill at the decisions lies at 21 to 28, and the
  occupancy peaks at 34 to 39 between decisions (36 to 40 with the rule as
  written).
- A rule that keeps a rate estimate apart from the fill offset (the estimate
  takes the drops and the fill term floor((F - Q/2) / 4), is held to 0 to
  P - 1 and is kept in the count unit's state word, and the count is the
  estimate plus floor((F - Q/2) / 2)), so that a low sample of the fill lowers
  only the one count decided from it. The wide runs with seeds 1 to 3 drop
  nothing, the fill at the decisions lies at 18 to 28 and the occupancy peaks
  at 32 to 39, but the ``pages`` run no longer reaches its repeated-count case
  and both ``errors`` runs miss a receive parity count, so the bench would
  need changes with it.

Both leave a single block of room at the worst peak seen, so neither is shown
to hold for other phases and calendars.

Rule taken
----------

The review of the rule (design review, RC-6 to RC-14) worked the cases in a
loop sketch of its own. It rejected a target of Q/4, which cures the drops at
0.998 of capacity but lets the readable fill reach 0 inside a burst of eight
positions at 0.9 and 0.5 of capacity, and found that a target of 3Q/8 holds the
``wide`` page at all three rates. The specification now takes
T = floor(3Q / 8), which is 15 at Q = 40, and the count unit follows it in one
constant. The model, the generated count cases, the unit bench of the mapper
into demapper loop and the wide run's start-up bound (now (Q - T) / 0.254 = 99
multiframes) follow the same target.

On a local copy of the RTL with the target 3Q/8 and the prints (not kept), the
wide run with the start-up bound of 79 multiframes gave:

====== ============== ============== =========== ============ ============
seed   start-up       settled        F settled   peak         lowest
       drops / empty  drops / empty  (most       occupancy,   readable fill
                                     often)      start-up /   at a read,
                                                 settled      settled
====== ============== ============== =========== ============ ============
1      0 / 0          0 / 0          20-23 (23)  38 / 36      18
2      1 / 0          0 / 0          19-24 (22)  40 / 36      18
3      0 / 0          0 / 0          18-25 (22)  39 / 38      17
4      0 / 0          0 / 0          19-24 (22)  39 / 36      18
5      0 / 0          0 / 0          20-23 (23)  38 / 36      18
6      1 / 0          0 / 0          19-24 (22)  39 / 36      19
====== ============== ============== =========== ============ ============

Seed 6 dropped one block 72 multiframes into the start-up window, where its
fill at the decisions had settled at 24 to 27 and the occupancy reached 39
just before the drop (``alloc=39 ready=34``). The bench counts it in the
start-up window, within the bound of 14, but it is a drop of a settled loop:
the target of 3Q/8 lowers F at the decisions by about 4 blocks against a
shift of 5 in the target, since the clamp at P - 1 still biases it upward, and
the margin against a full queue at 0.998 of capacity is 0 to 2 blocks. A rule
without that bias (a count kept apart from the clamp) was not taken.

With the client's share changed in a local copy of the bench (not kept), the
same page settled with no drop and no empty read at 0.9 and 0.5 of capacity
(seeds 1 to 3), with F at 6 to 19 and 4 to 17 at the decisions and a lowest
readable fill at a read of 6 and 2. In the one or two multiframes after the
count first reaches P - 1 from a full queue these runs read the queue empty 5
to 9 times, which the buffer counts. At 0.9 the target Q/2 gives the same
(5 to 8 empty reads): the drops that the rule adds back hold the count at
P - 1 while the full queue drains at 12.7 blocks a multiframe until it runs
dry. At 0.5 the target Q/2 came within 2 blocks of an empty read and 3Q/8
reads 5 or 6 times empty. The bench offers no run at these rates.
The workload run (seed 1) passed with no drop and no empty read in its
measured window, where the loops are still draining from the start-up, with
group and client figures of 1059.3 and 421.4 blocks per kilocycle.

A target of Q/4 was also run on a local copy: the wide runs with seeds 1 to 6
dropped nothing once settled, with F at 15 to 20 and a peak occupancy of 32 to
34, and all ten runs passed. It was not taken, on the review's finding at the
lower rates, which was not run on the RTL.

Result
------

Transmit drops in the wide run, from the run's own lines (counters read every
ten multiframes). Before: the frozen RTL with the start-up bound of 79
multiframes. After: the committed RTL and bench (start-up bound 99
multiframes), in the sign-off's bench check of the merged tree, where all
eleven runs pass.

====== ================ ================= ================ =================
seed   start-up, before settled, before   start-up, after  settled, after
====== ================ ================= ================ =================
1      8 (1.0 per ten)  1 (0, 0, 1, 0)    0                0 (0, 0, 0, 0)
2      10 (1.3 per ten) 2 (0, 1, 0, 1)    not run          not run
3      5 (0.6 per ten)  3 (0, 3, 0, 0)    0                0 (0, 0, 0, 0)
====== ================ ================= ================ =================

No run had a receive drop or an empty queue in either direction. The wide run
takes 59,167 core cycles with the longer start-up, and the count bounds of the
generated cases cover only the first 120 multiframes after the clients start,
so the last multiframes of the run are held only to the far end's limit of
P - 1.
