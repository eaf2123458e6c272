# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the layout of release 1.2 (run 38, the ECO on the final
layout of flow run 20) (`make eco-picture`, from the final DEF by
`scripts/layout_picture.py`). Registers are coloured by the unit in their
instance name and other cells by the unit of the registers they connect to;
the grey blocks are the 22 SRAM macros, in a transmit band at the top and a
receive band at the bottom. The ticks on the west and east edges are the
signal pins.

The figures of release 1.2 come from its ECO layout (run 38 on the final layout
of flow run 20) and the whole sign-off run of it on a clean checkout of commit
84823f5 (record 31); those of release 1.1 from its whole run at commit 6a8a8cf
(record 25), which a whole run on a clean checkout of commit 6d8aad7 repeated
this round with the same figures (record 31). Later commits change only
documents, records, the pending list, the lane table and the picture,
eco/frozen.py's DEF reader (its output for run 38 compared byte for byte), and
the scan check with the faults configuration (commit fa0637c), which sign-off's
faults check ran on run 38 (record 32), whose make recipe commit 20771be shares
with the floorplan check (outputs on run 38 as before). Figures
that cross a macro rest on its typical-only view and are estimates.

| target | limit | release 1.2 (ECO) | release 1.1 |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | +8.9 ps sign-off (39 of 39 items); +0.5 ps at SS in the ECO's route stage (run 38) | +14.1 ps sign-off, +15.9 ps in the flow |
| hold | >= 0 at SS, TT, FF | +5.7 ps sign-off; +6.2 ps at FF in the ECO's route stage | +5.7 ps sign-off (shift mode, FF) |
| core clock skew / insertion | <= 60 / <= 380 ps | 52.0 / 314.6 ps at SS | 39.0 / 300.2 ps at SS |
| clock slew at register pins | <= 60 ps | **FAIL**: 34 clock pins of new flops over, 77.8 ps at TT | met |
| receive and transmit lanes | as release 1.1, within 1 ps | every lane figure within 1 ps of release 1.1's | see `doc/lane_table.rst` of record 25 |
| frozen layout | cells of release 1.1 in place, ports, pins, outline, clock tree | sign-off frozen check passes; 3,445 cells added, 221 removed | - |
| router violations, LVS | 0 | 0; LVS passes; DRC passes | 0; DRC and LVS pass |
| netlist against RTL | equal | sign-off equiv passes; own equivalence check passes | equal |
| slew, capacitance | Liberty's limits | **FAIL**: 8 scan-enable pins of new flops over 0.32 ns at SS (worst 0.360 ns) | met |
| scan chains | core chains within 5% | 3,311 to 3,443 flops (4.0%); all 16 chains shift | within 5% |
| free-area density | <= 75% (own floorplan check) | **FAIL**: 75.1% | 73.8% |
| crossings, structure, size, grid | pass | pass | pass |
| bench group / client figure | >= 1058 / >= 418 per kcycle | 1059.3 / 421.4 | 1059.3 / 421.4 |
| bench run time | 40 s for all runs | 134 s for twelve runs | 91 s for eleven runs |
| coverage of lines / branches | >= 90% | pass | 98.6% / 97.0% |
| gate-level runs, mutants, faults | all pass; 26 of 30, 14 of 20; each caught | gate-level runs 24 of 24 and mutants pass; faults: all three planted faults caught (record 32) | all pass; 26 of 30, 14 of 20; all seven caught |
| power, static IR drop | IR <= 3% per rail | 204.5 mW; 2.16% VDD, 2.54% VSS | 203.0 mW; 2.16% VDD, 2.51% VSS |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | as release 1.1 (frozen) | 50,464 um2, 1.79 |
| hand-off views | read back | GDS, LEF, Liberty SS/TT/FF within 0.31/0.31/0.26 ps of flat timing, SPEF, netlists, SDC (`make eco-views`) | within 0.31/0.31/0.26 ps |
| synthesized cells | planned 80,000 at 64 channels | 119,562 at 24 channels | 116,420 at 24 channels |

## Status

Release 1.2 is **not signed off**. Its layout (run 38) now equals the
patched sources (sign-off's equiv check and the project's own equivalence
check both pass), meets setup and hold at every corner in both modes, and
passes the frozen, LVS, grid, crossings, structure, size, design, bench and
coverage checks, but the whole sign-off run of it (record 31) fails two checks: electrical, with 8 scan-enable pins
of new flops over the slew limit (0.360 ns against 0.32), and clocks, with 34
clock pins of new flops over the 60 ps clock slew limit at TT (77.8 ps)
(SIGNOFF FAIL, 27 passed). Both slews arise because the new flops take
their clock leaves and scan-enable groups before the legalizer moves them,
by up to 44 um (record 32); trial layouts that mend both (runs 44, 47 and
49) miss setup after routing by 19.2 to 91.9 ps in the flow's timing; in
sign-off's, run 44 misses by 9.7 ps on frozen paths of the count unit and
run 47 by 65.0 ps, and both pass its electrical check. Run 38 stands. Its faults check, which had erred on one planted fault, catches all
three since the scan check of commit fa0637c (record 32). Power, IR drop, DRC, the
gate-level runs, mutants, routing, macros, constraints and goals pass as well.
The ECO's cone stage now proves, by SAT, every frozen net that a new cone
reuses and every restructured pin that keeps its frozen cone, and the patch
stage proves every register, macro and output pin of its layout equal to the
patched netlist (record 30); on run 28, the layout of record 29, that proof
finds exactly the 68 pins that sign-off's equiv check had found. Its layout
keeps every cell of release 1.1 that it does not remove in place, with the
ports, pins, outline and clock tree that the frozen check holds, adds 3,445
cells around the count unit and removes 221. Its hand-off views (`make
eco-views`) read back with the Liberty models within 0.31 ps of flat timing,
and the lane table (`doc/lane_table.rst`) is the ECO's, each lane figure
within 1 ps of release 1.1's. The landing check rebuilt the ECO from the patch
and gave run 38's final DEF and netlist byte for byte.

Release 1.1 (flow run 20, commit 6a8a8cf) is signed off (record 25). Its
release run, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
commit cea41a0, ended in SIGNOFF PASS with 30 checks passed, the recorded
figures within 2%, in 81 minutes. Its sources and scripts still rebuild it:
`make -C flow final` on a clean checkout of commit 6d8aad7 rebuilt flow run
20's final DEF and netlist byte for byte, the project's own checks passed on
it, and the whole sign-off run of it (`signoff run signoff/fgm.toml -j 8
--record`) ended in SIGNOFF PASS with 29 checks passed and the figures of
record 25 (record 31). No release run (`--release`) was made this round.

Since release 1.1 the transmit count rule changed (specification, Modulator;
design review RC-15 to RC-26): the count takes the reads since the previous
decision in place of the count in force, which overstated the client's rate
while the count rose and read a queue empty after a full start at 0.5 and 0.9
of capacity; empty reads leave the estimate like drops; and what the clamp at
P - 1 cuts is given back at the next decision (up to 4 blocks), so a client at
0.998 of capacity no longer settles with its fill 5 to 11 blocks above the
target. The new `rates` run fails on release 1.1 and passes on release 1.2
with seeds 1 to 6 (record 26).

Closed: release 1.1 in every part, with a whole run this round; the count rule
of release 1.2 in the specification, the design review and the RTL of the
patch; the release 1.2 bench, whose twelve runs pass on it and whose `rates`
run fails on release 1.1; the unit benches; the ECO stages from the frozen
database to GDS, with setup +0.5 ps and hold +6.2 ps after routing in the
flow's own timing, no router violation, and its equivalence with the patched
sources.

Open, in `signoff/pending`: the scan-enable slew of 8 new flops on the ECO
layout (four attempts recorded), the density of its free area in the own
floorplan check (75.1% against 75%), the clock slew at 34 clock pins of new flops (77.8 ps at TT against 60 ps, three attempts recorded), and the bench's run time, 134 s
for the twelve runs of release 1.2 against the advised 40 s. The release runs
(`--release`) were not made this round for either release. Known weaknesses,
listed in the verification plan and the design review: at 40 or more channels
a channel of many sub-slots at high rate still drops or reads its queue empty
(RC-1, RC-8, RC-21; only 24 channels are built); a channel of 32 sub-slots
started against a full queue at 0.5 of capacity read its queue empty twice in
the review's loop sketch (RC-15), a case that no bench run has; six control
mutants of release 1.1 survive with their reasons (records 22 and 23); the
formal proof that no receive read meets an empty queue is undecided; and the
ECO's closure is narrow and fragile: setup +0.5 ps in the flow's timing, and a
change as small as the scan-enable groups (run 39) moved it to -57.4 ps.
N_CHANNELS is 24, the lowest accepted value, because the design is above the
planned 80,000 cells at every channel count (`runs/trial-synthesis.rst`).

## Release 1.2 as an ECO

Release 1.1 is frozen: its sources, scripts and `make -C flow final` keep
rebuilding the layout of flow run 20 (a clean rebuild at commit fda6f66 gave
byte-identical DEFs and netlists at every stage). Release 1.2 changes the
transmit count rule (specification, Modulator) and goes into that layout as a
functional ECO, which `make eco` (`eco/Makefile`) builds in `build/eco/`.

The RTL and test changes stand as one patch, `eco/release-1.2.patch`, of
`rtl/`, `tb/`, `tests/`, `model/` and `design.json` against the frozen tree,
which the ECO applies with `patch -p1` to a copy. It changes the count unit,
the transmit buffer's ports (its empty reads go to the count unit) and the
top's wiring, and it carries the release 1.2 bench: the `rates` run (record
26), the exact reset edge of `client_in_ready`, count bounds over the whole
`wide` runs and a line outage in the `pacing` run.

| stage | writes | work |
|---|---|---|
| sources | `src/`, `design.json` | the frozen sources and constraints with the patch applied, and their description for sign-off |
| `1_synth` | `1_synth.v` | the flow's synthesis with its settings, so that register names match the frozen netlist |
| `2_cones` | `2_cones.tcl`, `2_cones.rpt` | the register, clock gate and macro input pins and the outputs whose fan-in differs from the frozen netlist's; a pin whose structure differs keeps its frozen cone only where a SAT proof (`eco/prove.py`) finds it equal, and a frozen net serves a new cone only where the proof finds the two equal |
| `3_patch` | `3_patch.odb` | the changed cones into `build/flow/6_final.odb`, dead cells swept, new flops made scan flops of at least drive 3, each on the clock leaf (of its twelve nearest frozen registers, four new ones a leaf at most) whose arrival is closest to its frozen launching registers', their scan enables behind buffers of their own, stitched into the chain of the nearest flop among the chains under 4% longer than the shortest, new cells drawn together and legalized with every frozen cell locked, a repair that sizes and buffers only new cells, frozen inputs that it moved put back and a second repair with frozen nets held, global route of the changed nets, and a SAT proof that every register, macro and output pin of the patched layout equals the patched netlist |
| `4_route` | `4_route.odb`, `4_route.spef` | detailed route of the nets without wires, extraction, the new loads of frozen nets on paths that miss setup put behind a buffer beside the frozen driver, setup and hold mended once more on the extracted wires with frozen cells locked, timing one corner a session |
| `5_final` | `5_final.def`, `.v`, `.gds`, `frozen.toml` | fill, stream-out, and the cells and counts that sign-off's frozen check is given |

Each stage runs again only when the content of one of its inputs changed; from
the synthesized netlist the cone stage takes about 7 minutes, and the patch
stage (with its proof, about 7 minutes), the route and the final stage took 18
minutes together for run 38. `make eco-checks`
runs the project's own checks on the ECO layout (four-state reset, scan shift
through every chain, equivalence of the final netlist with the patched
sources, the clock report with each lane figure held within 1 ps of the
frozen layout's, floorplan and scan), `signoff/fgm-eco.toml` signs it off with
the same locked limits and a [frozen] check against `build/flow/6_final.def`,
and `make eco-views` and `make eco-picture` write its hand-off views and
picture. Records 27, 28 and 30 give the ECO's development and closure, records
29 and 31 its whole sign-off runs.

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on release 1.1's sources, the unit benches, the layout flow at full size
through detailed routing and its ECO stage with the gate on unlisted
failures, the early sign-off on the placed design, the floorplan and scan
check, the equivalence check of the routed netlist, and the release 1.2 ECO
through detailed routing and its final stage with its own gate, followed by
the sign-off's lock, design, bench and coverage checks on the patched sources
(`make ci-eco`). `make signoff` rebuilds the block and the ECO from a clean
checkout to GDS and runs the project's own checks and the whole sign-off of
both, one after the other, since one whole run needs about a third of the
machine's memory; `make signoff-eco` does the ECO's part on a frozen layout
that is already built. `make views` and `make eco-views` write the hand-off
views (GDS, abstract LEF, a Liberty model and SPEF for each corner, both
netlists and the SDC of each mode) from the frozen or the ECO's final layout
and read each back.

The project needs the sign-off command `signoff` (version 1.6d), which judges
what the flow builds, and the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), with
OpenROAD, Yosys, Verilator and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the Python package python-sat
(1.9.dev27, whose CaDiCaL the ECO's cone proofs use; the landing check installs
it where it is missing).

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file |
| `tb/` | the top-level testbench of release 1.1 and the macros' simulation models |
| `model/` | the transaction-level reference model and the count loop sketch of the design review |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout scripts, by stage |
| `eco/` | the release 1.2 patch and the ECO that takes it into the frozen layout |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification plan, integration notes, lane table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
