# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the final layout of flow run 20 (`make picture`, from the
final DEF by `scripts/layout_picture.py`). Registers are coloured by the unit
in their instance name and other cells by the unit of the registers they
connect to; the grey blocks are the 22 SRAM macros, in a transmit band at the
top and a receive band at the bottom. The ticks on the west and east edges are
the signal pins.

All figures come from flow run 20, which is `make signoff` on a clean checkout
of commit 6a8a8cf: the flow, every own check and the whole sign-off run
(`runs/25-whole-signoff-run20.rst`), whose figures are recorded in
`runs/signoff.csv`. Later commits change only documents, the pending list and
the recorded figures. Figures that cross a macro rest on its typical-only view
and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | +14.1 ps (transmit lane 2 output at SS); +20.4 ps register to register; +15.9 ps in the flow | sign-off slack |
| hold | >= 0 at SS, TT, FF | +5.7 ps (shift mode, FF), +6.2 ps in function mode at FF | sign-off slack |
| shift mode (10 ns) | setup and hold >= 0 | met at SS, TT, FF | sign-off slack |
| slew, capacitance | Liberty's limits | met, 0 pins over in either mode | sign-off electrical |
| clock slew | 60 ps | 27.3 ps at TT, 0 of 34,919 register clock pins over | sign-off clocks |
| core clock skew / insertion | <= 60 / <= 380 ps | 39.0 / 300.2 ps at SS | own clock report |
| receive clock spread / insertion | <= 60 / <= 380 ps | 1.4 / 135.2 ps worst lane, SS | lane table |
| transmit lanes inside +-90 ps | -82.0 / +51.6 ps after uncertainty | late +35.7 ps, early -15.4 ps worst lane at SS; inside at FF | lane table |
| SLVT share | <= 25% of standard cells, fillers and taps left out | 8.3% | own floorplan check (record 24) |
| free-area density after repair | <= 75% | 73.8% | own floorplan check |
| router violations, DRC, LVS | 0 | 0; DRC and LVS pass | sign-off routing, drc, lvs |
| netlist against RTL | equal | sign-off's equiv and rtl checks pass; own equivalence of the final netlist passes | sign-off, own check |
| crossings, structure, size, exceptions, SDC | pass | pass | sign-off |
| bench group figure | >= 1058 per kcycle | 1059.3 | sign-off bench |
| bench client figure | >= 418 per kcycle | 421.4 (ideal 421.5 at 24 channels) | sign-off bench |
| bench run time | 40 s for all runs | 108 s for eleven runs | sign-off bench; 96 s in a landing check of 00e315d |
| coverage of lines / branches | >= 90% | 98.6% / 97.0% | sign-off coverage |
| gate-level runs | all pass | all eleven runs pass on both netlists from three random starts and all ones | sign-off gatesim |
| mutants | 26 of 30, 14 of 20 | 26 of 30; 14 of 20 in control logic | sign-off mutants |
| project faults | each caught | all seven caught | sign-off faults |
| power, static IR drop | IR <= 3% per rail | 203.0 mW on the workload at TT; drop 2.16% on VDD, 2.51% on VSS (fed over the block's M9 pins) | sign-off power and IR |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | 50,464 um2, 1.79 | sign-off goals |
| hand-off views | read back | GDS, LEF, Liberty SS/TT/FF within 0.31 ps of flat timing, SPEF, netlists, SDC of both modes | `make views` on run 20 |
| synthesized cells | planned 80,000 at 64 channels | 116,420 at 24 channels | sign-off size |

## Status

The block is **signed off**: the whole run on flow run 20 ends in SIGNOFF
PASS with all 29 applicable checks passed (`runs/25-whole-signoff-run20.rst`).
Release 1.1 is the layout of flow run 20 (commit 6a8a8cf) with its views, lane
table and integration notes. The release run (`signoff run --release`), which
must compare its figures with a recorded run and so needs a whole run of its
own, was started on the same checkout after the recorded run and had not
ended when this commit was made, so its verdict is **not known** (record 25). Release 1.0 (flow run 19) went out not signed off, with
control mutants at 13 of 20.

Release 1.2 is **not signed off**. Its final RTL change is not given yet, and
the ECO that takes it into the frozen layout has run only on the development
stand-in patch (record 26), with its own checks and the sign-off's frozen,
equivalence, routing and slack checks, not with a whole sign-off run.

Since release 1.0 the RTL changed in two places, each at a failing run. The
count unit's transmit fill target is 3Q/8 instead of Q/2 (the `wide` runs
dropped blocks after their loop had settled, record 20; design review RC-6 to
RC-14), and the RTL assertions wait for the first reset (from a random start
they stopped runs at time 0). Every other unit is proved equal to the RTL
frozen at commit 5081d1c (`make equivalence-units UNITS=map_count`).

Closed: the RTL of every unit; the top-level bench, whose eleven runs pass and
whose workload meets both throughput goals; the unit benches, all fifteen run
by the landing check; constraints of both modes; the flow at full size through
scan, clock trees, routing, an ECO stage and GDS; the hand-off views; the lane
table (`doc/lane_table.rst`, from run 20); the integration notes; and every
sign-off check.

Open, in `signoff/pending`: the bench's run time, 108 s against the advised
40 s (half of it the simulator's work for the 330 gated clocks). Known
weaknesses, listed in the verification plan: the count rule's margin against
a full queue at 0.998 of capacity is 0 to 2 blocks (one of six seeds dropped
a block inside the start-up window after its fill had settled), six control
mutants survive with their reasons (records 22 and 23), and the formal proof
that no receive read meets an empty queue is undecided. N_CHANNELS is 24, the
lowest accepted value, because the design is above the planned 80,000 cells
at every channel count (`runs/trial-synthesis.rst`).

## Release 1.2 as an ECO

Release 1.1 is frozen: its sources, scripts and `make -C flow final` keep
rebuilding the layout of flow run 20. Release 1.2 changes the transmit count
rule in the count unit (`u_map.u_count`) only, and goes into that layout as a
functional ECO, which `make eco` (`eco/Makefile`) builds in `build/eco/`.

The RTL and test changes stand as a patch of `rtl/`, `tb/`, `tests/` and
`model/` against the frozen tree, applied with `patch -p1`. The ECO takes
`eco/release-1.2.patch` where it exists, and otherwise the development
stand-in `eco/release-1.2-standin.patch`, which keeps the remainder of the fill
term as a signed 8-bit carry in bits 28 to 35 of the channel's state word and
adds it at the channel's next decision. The final change goes in as
`eco/release-1.2.patch`, a plain `git diff` of the four folders, with the
stand-in removed, and `make eco` then runs again every stage whose inputs
changed.

| stage | writes | work |
|---|---|---|
| sources | `src/`, `design.json` | the frozen sources and constraints with the patch applied, and their description for sign-off |
| `1_synth` | `1_synth.v` | the flow's synthesis with its settings, so that register names match the frozen netlist |
| `2_cones` | `2_cones.tcl`, `2_cones.rpt` | the register, clock gate and macro input pins and the outputs whose fan-in differs from the frozen netlist's |
| `3_patch` | `3_patch.odb` | the changed cones into `build/flow/6_final.odb`, dead cells swept, new flops made scan flops on the clock leaf and scan enable of their nearest frozen flop and stitched into its chain, new cells legalized with every frozen cell locked, repair that sizes and buffers only new cells, global route of the changed nets |
| `4_route` | `4_route.odb`, `4_route.spef` | detailed route of the nets without wires, extraction, timing one corner a session |
| `5_final` | `5_final.def`, `.v`, `.gds`, `frozen.toml` | fill, stream-out, and the cells and counts that sign-off's frozen check is given |

Each stage runs again only when the content of one of its inputs changed. A
pin is taken as changed when its fan-in differs from the frozen one both in
structure (cell functions and leaves, sizes and buffers left out) and in value
under 4,096 random patterns at the leaves. A pin whose structure alone differs
keeps its frozen cone, and the equivalence checks of the ECO netlist prove
that this was right. `make eco-checks` runs the project's own checks on the
ECO layout (four-state reset, scan shift through every chain, equivalence of
the final netlist with the patched sources, the clock report with each lane
figure held within 1 ps of the frozen layout's, floorplan and scan), and
`signoff/fgm-eco.toml` signs it off, with the frozen check against
`build/flow/6_final.def`. Record 26 gives the figures of the stand-in.

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit
benches, the
layout flow at full size through detailed routing and the ECO stage with its
gate on unlisted failures, the early sign-off on the placed design, the floorplan and scan check,
the equivalence check of the routed netlist, and the release 1.2 ECO through
detailed routing with its own gate (`make ci-eco`). `make signoff` rebuilds the
block and the ECO from a clean checkout to GDS and runs the whole sign-off of
both and the project's own checks of both. `make views` writes the hand-off views (GDS, abstract
LEF, a Liberty model and SPEF for each corner, both netlists and the SDC of
each mode) from the final layout and reads each back.

The project needs the sign-off command `signoff` (version 1.6d), which judges
what the flow builds, and the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), with
OpenROAD, Yosys, Verilator and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the macros' simulation models |
| `model/` | the transaction-level reference model |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout scripts, by stage |
| `eco/` | the release 1.2 patch and the ECO that takes it into the frozen layout |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
