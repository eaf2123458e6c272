Resets run on the fast ring: a client write in the first cycles of a core reset
===============================================================================

Failing lines
-------------

The ``resets`` run now loads its pages over the fast ring, as the lanes and
wide runs do, and keeps the 5 ns ring clock for every other access. With that
change alone (commit af47b01) the sign-off's bench check failed the run with
seed 1 in its last epoch, full rate from a core reset::

    FAIL  bench        17 of 18 items passed, 179 s
            fail run/test=resets: BENCH FAIL, after: ERROR 77098535 ns cycle 113732: full rate from reset:
            channel 19 lost 97 blocks on the transmit side, drops counted 96

Diagnosis
---------

A local build with prints in the client driver, the far end, the client input
unit and the transmit buffer (not kept) traced channel 19 around the last core
reset. The RTL prints give the time in picoseconds::

    PROBE tb core reset at cycle 79516, ch19 wr_seq 725 fe_last_seq 714
    PROBE tb write ch19 seq 725 at cycle 79518 (assert at 79516, release at 78685)
    PROBE rtl 53905000 cli_in takes ch19 seq 725 slot 0 rst 0
    PROBE rtl 53906000 tx buffer rst 1
    PROBE rtl 54551000 tx buffer rst 0
    PROBE rtl 54684000 cli_in takes ch19 seq 726 slot 0 rst 0
    PROBE tb far end ch19 seq 726 after 724 at cycle 91067, gaps 1
    PROBE tb far end ch19 seq 862 after 765 at cycle 94398, gaps 97

Block 725 was written two cycles after ``core_rst_n`` fell. The client input
unit took it at an edge at which the core was not yet in reset, with
``client_in_ready`` high, and the transmit buffer went into reset at the next
edge, before the write reached its allocation stage. No drop was reported
for it. The 96 drops that the buffer reported for channel 19 after the reset
are the start-up of the full-rate clients against empty counts, and they
match the 96 other blocks that the far end missed.

The design is right by the specification. A reset is synchronized and then
passes two more flops, so the core acts on it at the third core edge after
the fall, and ``client_in_ready`` falls at that edge. The write was taken
before that edge, when no logic behind the port was in reset. A core reset
clears all core logic and the counters with it, so a block that is inside the
core at that moment is lost with the reset, as every queued block is, and is no
drop at a full queue. The bench started the new epoch at the fall of
``core_rst_n`` and charged the block to it as a gap without a counted drop.
With the 5 ns ring clock the last core reset falls at another point of the
clients' pacing, and the run had passed with seed 1.

Fix
---

The client driver (``tb/bench_model.sv``) closes the old epoch with every
write taken while ``core_rst_n`` is low: such a block may not appear on the
line after the reset, and it is not a gap of the new epoch. Every other check
is unchanged, and the bench still fails on a ready that stays high more than 6
cycles after the fall. The run keeps the fast ring for its page loads.

Result
------

The sign-off's bench check (``signoff run ... --only design,bench``, three
runs at a time) passed all nine runs with the fix, 76 s of runs in all. The
``resets`` run passed with seeds 1, 2 and 3 on that build, and with seed 1 and
``+ring_own_clock``, which loads the pages over the 5 ns ring as before.

The fixed check was seen to fail on a bad input. A copy of the RTL whose
transmit buffer reports no drop of the second write of a cycle
(``drop_valid <= w1_valid & ~accept & 2'b01``), built as the bench check builds
the bench, fails the ``resets`` run with seeds 1 and 2, on 9 and 8 channels::

    ERROR 77098535 ns cycle 113732: full rate from reset: channel 0 lost 239 blocks on the transmit side,
    drops counted 214

=========================== ================================ ==========================
Figure                      fast ring, before the fix        fast ring, with the fix
=========================== ================================ ==========================
``resets``, seed 1          fail (97 lost, 96 counted)       pass
``resets``, seeds 2 and 3   not run                          pass
bench check                 17 of 18 items                   18 of 18 items
``resets`` core cycles      113,732                          113,732 (247,090 on the
                                                             5 ns ring)
``resets`` seconds          15.2                             9.8 (24.4 on the 5 ns ring)
=========================== ================================ ==========================

The seconds vary with the load of the shared machine, whose load average was
10 to 11 during these checks.

Unchecked
---------

The new rule accepts any write taken while ``core_rst_n`` is low, and the
bench lets ``client_in_ready`` stay high for up to 6 cycles after the fall, so
a ready that fell up to three cycles late would not be seen. The fix was not
run from random starts, and the gate-level, coverage and mutants checks were
not run.
