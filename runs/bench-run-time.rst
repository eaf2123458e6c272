Bench run time
==============

The sign-off's bench check asks for all runs under 40 s together. On the
frozen RTL the eight runs took 82 s in the check (``run/test=workload`` 31.8 s,
``resets`` 21.8 s, ``ring`` 9.6 s, the rest 2.5 to 4.3 s each)::

    PASS  bench        17 of 17 items passed, 128 s
            note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow

Cause
-----

A profile of the ``calendar`` run on the check's own build puts 98% of the
time into the design's evaluation. The simulator's act and NBA dispatch and
its trigger vectors take about a third, and logic clocked by the 330 gated
clocks most of the rest. The bench model takes under 3%. A build with the
clock gate replaced by a wire ran at 14 to 18 us a second against 7 to 8, so
the gated clocks cost about half of every cycle. The check builds with its own
simulator options, which the project cannot set.

Attempts
--------

The measurement window of the workload run went from three multiframes to two,
the shortest that the printed tenth of a figure allows (derivation in the
verification plan, section Figures). The client figure now prints 421.4 instead
of 421.5, against its goal of 418.

The lanes and wide runs load their pages over the fast ring and keep the 5 ns
ring clock otherwise. In the resets run the same change took it from 22 s to
9 s, but its last epoch then showed one transmit block lost without a counted
drop (channel 19, 97 lost, 96 counted, seed 1). The cause was not found, so
that run keeps its own ring clock.

Fewer gated clocks in the RTL would give up to twice the speed. That needs a
new layout and an equivalence proof, which did not fit the time, so it stays a
proposal. The wide run also grew, because its drop check now covers the 79
multiframes in which its loop settles.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - seconds before
     - cycles after
     - seconds after
   * - ``workload``
     - 374,244
     - 31.8
     - 356,068
     - 33.6
   * - ``calendar``
     - 39,304
     - 3.7
     - 39,304
     - 3.6
   * - ``pages``
     - 45,658
     - 4.1
     - 45,658
     - 4.1
   * - ``errors``
     - 42,627
     - 4.2
     - 42,627
     - 4.2
   * - ``lanes``
     - 50,178
     - 4.3
     - 42,867
     - 4.4
   * - ``resets``
     - 247,090
     - 21.8
     - 247,090
     - 23.8
   * - ``ring``
     - 103,293
     - 9.6
     - 103,293
     - 9.7
   * - ``wide``
     - 21,069
     - 2.5
     - 40,116
     - 3.6
   * - all
     - 923,463
     - 82
     - 917,018
     - 87

The seconds vary by about a tenth with the machine's load. A second check of
the same bench took 97 s. The 40 s budget is missed and stands in the pending
list as ``bench_seconds``. Not checked: whether the ring master's stricter idle
check in ring reset fails when the slave is one edge late, and other seeds of
the wide run.
