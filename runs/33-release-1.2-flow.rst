Release 1.2 as a flow layout
============================

Release 1.2 took its seven functional fixes (receive pacing after a relock,
silent clients in both directions, a single count of 0, the receive page
look-ahead, short formats at 72 channels, marker look-alikes and core
accesses in core reset) as changes of the sources in the tree, with the
release 1.2 patch of the count rule applied first (commit 9cd9bdb). The ECO
of record 32 had not closed its clock and scan-enable slews on a far smaller
change, and these fixes touch the receive update, NCO, calendar, modulator
array, count unit, deskew and ring slave, so they went into a new run of the
flow instead. The ECO stays in ``eco/`` and runs at commit 310ded8.

Outline
-------

Run 51 is the flow on the release 1.2 sources before the fixes. The
floorplan sized the core from the synthesized area at 63% starting
utilization, so the larger netlist (119,562 cells, 19,268 um2 of cells
against release 1.1's 18,918) gave a die of 168.696 x 302.400 um, 51,013 um2,
over the specification's 50,500 um2. The floorplan now keeps the core of the
RTL freeze (3,067 sites by 1,106 rows, a die of 167.778 x 300.780 um), which
the chip holds, and the synthesized area gives only the starting
utilization.

In that outline the own floorplan check fails on two items for every run of
this round, since release 1.2 with its fixes synthesizes to 122,495 cells and
19,547 um2 of cells:

====== ===================== ============================
run    starting utilization  density of the free area
====== ===================== ============================
52     0.637                 0.755
53     0.642                 0.765
58     0.642                 0.760
limit  0.63 +- 0.01          0.75
====== ===================== ============================

Of the growth, the count rule of release 1.2 gives 350 um2 and this round's
fixes 280 um2, of which the count unit's drain stage and its sweep over the
channels on a page take 232 um2 (195 flops). The two items stand in the
pending list (``floorplan_start``, ``floorplan_density``); the landing
check's floorplan gate lets them pass while listed and fails any other
finding. Two attempts to win back area gave nothing: repairs that spend
slack beyond their margin on area (run 54, 41 um2 more at routing) and a
lower price of area for period in the repairs (run 55, 36 um2 more at
placement with 10 ps less slack, stopped there). All runs route with no
violation.

Lane output paths
-----------------

With every fix in (run 53), setup after routing was +1.1 ps at SS in the
flow's timing, on one path alone::

    1.08 u_tx_lane2.launch[14]$_DFF_P_ tx_lane2_data[14]
   12.85 u_map.u_count.s2_stored[0]$_DFF_P_ u_map.u_count.u_state.u_macro

The launch flop stood at (1.7, 45.6) um and its pin at y = 99.3 um: the
timed placement had pulled it 54 um along the west edge toward its scan
neighbours, and its inverter stayed beside it, so the output path crossed
the whole distance on one net that also fed the next flop's scan input. On
run 51 the worst path was of the same kind (lane 2, bit 27), +3.5 ps in the
flow and +0.6 ps in sign-off's slack check, so sign-off would have failed run
53 by about 2 ps. A setup margin of 5 ps in every repair (run 56) ended at
-2.1 ps on the same bit, and a repair on the extracted wires after the
detailed route (run 57, margins of 5 and 10 ps) undid its only round for too
little gain. The fix is in the placement script: after the timed placement
each transmit launch flop and the inverter behind it go to their pin, and
the legalizer settles them (132 flops). Run 58:

============================== ========= =========
figure                         run 53    run 58
============================== ========= =========
setup at placement (ps)        -37.9     -15.1
setup after routing, SS (ps)   +1.1      +14.1
hold after routing, FF (ps)    +3.9      +4.3
design area after routing      36,222    36,065
density of the free area       0.765     0.760
============================== ========= =========

The worst path after routing is now ``tx_lane1_data[0]`` at +14.1 ps, with
the other bits of lane 1 within 0.8 ps of it. Own checks on run 58: four-state
reset, scan shift (16 chains, core chains of 3,372 and 3,373 flops),
equivalence of the routed netlist with the RTL, clocks and the lane table
pass; the floorplan check is open on the two listed items. The views read
back within 0.25 ps (SS, TT) and 0.34 ps (FF) of flat timing.

Whole sign-off
--------------

A clean checkout of commit 9115acb ran ``make signoff SIGNOFF_ARGS=--record``
(74 minutes, a landing check's dry run beside it). The flow rebuilt run 58's
final DEF and netlist byte for byte (``cmp``), the own checks passed but for
the two listed floorplan items, and the sign-off run ended::

    PASS  slack        39 of 39 items passed, 1663 s
    PASS  clocks       46 of 46 items passed, 3746 s
    ERROR faults       4 of 7 items passed, 142 s
            error reversed_rx_lanes: the command fails without the fault: make[1]: *** [Makefile:111: check-floorplan] Error 1
            error state_macro_turned: the command fails without the fault: ...
            error scan_chain_gap: the command fails without the fault: ...
    SIGNOFF FAIL fgm (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Three planted faults ran the full floorplan check, which now fails the clean
build on the starting utilization that the pending list holds open. Commit
847cd19 runs them through the floorplan gate, which passes the clean build
with the listed items open and fails on any other finding; ``signoff run
signoff/fgm.toml --only faults -j 4`` on the same layout then passed (7 of 7
in 161 s).

A clean checkout of commit 847cd19 then ran ``make signoff
SIGNOFF_ARGS=--record`` again (78 minutes, a landing check's dry run beside
it, which passed). The flow rebuilt the same final DEF and netlist (``cmp``
against run 58), the own checks passed but for the two listed floorplan
items, and the run ended::

    PASS  slack        39 of 39 items passed, 1389 s
    PASS  clocks       46 of 46 items passed, 3380 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  faults       7 of 7 items passed, 162 s
    SIGNOFF PASS fgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the figures of the run before it (``runs/signoff.csv`` written by both
alike); the bench's twelve runs took 40.4 s.

============================== ============== ==============
figure                         release 1.2    release 1.1
============================== ============== ==============
setup slack (func, SS)         +10.3 ps       +14.1 ps
hold slack (shift, FF)         +4.8 ps        +5.7 ps
power on the workload (TT)     203.8 mW       203.0 mW
IR drop VDD / VSS              2.15 / 2.51%   2.16 / 2.51%
coverage of lines / branches   98.3 / 96.3%   98.6 / 97.0%
mutants all / control          26/30, 16/20   26/30, 14/20
synthesized cells (sign-off)   122,473        116,420
cell area                      23,621 um2     22,932 um2
wire length                    938,486 um     927,454 um
============================== ============== ==============

Not run this round: a release run (``--release``) of release 1.2, and the
formal unit's induction to an end (its cover and base case pass; the
induction was stopped after 30 minutes, undecided as in records 22 and 25).
