Whole sign-off on flow run 20
=============================

Flow run 20 is the layout of the count unit with the transmit fill target
3Q/8 (record 20), the RTL assertions that wait for the first reset, the bench
with the idle client output check (record 22), the ``pacing`` run (record 23),
the ``resets`` run over the fast ring (record 21) and the wide run held to
forty settled multiframes with a second seed. It was built by ``make signoff``
on a clean checkout of commit 6a8a8cf (build folder empty), asked for with
``SIGNOFF_ARGS="--record --release"``. The flow and every own check ran and
passed, and the sign-off command then stopped before its first check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so it cannot write
them in the same run. The sign-off command was then run on its own on the same
checkout and build, as ``signoff run signoff/fgm.toml -j 8 --record``, and
took 118 minutes beside a landing check's dry run at low priority, the views
and a formal run on the same machine. The flow took 13 minutes and the own
checks 16.

Flow and own checks
-------------------

The synthesized netlist, the floorplan and the ECO-stage DEF are byte for byte
those of a trial flow of the same sources in a second work folder, so the
runs table's one-corner timing of run 20 comes from that trial: setup +15.9 ps
at SS and +25.2 ps at FF, hold +19.8 ps at SS and +6.2 ps at FF, no ECO
cell. The own checks all passed: four-state reset, scan shift on the final
netlist (16 chains), equivalence of the final netlist with the RTL, the clock
report with the lane table (core skew 39.0 ps and insertion 300.2 ps at SS,
every lane in budget), and the floorplan and scan check (density of the free
area 73.8%, SLVT 8.3% of 130,051 cells). ``make equivalence-units
UNITS=map_count`` proved the other units equal to the frozen RTL before the
run (2.6 minutes), since the assertions' new flag is not part of the
synthesized logic.

Sign-off
--------

Lines of the sign-off report::

    PASS  bench        20 of 20 items passed, 276 s
            note: the runs took 108 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 6435 s
    PASS  mutants      2 of 2 items passed, 6876 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed. The mutants check catches 26 of 30 over all modules and 14
of 20 in control logic, with survivors 94, 96, 98, 102, 107 and 108 in control
logic and 0, 6, 17 and 23 over all modules. Mutant 97 is caught by the idle
client output check. The gate-level runs pass all eleven runs on both netlists
from three random starts and from all ones. The run wrote
``runs/signoff.csv``, which is committed.

========================== ============ ============
Figure                     Flow run 19  Flow run 20
========================== ============ ============
setup slack, SS (ps)       +6.8         +14.1
register to register, SS   +15.5        +20.4
hold slack (ps)            +5.6 (shift) +5.7 (shift, FF)
clock slew at TT (ps)      29.6         27.3
power at TT, workload (mW) 202.9        203.0
IR drop VDD / VSS (%)      2.16 / 2.47  2.16 / 2.51
die (um2), aspect          50,497, 1.79 50,464, 1.79
synthesized cells          117,118      116,420
line / branch coverage (%) 98.6 / 97.0  98.6 / 97.0
gate-level run items       18 of 18     22 of 22
mutants, all / control     26/30, 13/20 26/30, 14/20
========================== ============ ============

The worst setup is the output of transmit lane 2 at SS (``tx_lane2_data[26]``),
as on run 19, and the worst register path runs in the mapper's modulator
(+20.4 ps). The worst hold is in shift mode at FF, from ``rx_lane3_data[29]``
to its capture flop, and +6.2 ps in function mode at FF. ``make views`` on the
same checkout passed its check, with the Liberty models' port figures within
0.31, 0.31 and 0.26 ps of flat timing at SS, TT and FF.

Not run
-------

The release run (``signoff run signoff/fgm.toml --release``) needs a whole run
of its own after this one. It was started on the same checkout and build at
04:10, with ``-j 14`` and its own output folder, once the recorded run had
ended. At 05:33, when this record was last written, it had passed twenty
checks and failed none (lock, size, design, structure, placement, bench,
coverage, equiv, crossings, lvs, grid, electrical, parasitics, slack, corners,
macros, mutants at 14 of 20 in control logic, gatesim, drc and routing) and was
still running power, IR, clocks, SDC, constraints, exceptions, rtl, faults,
record and goals, so its verdict is not known. The formal unit of the receive read grant (``make formal``) ran
beside the sign-off and its induction was still undecided after more than two
hours (record 22).

That run ended with the session. The release run was made again later as a
whole run of its own, ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit cea41a0 (the RTL, bench, flow and configuration of
6a8a8cf) with the locked limits at hand: SIGNOFF PASS with 30 checks passed,
lock and record among them, the record's 24 figures within 2%, the release
bars on and nothing left unrun, in 81 minutes, with setup +14.06 ps, hold
+5.68 ps, 202.97 mW and a die of 50,464 um2 at 1.79, and the eleven bench runs
taking 26 s of simulation.
