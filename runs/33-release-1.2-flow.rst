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

«SIGNOFF»
