Runs
====

Every run is at full size (24 channels), with the flow of ``flow/`` and the
settings committed with it. Runs 1 and 2 took the RTL as it stood after commit
5a6d84a, run 3 that of commit 457311e, runs 4 to 6 that of commit ee92b12
(run 6 with the constraints of commit b05aa0f, whose netlist has 118,898 cells),
and run 7 that after commit a7633be with four units' working copies. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and at both corners for hold, with OCV derates and
uncertainty in; figures before detailed routing rest on estimated wires.
Macros have a typical view only, so every figure that crosses one is an
estimate.

=== ============ ======== ======== ======== ========= ========= ===== ==========
Run Stage        Cells    WNS (ps) TNS (ps) Hold (ps) Overflow  DRC   Area (um2)
=== ============ ======== ======== ======== ========= ========= ===== ==========
1   placement    131,022  -43.3    -2063.8  -3.2 FF   not run   -     36,026
1   clock tree   131,022  +12.0    0        +10.0 FF  not run   -
2   clock tree   131,022  +0.9     0        +10.0 FF  not run   -
3   placement    117,234  -51.6    -2083.7  -3.6 FF   not run   -
3   global route 117,234  +1.2     0        +9.7 FF   0         -
3   detail route 117,234  -        -        -         0         stop
4   global route see 5    +7.3     0        +10.0 FF  0         -     35,774
4   detail route see 5    -        -        -         0         871
5   global route see 5    +11.9    0        +10.0 FF  0         -     36,039
5   detail route see 5    -        -        -         0         8
6   clock tree   118,898  -8.0     -24.6    +9.0 FF   -         -
6   global route 118,898  -4.6     -8.6     +10.1 FF  0         -
6   detail route 118,898  -        -        -         0         0     36,271
7   placement    116,916  -19.2    -1939.1  -8.0 FF   -         -
7   clock tree   116,916  +4.9     0        +9.7 FF   -         -
7   global route 116,916  +11.0    0        +10.1 FF  0         -
7   final        116,916  +10.2    0        +8.3 FF   0         0     35,939
8   detail route see 8    +17.5    0        +8.7 FF   -         0     -
9   detail route -        -17.8    -17.8    +9.1 FF   -         0     -
10  placement    116,622  -94.3    -2184.1  -8.0 FF   -         -     34,639
10  clock tree   116,622  +1.6     0        -32.5 FF  -         -     35,596
10  global route 116,622  +4.7     0        +10.1 FF  0         -
10  detail route 116,622  +12.4    0        +9.4 FF   -         0     35,887
11  detail route 116,622  +5.9     0        +6.7 FF   -         0     -
12  detail route 117,140  +9.5     0        +3.8 FF   -         0     35,963
13  detail route 117,140  +9.0     0        +3.9 FF   -         0     -
14  placement    117,140  -58.0    -2194.2  -8.0 FF   -         -     34,660
14  clock tree   117,140  -0.2     -0.2     +4.0 FF   -         -     35,699
14  global route 117,140  +9.1     0        +3.0 FF   0         -
14  detail route 117,140  +10.6    0        +2.8 FF   -         0     35,969
15  clock tree   117,140  +0.2     0        +3.9 FF   -         -     35,511
15  global route 117,140  +7.3     0        +3.3 FF   0         -
15  detail route 117,140  +11.1    0        +3.0 FF   -         0     35,900
16  detail route 117,140  +11.1    0        +3.0 FF   -         0     35,900
17  clock tree   117,140  -2.7     -5.0     +5.3 FF   -         -     35,359
17  global route 117,140  +4.4     0        +5.6 FF   0         -
17  detail route 117,140  +5.8     0        +5.9 FF   -         0     35,624
18  clock tree   117,140  -2.1     -3.2     +6.3 FF   -         -     35,299
18  global route 117,140  +3.3     0        +5.8 FF   0         -
18  detail route 117,140  +7.8     0        +4.6 FF   -         0     35,378
19  detail route 117,140  +7.8     0        +4.6 FF   -         0     35,378
20  placement    116,442  -33.7    -2039.1  -12.1 FF  -         -     34,639
20  clock tree   116,442  +7.2     0        +6.1 FF   -         -     35,308
20  global route 116,442  +12.0    0        +6.0 FF   0         -
20  detail route 116,442  +15.9    0        +6.2 FF   -         0     35,376
21  ECO route    116,564  +15.9    0        +6.2 FF   -         0     35,395
22  ECO patch    -        -409.6   -47391.5 +2.1 FF   -         -
23  ECO patch    -        -306.3   -20610.9 +1.0 FF   -         -
24  ECO patch    -        -312.8   -43269.4 +6.0 FF   -         -
25  ECO patch    119,562  +7.5     0        +5.4 FF   -         -
25  ECO route    119,562  +15.9    0        +6.2 FF   -         0     35,704
26  ECO route    119,562  +9.3     0        -3.8 FF   -         0     -
27  ECO route    119,562  -6.7     -23.2    +4.2 FF   -         0     -
28  ECO patch    119,562  -3.2     -3.4     +6.0 FF   -         -
28  ECO route    119,562  +6.0     0        +6.2 FF   -         0     35,705
29  ECO patch    119,562  -1.5     -1.5     +0.1 FF   -         -
29  ECO route    119,562  -9.4     -42.0    +3.7 FF   -         -
30  ECO patch    119,562  -6.2     -38.6    +0.9 FF   -         -
30  ECO route    119,562  -7.9     -61.8    +4.1 FF   -         -
31  ECO route    119,562  -7.9     -39.7    +6.2 FF   -         -
32  ECO patch    119,562  +10.3    0        +1.3 FF   -         -
32  ECO route    119,562  -2.5     -2.5     +5.3 FF   -         -
33  ECO patch    119,562  -891.8   -135954  +5.9 FF   -         -
34  ECO patch    119,562  -6.7     -25.1    +6.0 FF   -         -
34  ECO route    119,562  -3.3     -6.5     +6.2 FF   -         -
35  ECO route    119,562  +0.5     0        +6.2 FF   -         -
36  ECO route    119,562  -14.2    -41.0    +6.2 FF   -         -
37  ECO patch    119,562  -39.9    -992.2   +6.0 FF   -         -
38  ECO patch    119,562  -6.7     -25.1    +6.0 FF   -         -
38  ECO route    119,562  +0.5     0        +6.2 FF   -         0     35,769
39  ECO patch    119,562  -53.1    -2509.2  +6.0 FF   -         -
39  ECO route    119,562  -57.4    -1978.9  +5.4 FF   -         -
40  ECO patch    119,562  -48.9    -2289.3  +6.0 FF   -         -
41  ECO patch    119,562  -48.9    -2289.3  +6.0 FF   -         -
42  ECO patch    119,562  -40.1    -1283.7  +6.0 FF   -         -
43  ECO patch    119,562  -54.0    -2539.1  +6.0 FF   -         -
44  ECO patch    119,562  -30.7    -419.5   +6.0 FF   -         -
44  ECO route    119,562  -19.2    -294.7   +6.2 FF   -         0     35,766
45  ECO patch    119,562  -33.7    -545.0   +6.0 FF   -         -
45  ECO route    119,562  -8.2     -39.9    +6.2 FF   -         0     35,756
46  ECO patch    119,562  -21.3    -241.6   +6.0 FF   -         -
46  ECO route    119,562  -89.2    -1610.5  +4.7 FF   -         0     35,778
47  ECO patch    119,562  -9.1     -40.4    +6.0 FF   -         -
47  ECO route    119,562  -91.9    -1494.6  +6.2 FF   -         0     35,768
48  ECO patch    119,562  -12.0    -69.9    +6.0 FF   -         -
48  ECO route    119,562  -16.5    -118.1   +6.2 FF   -         0     35,754
49  ECO patch    119,562  -14.3    -86.2    +6.0 FF   -         -
49  ECO route    119,562  -26.7    -224.6   +6.2 FF   -         0     35,762
50  ECO route    119,562  -19.2    -294.7   +6.2 FF   -         0     35,766
51  placement    119,562  -35.9    -2092.3  -8.0 FF   -         -     35,035
51  clock tree   119,562  +0.6     0        +3.4 FF   -         -     35,748
51  global route 119,562  +1.8     0        +2.9 FF   0         -
51  detail route 119,562  +3.5     0        +3.7 FF   -         0     35,971
52  placement    120,194  -35.8    -2097.4  -8.0 FF   -         -     35,115
52  clock tree   120,194  +5.6     0        +5.8 FF   -         -     35,823
52  global route 120,194  +3.5     0        +6.1 FF   0         -
52  detail route 120,194  +12.2    0        +5.7 FF   -         0     35,909
53  placement    122,495  -37.8    -2232.7  -8.0 FF   -         -     35,258
53  clock tree   122,495  -0.4     -0.4     +0.7 FF   -         -     35,982
53  global route 122,495  -3.5     -3.5     -3.4 FF   0         -
53  final        122,495  +1.1     0        +3.9 FF   -         0     36,222
54  placement    122,495  -36.8    -1983.8  -8.0 FF   -         -     35,274
54  clock tree   122,495  +1.1     0        +1.0 FF   -         -     36,001
54  global route 122,495  +0.3     0        +1.4 FF   0         -
54  detail route 122,495  +6.0     0        -1.9 FF   -         0     36,263
55  placement    122,495  -47.6    -2019.5  -8.0 FF   -         -     35,294
56  clock tree   122,495  -5.2     -5.2     +5.4 FF   -         -     35,989
56  global route 122,495  -12.1    -12.1    +5.1 FF   0         -
56  detail route 122,495  -2.1     -2.1     +5.9 FF   -         0     36,190
57  final        122,495  +1.1     0        +3.9 FF   -         0     36,222
58  placement    122,495  -15.1    -1891.2  -8.0 FF   -         -     35,258
58  clock tree   122,495  +0.9     0        +0.4 FF   -         -     35,939
58  global route 122,495  +8.7     0        -1.0 FF   0         -
58  final        122,495  +14.1    0        +4.3 FF   -         0     36,065
59  placement    122,539  -15.7    -1914.3  -8.0 FF   -         -     35,381
59  clock tree   122,539  +3.4     0        +6.4 FF   -         -     36,074
59  global route 122,539  +18.5    0        +5.7 FF   0         -
59  final        122,539  +17.8    0        +4.7 FF   -         0     36,172
=== ============ ======== ======== ======== ========= ========= ===== ==========

Cells are the synthesized netlist's. Area is the design area (cells and macros)
after the stage. Hold is the worst hold slack, at the corner named. "stop"
marks a detailed route that ended at its start; a dash, a figure that the
stage does not give. Timing after the detailed route is taken from extracted
wires from run 7 on; before it the flow's report still read the global
route's estimate.

Records
-------

- ``01-first-placement.rst``: the first full-size placement and where its long paths are.
- ``02-macro-clock-pins.rst``: where the macro clock pins join the core tree.
- ``03-macro-pin-access.rst``: the detailed route that found no access to the macro pins.
- ``04-first-detailed-route.rst``: 871 violations at the register files' pins.
- ``05-macro-pins-along-tracks.rst``: the macros moved along the tracks only, and the gap in each stack.
- ``06-first-final-layout.rst``: the first layout to the GDS, with the lane table.
- ``07-signoff-timing-layout.rst``: the first sign-off of timing and layout, and its misses in scan.
- ``08-shift-mode.rst``: the shift-mode misses, their causes and fixes, and the decks.
- ``mutants-design-as-read.rst``: why the unmutated runs fail on the design as the mutants check reads it, with the smallest case.
- ``09-whole-signoff.rst``: the first whole sign-off run, on flow run 10, and what each miss led to.
- ``10-rtl-freeze.rst``: the frozen RTL and the outline that its netlist gives.
- ``11-signoff-frozen-layout.rst``: timing and power sign-off on flow run 14, the frozen RTL's layout.
- ``12-macro-clock-leaves.rst``: the clock slew at the leaves that carried macro clock pins, and their own leaf buffers.
- ``13-calendar-merge.rst``: the calendar line merge in constant selects, and its proof against the frozen RTL.
- ``14-whole-signoff-run16.rst``: the whole sign-off run on flow run 16, from a clean checkout.
- ``bench-run-time.rst``: what the bench's run time goes into, and three attempts to shorten it.
- ``15-scan-hold.rst``: where the hold cells sat, the chains stitched again after the clock tree, and the free-area density back under 75%.
- ``16-mutants.rst``: the first mutants check that judges the bench, its survivors and the run with FG slots above 7.
- ``17-random-start-lanes.rst``: the gate-level runs from random starts, a lane clock edge before reset, and the bench's fix.
- ``18-control-survivors.rst``: what each surviving control mutant changes at the ports, in all nine runs.
- ``19-whole-signoff-run19.rst``: the whole sign-off run on flow run 19, from a clean checkout, and the recorded figures.
- ``20-wide-settled-drops.rst``: the wide channel's drops once its loop has settled, and why the count rule lets the fill stand too high.
- ``21-resets-fast-ring.rst``: the resets run with its pages over the fast ring, a client write taken as a core reset falls, and the bench's epoch boundary.
- ``22-control-survivor-tests-a.rst``: control survivors 97 (caught by the idle client output check), 94 (reached only with no FG slot) and 107 (the empty-read proof, undecided).
- ``23-control-survivor-tests-b.rst``: run ``pacing``, a line clock step across its tolerance, and why control mutants 96, 98, 102 and 108 still survive it.
- ``24-slvt-share.rst``: the SLVT share of flow runs 16 and 19 stage by stage, and why the post-tree repair set it apart.
- ``25-whole-signoff-run20.rst``: the whole sign-off run on flow run 20, from a clean checkout, SIGNOFF PASS and the recorded figures.
- ``26-count-loop-rates.rst``: run ``rates``, the count loop at 0.5, 0.9 and 0.998 of capacity from empty and full starts and across rate steps, on the frozen RTL and on the rule of release 1.2.
- ``27-eco-standin.rst``: the ECO of the release 1.2 stand-in on flow run 20, its changed cones, repair, route, checks and time.
- ``28-eco-release-1.2.rst``: the ECO of the release 1.2 patch: the count unit's new paths that missed setup by up to 594 ps and the structure that met it, the clock leaves, hold after routing and the reuse of frozen nets.
- ``29-whole-signoff-eco.rst``: the whole sign-off run of the release 1.2 ECO layout: its own checks and the sign-off's equivalence miss against the patched sources' netlist.
- ``30-eco-proved-cones.rst``: the ECO with SAT-proved cones, scan-enable buffers, even chains, clock leaves by launch arrival and frozen inputs kept on their nets (runs 29 to 38).
- ``31-whole-signoff-both.rst``: the whole sign-off runs of release 1.1 (SIGNOFF PASS, record 25's figures) and of the release 1.2 ECO layout (run 38), and the scan-enable trial of run 39.
- ``32-eco-clock-and-enable-slew.rst``: why the ECO's new flops break the clock and scan-enable slew limits, the scan check that catches the planted chain fault, and trial runs 40 to 48.
- ``33-release-1.2-flow.rst``: release 1.2 with this round's fixes as a new flow layout in the outline of the RTL freeze (runs 51 to 58), the transmit launch flops at their pins, and the whole sign-off run.
- ``34-release-1.2-second-round.rst``: the second round of release 1.2's fixes (the receive count limit at a shrinking switch, the client input's flow control, the transmit page lists) as flow run 59, and its whole sign-off run.

From run 11 on, the detail route's setup and hold are taken one corner a
session, as sign-off times them, after the ECO stage. Run 11 rebuilt run 10
from the clock tree with the forwarded clock gates placed beside their leaves.
Runs 12 to 14 took the RTL of commit 5081d1c, which is the frozen RTL: run 12
with the scan enable sized at the route and the ECO stage (one delay cell),
run 13 from the clock tree with no BUFx4 in the core tree, and run 14 whole,
with the shift mode's hold at the receive lane inputs in the repair. Run 14
met every clock target of the clock report (core skew 49.3 ps and insertion
320.6 ps at SS).
Run 15 rebuilt run 14 from its placement with a leaf buffer for each macro
clock pin (commit a6606fd) and the flow of commit ca4ec05.
Run 16 is the whole flow on a clean checkout of commit 5981120, whose sources
synthesize to run 14's netlist; it repeated run 15's figures.
Run 17 took run 14's placement and ran the clock tree with the scan chains
stitched again by leaf and the hold margin at 5 ps, but without the macro clock
leaves of run 15, then the route, the ECO stage and both corner timings; its
routed layout fills 74.5% of the free area.
Run 18 is the landing check's flow on a clean checkout of commit adc57c5,
with the macro clock leaves and the chains stitched again after the tree at a
5 ps hold margin: 3,400 hold cells in all (2,506 at the tree, 894 at the
route), free-area density 73.7% on the routed layout, core skew 33.3 ps and
insertion 315.8 ps at SS, every lane target met, and no ECO cell. No sign-off
run was made on it.
Run 19 is ``make signoff`` on a clean checkout of commit 714cbf2, with run 18's
RTL and flow, and gave run 18's figures to the tenth of a picosecond; its
whole sign-off run (record 19) is the one recorded in ``signoff.csv``. Its
row's one-corner timing is that of the landing check of commit d6ee5db,
whose ECO-stage netlist and DEF are byte for byte run 19's.
Run 20 is ``make signoff`` on a clean checkout of commit 6a8a8cf: the count
unit with the fill target 3Q/8, the RTL assertions that wait for the first
reset, and the flow whose scan reorder, hold report and floorplan check share flow/nets.tcl. Its
synthesized netlist, floorplan and ECO-stage DEF are byte for byte those of a
trial flow of the same sources in a second work folder, whose per-corner
timing gives the row's one-corner hold (+6.2 ps at FF, setup +25.2 ps at FF).
Its global route reported no congested cell. Core skew 39.0 ps and insertion
300.2 ps at SS, free-area density 73.8%, every lane target met.
Run 21 is the ECO of the release 1.2 development stand-in on the final database
of run 20 (``make eco``, record 27). Its cells are those of the patched
sources' netlist; its layout keeps every cell of run 20 in place and adds 186.
Runs 22 to 25 are the ECO of the release 1.2 patch on the same database, at
the patch stage (global-route timing after the ECO's repair): 22 with the first
form of the count unit, 23 with the take of a channel's pending counts one
cycle late, 24 with drops and empty reads in counters of their own, and 25
with the drop counters and the mover as in release 1.1 (record 28). Run 25's
cells are those of the patched sources' netlist (the earlier forms' counts
were not kept); its layout adds 2,714 cells to run 20's and removes 138. Run 26 puts at most four new registers on a
clock leaf (core skew 64.8 ps in run 25's own clock check), run 27 reuses a
frozen net only where its values agree and mends hold and setup once more
after routing, and run 28 starts new scan flops at drive 3; run 28 is the
layout of release 1.2 (record 28), which adds 2,839 cells and removes 201.

Run 9 took the RTL of commit 94ced9b with the flow and constraints of commit 3301cee; its figures before the route were not kept. Run 10 took the RTL of commit b3c59c6 (the ring slave's reset fix) and its flow. Run 10's hold at the clock tree is the flow's two-corner view, in which the transmit lanes' forwarded clocks keep the slow latency (record 08).

The landing check's flow on a clean checkout of commit a6ac0e8 (32 minutes in
all, at four threads) gave the figures of flow run 14 to the tenth of a
picosecond, and its routed netlist was proved equal to the RTL.

Run 8 is the landing check's flow on a clean checkout of commit bc78e79 (synthesis to detailed route in about 15 minutes, the whole check in 25 minutes at four threads); its routed netlist was proved equal to the RTL.
