# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the final layout of flow run 19 (`make picture`, from the
final DEF by `scripts/layout_picture.py`). Registers are coloured by the unit
in their instance name and other cells by the unit of the registers they
connect to; the grey blocks are the 22 SRAM macros, in a transmit band at the
top and a receive band at the bottom. The ticks on the west and east edges are
the signal pins.

All figures come from flow run 19, which is `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit 714cbf2: the flow, every own check and the whole
sign-off run (`runs/19-whole-signoff-run19.rst`), whose figures are recorded
in `runs/signoff.csv`. Later commits change only documents and the pending
list. Figures that cross a macro rest on its typical-only view and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | +6.8 ps (transmit lane 2 output at SS); +15.5 ps register to register; +7.8 ps in the flow | sign-off slack |
| hold | >= 0 at SS, TT, FF | +5.6 ps (shift mode, FF), +6.1 ps in function mode at FF | sign-off slack |
| shift mode (10 ns) | setup and hold >= 0 | met at SS, TT, FF | sign-off slack |
| slew, capacitance | Liberty's limits | met, 0 pins over in either mode | sign-off electrical |
| clock slew | 60 ps | 29.6 ps at TT, 0 of 34,919 register clock pins over | sign-off clocks |
| core clock skew / insertion | <= 60 / <= 380 ps | 33.3 / 315.8 ps at SS | own clock report |
| receive clock spread / insertion | <= 60 / <= 380 ps | 2.5 / 141.9 ps worst lane, SS | lane table |
| transmit lanes inside +-90 ps | -82.0 / +51.6 ps after uncertainty | late +43.8 ps, early -17.7 ps worst lane at SS; inside at FF | lane table |
| SLVT share | <= 25% of standard cells, fillers and taps left out | 6.1% | own floorplan check (record 24) |
| free-area density after repair | <= 75% | 73.7% | own floorplan check |
| router violations, DRC, LVS | 0 | 0; DRC and LVS pass | sign-off routing, drc, lvs |
| netlist against RTL | equal | sign-off's equiv and rtl checks pass; own equivalence of the final netlist passes | sign-off, own check |
| crossings, structure, size, exceptions, SDC | pass | pass | sign-off |
| bench group figure | >= 1058 per kcycle | 1059.3 | sign-off bench |
| bench client figure | >= 418 per kcycle | 421.4 (ideal 421.5 at 24 channels) | sign-off bench |
| bench run time | 40 s for all runs | 87 to 111 s | runs record on bench run time; 111 s in the landing check of d6ee5db |
| coverage of lines / branches | >= 90% | 98.6% / 97.0% | sign-off coverage |
| gate-level runs | all pass | all nine runs pass on both netlists from three random starts and all ones | sign-off gatesim |
| mutants | 26 of 30, 14 of 20 | 26 of 30; **13 of 20** in control logic | sign-off mutants |
| project faults | each caught | all seven caught | sign-off faults |
| power, static IR drop | IR <= 3% per rail | 202.9 mW on the workload at TT; drop 2.16% on VDD, 2.47% on VSS (fed over the block's M9 pins) | sign-off power and IR |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | 50,497 um2, 1.79 | sign-off goals |
| hand-off views | read back | GDS, LEF, Liberty SS/TT/FF within 0.48 ps of flat timing, SPEF, netlists, SDC of both modes | `make views` on run 19 |
| synthesized cells | planned 80,000 at 64 channels | 117,118 at 24 channels | sign-off size |

## Status

The block is **not signed off**. The whole run on flow run 19 passes 27
checks and meets gate-level runs and the record (which failed there only on
their pending rows, now removed); it ends in SIGNOFF FAIL because the mutants
check stays open: control logic 13 of 20 against a bar of 14. Release 1.0 is
the layout of flow run 19 (commit 714cbf2) with its views, lane table and
integration notes, handed off **not signed off**: the mutants bar for control
logic is unmet, so `signoff run --release` (which fails on any open item) was
not run. The RTL is **frozen at
commit 5081d1c**; the calendar line merge was rewritten since in constant
selects, which synthesizes to the same netlist.

Closed: the RTL of every unit; the
top-level bench's workload, which meets both throughput goals; the unit benches, all fifteen run
by the landing check; constraints of both modes; the flow at full size through
scan, clock trees, routing, an ECO stage and GDS; gate-level runs from random
starts (the bench counted a lane clock edge before reset, record 17); the
hand-off views; the lane table (`doc/lane_table.rst`, from run 19); the
integration notes; and every sign-off check but mutants and the two wide runs of
the bench.

Open, each with its figure and cause in `signoff/pending`: mutants, where the
seven control survivors were traced at every output port in all nine runs
(`runs/18-control-survivors.rst`): four change no output in any run, one changes only
client data under a low valid bit, and two move block departure by less than
one block interval, which no test can see without a cycle-exact reference of
the loop filter that the specification does not define; and the bench's run
time (87 to 111 s against 40 s, half of it the simulator's work for the 330
gated clocks); and the wide channel, which drops 0.25 to 1.3 blocks in ten
multiframes after its start-up, so that its two runs fail
(`runs/20-wide-settled-drops.rst`): the RTL follows the count rule, and the
rule lets the queue stand too full for a client just below P - 1, so the fix is
a change of the rule. N_CHANNELS is 24, the lowest accepted value, because the design
is above the planned 80,000 cells at every channel count
(`runs/trial-synthesis.rst`).

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit
benches, the
layout flow at full size through detailed routing and the ECO stage with its
gate on unlisted failures, the early sign-off on the placed design, the floorplan and scan check
and the equivalence check of the routed netlist. `make signoff` rebuilds the
block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks. `make views` writes the hand-off views (GDS, abstract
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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
