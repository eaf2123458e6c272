Whole sign-off on flow run 16
=============================

Flow run 16 is ``make signoff`` on a clean checkout of commit 5981120 (build
folder empty): synthesis to the final GDS, the four-state and scan shift
checks, then ``signoff run signoff/fgm.toml -j 8``. Its flow gave the figures
of flow run 15 to the tenth of a picosecond, and synthesis gave the netlist of
flow run 14, since the calendar merge in constant selects synthesizes to the
same cells (record 13). The sign-off run took 112 minutes.

Lines of the report::

    PASS  slack        39 of 39 items passed, 3199 s
    FAIL  clocks       46 of 47 items passed, 5694 s
            fail pending/*: nothing fails under the pending row fgm:clocks: remove the row
    OPEN  gatesim      2 of 16 items passed, 5804 s
            fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR 406689 ns cycle 600:
            transmit lane 2 marker 0 leaves 1 words after lane 0
    OPEN  mutants      0 of 2 items passed, 6138 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  power        9 of 9 items passed, 6329 s
    PASS  ir           2 of 2 items passed, 6690 s
    FAIL  faults       7 of 8 items passed, 243 s
            fail pending/*: nothing fails under the pending row fgm:faults: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fgm (not signed off): 24 passed; failed: clocks, faults; open: mutants, gatesim, record;
    not applicable: lock, frozen, antenna, rebuilt, levels

Size, design, structure, placement, bench, coverage, grid, equiv, crossings,
lvs, electrical, parasitics, slack, corners, macros, exceptions, constrained,
sdc, routing, drc, power, rtl, ir and goals passed. Clocks and faults failed
only on their pending rows, so both are met and the rows were taken out. The
clock slew is 28.5 ps at TT on every register clock pin (0 of 34,919 over
60 ps), against 80.8 ps on flow run 14, after the macro clock pins were given
leaves of their own (record 12). The lock check was not applicable, because
the checkout stood where the locked files cannot be seen; the landing check
runs it.

========================== ============ ============
Figure                     Flow run 14  Flow run 16
========================== ============ ============
setup slack (ps)           +10.0        +8.2
hold slack (ps)            +2.3         +3.1
clock slew at TT (ps)      80.8         28.5
power at TT, workload (mW) 203.1        203.7
IR drop VDD / VSS (%)      2.16 / 2.47  2.16 / 2.47
die (um2), aspect          50,497, 1.79 50,497, 1.79
========================== ============ ============

Open after this run:

- Gate-level runs. From the all-ones start every run passes on both
  netlists, and the ring run passes from every start. From the three random
  starts, seven of eight runs fail on both netlists, because transmit lane 2
  leaves each marker one word after lane 0 at the far end. The register-level
  bench passes, so the likely cause is a state that the resets leave undefined
  at gate level. The transmit lanes share one line reset. The register-level
  bench, built as the bench check builds it and run with a random initial
  state, shows the same miss (calendar run, seeds 1 and 3; seed 5 has lane 3
  one word ahead; seed 4 passes), so the design leaves some state undefined
  after reset. A build with a reset on the lane FIFOs' pointer synchronizers
  gave the same results, so they are not the cause, which is not found yet.
  With seed 2 the run stops at time 0 on an assertion of the count unit that
  is judged before the reset is asserted.
- Mutants. The unmutated runs now pass on the design as the check reads it,
  and the check judges the bench: 25 of 30 (at least 26) and 13 of 20 (at least
  14) are caught. The survivors need tests that see them.
- Record. No whole run has passed, so none was recorded.

Not run: the workload power was taken with the bench of commit 5981120. The
bench changes that followed (a workload window of two multiframes, and the
wide and lanes runs over the fast ring) were not part of this run.
