Mutants check on the design as read
===================================

With the calendar line merge written in constant selects (record 13), every
bench run passes with no mutant on in the mutants check, and the check judges
the bench for the first time. Its draw holds 30 mutants over all modules and
20 in control logic, with one of the first replaced as proved equivalent.

Check run m1
------------

On the RTL of commit 0963f6c and the bench as it stood, the check (24 minutes
at four jobs) caught 25 of 30 and 13 of 20, below both bars::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors were, over all modules:

====== ===================================================================
Mutant Change
====== ===================================================================
0      ``u_dmp.u_sdm.sum_two_data[16]`` stuck at 0
6      ``lane_id[0] == 2'(l)`` stuck at 1 in the receive marker lock status
16     bit 1 of the receive FG index of slot 9 stuck at 0
17     ``u_rst_core_ring.sync_n[0]`` stuck at 1
23     no reset of the mask of ``u_dmp_nco.u_odd_pick``
====== ===================================================================

and in control logic:

====== ===================================================================
Mutant Change
====== ===================================================================
94     the transmit calendar cache never restarts at a frame start
96     the receive loop filter's sweep stays on one channel
97     read enable of receive bank 3 on every second-slot read
98     ``sweep_left[0]`` stuck at 1, so the sweep never ends
102    the loop filter's head guard inverted on stage 2
107    the receive empty-queue counter cleared every cycle
108    the loop filter's sweep guard ignores the valid and op bits of stage 1
====== ===================================================================

Fix
---

Every calendar image of the bench used FG slots 0 to 3 or 0 to 7, so the FG
index of a slot always equalled its number and slots 8 to 19 never carried a
channel. ``+fg_slots=H`` now replaces the FG slot mask of a run's image, and a
ninth run repeats the ``errors`` run with FG slots 1, 4, 9 and 17 (mask
20212). Slot 9 then holds FG index 2, and mutant 16 sends its blocks to the
channels of index 0::

    ERROR 9735711 ns cycle 14362: client_out channel 1 gives client block of channel 5 seq 1, expected client block of channel 1 seq 1 (pushed at cycle 13372)

The new run takes 42,627 core cycles, as the ``errors`` run does, and the
bench check passes all 18 items on it.

The receive empty-queue counter stayed at 0 in the six runs that were printed
(all but ``workload``, ``errors`` and ``ring``), read from the counter totals
at the end of each run of a local build with a print that was not kept, while
the transmit one counted from 0 (``lanes``, ``wide``) to 292 (``resets``). No
test was found for it. A second check of the ``lanes`` run, that the marker
lock bit of lane 1 is clear when three missing markers on lane 1 take FG lock,
passed on the RTL and on mutant 6 alike and was not kept.

Check run m2
------------

On the bench of commit a500dc0 the check (24 minutes) caught mutant 16 in the
new run and passes over all modules, while control logic stays below its
bar with the same seven survivors::

    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control fail 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

============================== ============== ==============
Figure                         m1             m2
============================== ============== ==============
all modules caught             25 of 30       26 of 30
control logic caught           13 of 20       13 of 20
bench runs                     8              9
============================== ============== ==============

The control bar needs one more of the seven. The receive counter (107) reads
the same in every run, and the loop filter's sweep and guards (96, 98, 102 and
108) were read from the RTL to change only when a frequency word is worked out
again within a multiframe, which no run shows; no test was found for 94 and
97. The mutants check therefore stays open, and the survivors are listed among
the weaknesses of the verification plan. The design was not changed, nor the
draw, nor any existing check.
