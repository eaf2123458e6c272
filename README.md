# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the layout of release 1.2 (flow run 28, the ECO on the
final layout of flow run 20) (`make eco-picture`, from the final DEF by
`scripts/layout_picture.py`). Registers are coloured by the unit in their
instance name and other cells by the unit of the registers they connect to;
the grey blocks are the 22 SRAM macros, in a transmit band at the top and a
receive band at the bottom. The ticks on the west and east edges are the
signal pins.

The figures of release 1.2 come from its ECO layout (flow run 28 on the final
layout of flow run 20) and the whole sign-off run of it on a clean checkout of
commit dc03d5e (record 29), as far as that run had come; those of release 1.1
from its whole run (flow run 20 at commit 6a8a8cf, record 25). Later commits
change only documents, records, the pending list and the lane table. Figures that cross
a macro rest on its typical-only view and are estimates.

| target | limit | release 1.2 (ECO) | release 1.1 |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | sign-off slack passes (39 of 39 items); +6.0 ps at SS in the ECO's route stage (run 28) | +14.1 ps sign-off, +15.9 ps in the flow |
| hold | >= 0 at SS, TT, FF | sign-off slack passes; +6.2 ps at FF in the ECO's route stage | +5.7 ps sign-off (shift mode, FF) |
| core clock skew / insertion | <= 60 / <= 380 ps | 47.6 / 310.0 ps at SS | 39.0 / 300.2 ps at SS |
| receive and transmit lanes | as release 1.1, within 1 ps | every lane figure within 1 ps of release 1.1's | see `doc/lane_table.rst` of record 25 |
| frozen layout | cells of release 1.1 in place, ports, pins, outline, clock tree | sign-off frozen check passes; 2,839 cells added, 201 removed | - |
| router violations, LVS | 0 | 0; LVS passes | 0; DRC and LVS pass |
| netlist against RTL | equal | **FAIL**: sign-off equiv finds 67 registers and 1 macro input differing from the patched sources' netlist; own equivalence undecided | equal |
| slew, capacitance | Liberty's limits | **FAIL**: 131 scan-enable pins of new flops over 0.32 ns at SS | met |
| scan chains | core chains within 5% | **FAIL**: 3,311 to 3,491 flops | within 5% |
| crossings, structure, size, grid | pass | pass | pass |
| bench group / client figure | >= 1058 / >= 418 per kcycle | 1059.3 / 421.4 | 1059.3 / 421.4 |
| bench run time | 40 s for all runs | 130 s for twelve runs | 108 s for eleven runs |
| coverage of lines / branches | >= 90% | pass | 98.6% / 97.0% |
| gate-level runs, mutants, faults | all pass; 26 of 30, 14 of 20; each caught | not recorded | all pass; 26 of 30, 14 of 20; all seven caught |
| power, static IR drop | IR <= 3% per rail | **error**: the checks could not take the ECO's workload | 203.0 mW; 2.16% VDD, 2.51% VSS |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | as release 1.1 (frozen) | 50,464 um2, 1.79 |
| hand-off views | read back | GDS, LEF, Liberty SS/TT/FF within 0.31/0.32/0.27 ps of flat timing, SPEF, netlists, SDC (`make eco-views`) | within 0.31/0.31/0.26 ps |
| synthesized cells | planned 80,000 at 64 channels | 119,562 at 24 channels | 116,420 at 24 channels |

## Status

Release 1.2 is **not signed off**. Its count rule is in place and its bench
passes, but the whole sign-off run of its ECO layout (record 29) finds 67
registers and one macro input of the layout differing from the netlist that
the patched sources synthesize to, on the empty-read counters and the high
bits of the decision's sums, because the patch stage reused frozen nets that
agree with the new ones only under random patterns (record 29); the scan enables of new flops are over the slew limit
(131 pins), since they went onto the nearest frozen flop's scan-enable net; its
power and IR checks could not take the ECO's workload; and two of the project's own checks miss (the equivalence check
undecided, and the core scan chains 5.4% apart where 5% is allowed). Setup
and hold pass at every corner in both modes, as do the frozen, LVS, grid,
crossings, structure, size, design, bench and coverage checks; the run's
other checks had not ended when this round stopped.
Its layout keeps every cell of release 1.1 that it does not remove in place,
with the ports, pins, outline and clock tree that the frozen check holds, and adds 2,839
cells around the count unit and removes 201 (record 28). Its hand-off views
(`make eco-views`) read back with the Liberty models within 0.32 ps of flat
timing, and the lane table (`doc/lane_table.rst`) is the ECO's, each lane
figure within 1 ps of release 1.1's.

Release 1.1 (flow run 20, commit 6a8a8cf) is signed off (record 25). Its
release run, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
commit cea41a0, ended in SIGNOFF PASS with 30 checks passed, the recorded
figures within 2%, in 81 minutes. Its sources and scripts still rebuild it:
`make -C flow final` on a clean checkout of commit fda6f66, whose flow scripts
are this tree's, gave byte-identical DEFs and netlists at every stage, and the
project's own checks passed on it. A whole sign-off run of that rebuild this
round was ended by the machine's memory after its first nine checks had passed
(the ECO's trial runs were on the machine beside it) and was not repeated, so
release 1.1's last whole run remains record 25's.

Since release 1.1 the transmit count rule changed (specification, Modulator;
design review RC-15 to RC-26): the count takes the reads since the previous
decision in place of the count in force, which overstated the client's rate
while the count rose and read a queue empty after a full start at 0.5 and 0.9
of capacity; empty reads leave the estimate like drops; and what the clamp at
P - 1 cuts is given back at the next decision (up to 4 blocks), so a client at
0.998 of capacity no longer settles with its fill 5 to 11 blocks above the
target. The new `rates` run fails on release 1.1 and passes on release 1.2
with seeds 1 to 6 (record 26).

Closed: release 1.1 in every part; the count rule of release 1.2 in the
specification, the design review and the RTL of the patch; the release 1.2
bench, whose twelve runs pass on it and whose `rates` run fails on release
1.1; the unit benches; the ECO stages from the frozen database to GDS, with
setup +6.0 ps and hold +6.2 ps after routing, no router violation, LVS, the
frozen check and every lane figure within 1 ps of release 1.1's.

Open, in `signoff/pending`: the ECO layout's equivalence with its sources,
its scan-enable slew, its power and IR checks, its own equivalence check and scan chain balance
(release 1.2), and the bench's run time, 130 s for the twelve runs of release
1.2 against the advised 40 s. The release run was not made for release 1.2. Known weaknesses, listed in the
verification plan and the design review: at 40 or more channels a channel of
many sub-slots at high rate still drops or reads its queue empty (RC-1, RC-8,
RC-21; only 24 channels are built); a channel of 32 sub-slots started against
a full queue at 0.5 of capacity read its queue empty twice in the review's loop
sketch (RC-15), a case that no bench run has; six control mutants of release
1.1 survive with their reasons (records 22 and 23); and the formal proof that
no receive read meets an empty queue is undecided. N_CHANNELS is 24, the
lowest accepted value, because the design is above the planned 80,000 cells at
every channel count (`runs/trial-synthesis.rst`).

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
| `2_cones` | `2_cones.tcl`, `2_cones.rpt` | the register, clock gate and macro input pins and the outputs whose fan-in differs from the frozen netlist's |
| `3_patch` | `3_patch.odb` | the changed cones into `build/flow/6_final.odb` (a frozen net serves a new cone only where its values agree), dead cells swept, new flops made scan flops of at least drive 3 on a clock leaf of a nearby frozen flop (four at most a leaf) and stitched into its chain, new cells drawn together and legalized with every frozen cell locked, repair that sizes and buffers only new cells, global route of the changed nets, and a check that the patched layout agrees with the patched netlist under random patterns |
| `4_route` | `4_route.odb`, `4_route.spef` | detailed route of the nets without wires, extraction, setup and hold mended once more on the extracted wires with frozen cells locked, timing one corner a session |
| `5_final` | `5_final.def`, `.v`, `.gds`, `frozen.toml` | fill, stream-out, and the cells and counts that sign-off's frozen check is given |

Each stage runs again only when the content of one of its inputs changed; the
ECO takes about 8 minutes from the frozen database to GDS. `make eco-checks`
runs the project's own checks on the ECO layout (four-state reset, scan shift
through every chain, equivalence of the final netlist with the patched
sources, the clock report with each lane figure held within 1 ps of the
frozen layout's, floorplan and scan), `signoff/fgm-eco.toml` signs it off with
the same locked limits and a [frozen] check against `build/flow/6_final.def`,
and `make eco-views` and `make eco-picture` write its hand-off views and
picture. Records 27 and 28 give the ECO's development and closure.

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
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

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
