Gate-level runs from random starts: a lane clock edge at time zero
==================================================================

Failing lines
-------------

In the whole sign-off on flow run 16 (record 14) the gate-level check passed 2
of its 16 items. Every run from the all-ones start passed on both netlists, and
the ring run passed from every start, but from the three random starts seven of
eight runs failed on the synthesized and on the final netlist alike::

    fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR 406689 ns cycle 600:
    transmit lane 2 marker 0 leaves 1 words after lane 0

The register-level bench, built as the bench check builds it and run with
``+verilator+rand+reset+2``, showed the same line (calendar run, seeds 1 and 3;
lane 3 with seed 5), so the cause lay in the RTL or the bench, not in
synthesis or layout. A build with a synchronous reset on the lane FIFOs'
pointer synchronizers gave the same results, and was not kept.

Diagnosis
---------

The far end of the bench numbers each lane's words by counting the rising
edges of that lane's forwarded clock from time 0, and the marker check compares
those numbers across the four lanes. A local build of the register-level bench
with a print of each lane clock's edges (not kept) showed, for the calendar run
with seed 1::

    DBG 0 lane2 edge 1 rst 1
    DBG 289 tx_line_rst falls, edges 0 0 1 0

Lane 2's forwarded clock rises at time 0, when the simulator settles the net
from its random initial value to the value that the clock gate drives; no line
clock edge has occurred and no word is sent. With seed 3 the same lane shows the
extra edge, and all four lanes also show two edges before the reset has reached
the line clock (the reset synchronizer's two following flops start random), which
shift all lanes alike. The design keeps the four lanes in step: after the
reset has acted, the four forwarded clocks are gated off together and restart
on the same line clock edge. The bench counted a rising edge that comes
before the reset has acted, and the gate-level check's own rule is that no
output is judged before reset has acted.

Fix
---

The bench (``tb/fgm_tb.sv``) counts lane words only once the power-up reset
has lasted the minimum length of ``core_rst_n`` in the specification's resets
table (50 ns), by which it has acted on every clock. The power-up holds the reset
from time 0 for at least 60 ns, and the bench fails if it ever ends earlier.
No check of the bench was removed or loosened: the marker check still compares
the lanes from the first marker after reset.

With the fix, the register-level bench from random starts (local build, as
the bench check builds it, with ``+verilator+rand+reset+2``) passed all nine runs
with seeds 1 and 3. With seed 2 every run stops at time 0 on the count unit's
assertion ``a_move_done``, which is judged before the reset is first
asserted; the gate-level netlists carry no assertions, so this does not reach
the sign-off check, and it stays listed in the verification plan.

Result
------

The whole sign-off on flow run 19 (record 19) ran the gate-level check with
the fixed bench: every run item passes on both netlists, from the three random
starts and from all ones::

    synth/test=workload: passes from seed1, seed2, seed3, ones
    ...
    final/test=wide: passes from seed1, seed2, seed3, ones

========================== ============ ============
Figure                     Flow run 16  Flow run 19
========================== ============ ============
gate-level run items       2 of 16      18 of 18
runs failing from a random 7 of 8 on     0 of 9 on
start                      each netlist each netlist
========================== ============ ============

The check reported 19 items, the last of them the pending row, which failed
because nothing failed under it; the row is removed.
