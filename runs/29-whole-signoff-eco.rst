Whole sign-off run of the release 1.2 ECO
=========================================

The run took a clean checkout of commit dc03d5e with the frozen layout of
release 1.1 in ``build/flow`` (a copy of the clean rebuild at commit fda6f66,
whose DEFs and netlists are byte for byte flow run 20's, with its stage stamps
moved to the new folder, so that ``make -C flow final`` had nothing to do), and
ran ``make eco``, ``make eco-checks`` and ``signoff run signoff/fgm-eco.toml
-j 8 --record`` beside each other, with a landing check of the same commit on
the machine and trial runs of the ECO in another work folder. The ECO gave the
layout of record 28 (run 28) byte for byte.

Two earlier starts were ended: one on commit 8fab0e2, whose bench read release
1.1's cases from ``tests/cases`` (the ``wide`` runs' count bounds of 120
multiframes and no ``rates`` calendar), so that three runs failed before the
bench learned ``+cases``, and one on commit 4327227, whose layout put 299 new
registers on few clock leaves (core skew 64.8 ps).

Results
-------

Own checks (``make eco-checks``):

=============== ========================================================================
check           result
=============== ========================================================================
xcheck          pass
scan shift      pass: all 16 chains shift, 0 bits wrong
equivalence     FAIL: inconclusive, no relation between the registers within 1,628 s
clocks          pass: core skew 47.6 ps and insertion 310.0 ps at SS (36.5 and 189.1 at
                FF); every lane figure within 1 ps of release 1.1's; lane table pass
floorplan       FAIL: core scan chains from 3,311 to 3,491 flops (5% allowed)
=============== ========================================================================

Sign-off checks, as far as the run had come when this record was written::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 150 s
    PASS  structure    6 of 6 items passed, 256 s
    PASS  design       14 of 14 items passed, 277 s
    PASS  placement    4 of 4 items passed, 309 s
    PASS  bench        21 of 21 items passed, 424 s
    PASS  coverage     3 of 3 items passed, 911 s
    PASS  crossings    8 of 8 items passed, 1173 s
    PASS  frozen       7 of 7 items passed, 1292 s
    PASS  lvs          7 of 7 items passed, 1905 s
    FAIL  equiv        4 of 6 items passed, 2100 s
            fail registers: 67 of 35222 registers' next states differ from the synthesised netlist: u_map.u_count.empties[0][5], u_map.u_count.empties[0][6], u_map.u_count.empties[10][0], u_map.u_count.empties[10][3], u_map.u_count.empties[10][5] and 62 more
            fail macros: 1 of 1568 macro inputs differ from the synthesised netlist: u_map.u_count.u_state.u_macro/wdata_in[27]
    PASS  grid         7 of 7 items passed, 2443 s
    FAIL  electrical   7 of 13 items passed, 3714 s
            fail slew/func/SS: 131 pins over; worst u_map.u_count.empties[17][3]$_SDFF_PP0_/SE 1.097 ns (at most 0.32), u_map.u_count.empties[11][2]$_SDFF_PP0_/SE 1.097 ns (at most 0.32)
            (the same pins over at TT and FF and in shift mode)
    PASS  parasitics   3 of 3 items passed, 3725 s
    PASS  slack        39 of 39 items passed, 3750 s
    PASS  corners      11 of 11 items passed, 3752 s
    ERROR power        0 of 1 items passed, 1134 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, test=calendar,cases=cases, ...
    ERROR ir           0 of 1 items passed, 1134 s

The bench's twelve runs took 130 s in all. Setup and hold pass in both modes at every
corner. The slew misses are the scan enables of new flops: each new flop's SE
went onto the scan-enable net of its nearest frozen scan flop, and the ECO's
repair, which holds the frozen buffers, left the nets next to the count unit
overloaded. The power and IR checks could not
run: the configuration's workload, ``test=workload +ring_own_clock
+cases=build/eco/src/tests/cases``, was not taken as plusargs, and the bench's
runs, whose names the sign-off shortens to ``test=workload,cases=cases``, do
not carry ``+ring_own_clock``; the workload needs a form that the command
takes (not found in this round). The frozen check passed: ports,
pins, pin order, outline, placement and clock tree as release 1.1's, with the
ECO's exceptions.

Diagnosis
---------

The points that differ are the empty-read counters of 19 channels, bits 17 to
19 of ``s3_base``, bit 17 of ``s3_force``, ``write_carry`` and the state
word's input bit 27 (the stored net of drops less empty reads). The patch
stage's own check of its layout against the same synthesized netlist had
agreed at all 37,727 compared register, macro and output pins under 4,096
random patterns, and the routed netlist agrees there too (``eco/cones.py
--check`` on ``4_route.v``, run again after the sign-off's finding). The
difference lies where random patterns do not reach, and one of the points
shows how. In the ECO layout the D input of the new register
``s3_force[17]`` is the frozen net ``_118421_``, which the patch stage
reused: in the frozen netlist that net is ``s2_force[17]`` or not
``_116678_``, an OR of other frozen signals, where the patched netlist gives
``s3_force[17]`` plain ``s2_force[17]``. The two differ only where that OR
is 0, which the 4,096 random patterns of the reuse check, under which a wide
OR is almost always 1, never set, so the check admitted the net. Reusing
frozen nets on random-pattern agreement is therefore unsound; the next attempt
builds every new cone from its own cells, or proves each reused net equal
before taking it. Neither was done in this
round, so release 1.2 is not signed off, and the item stands in the pending
list with this one attempt, as do the scan-enable slew and the power and IR
checks.

A second attempt was tried at the end of the round in another work folder and
not committed: the cones built without any frozen net (the ECO's ``--layout``
left out), from the same patch and scripts. It reused no net, added 2,713
cells and removed 207, and came out of the route stage at -369.7 ps of setup
at SS (hold +6.2 ps at FF), since the new cells then carry logic that the
frozen layout had placed and repaired. Its sign-off frozen check passed, and
its equivalence check (``--only frozen,equiv``) proved every register equal,
so the 67 register misses came from the reused nets; one point still
differed::

    fail macros: 1 of 1568 macro inputs differ from the synthesised netlist: u_map.u_count.u_state.u_macro/wdata_in[27]

That pin keeps its frozen cone in both attempts, so the ECO took its fan-in as
unchanged: its structure differs, but under the random patterns its value did
not, which fits the saturation of the stored drops less empty reads (bit 27
is their bit 16), a state that random patterns hardly reach. Neither way
therefore gives a layout that is both equal to its sources and meets setup
yet. The next attempt proves, by a SAT check of the two cones, both each
reused net and each pin taken as unchanged.

Not done: the run's later checks (clocks, drc, gate-level runs, mutants,
faults, goals and the record of figures)
had not ended when the work of this round stopped; their verdicts and
``runs/signoff.csv`` rows under ``fgm-eco`` are not recorded here. The release
run (``--release``) was not made for either configuration in this round.
