# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the final layout of flow run 14 (`make picture`, from the
final DEF by `scripts/layout_picture.py`), which is the layout of the frozen RTL
of commit 5081d1c with the flow of commit b1b8361. Registers are coloured by the
unit in their instance name and other cells by the unit of the registers they
connect to. The ticks on the west and east edges are the signal pins.

Sign-off figures come from the whole sign-off run on flow run 16
(`runs/14-whole-signoff-run16.rst`), which is `make signoff` on a clean
checkout of commit 5981120; flow figures come from the same run, timed one
corner a session as sign-off does (`runs/README.rst`). Run 16's sources
synthesize to the netlist of the frozen RTL. The layout that main builds now
is flow run 18 (the landing check's flow on commit adc57c5), which adds the
chains stitched again after the clock tree and a 5 ps hold margin: 3,404 hold
cells against 8,071 on run 16, setup +7.8 ps and hold +19.3 ps SS and +4.6 ps FF in the
flow. No sign-off run was made on it. Figures that cross a macro rest on its
typical-only view and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | +8.2 ps (transmit lane 2 output at SS); +11.1 ps in the flow | sign-off slack, run 16 |
| hold | >= 0 at SS, TT, FF | +3.1 ps at FF; +14.7 ps SS, +3.0 ps FF in the flow (no ECO cell needed) | sign-off slack, run 16 |
| shift mode (10 ns) | setup and hold >= 0 | met at SS, TT, FF | sign-off slack, run 16 |
| slew, capacitance | Liberty's limits | met | sign-off electrical, run 16 |
| clock slew | 60 ps | 28.5 ps at TT, 0 of 34,919 register clock pins over (80.8 ps on run 14, before the macro clock pins got leaves of their own) | sign-off clocks, run 16 |
| core clock skew / insertion | <= 60 / <= 380 ps | 34.3 / 316.1 ps at SS (33.3 / 315.8 on run 18) | clock report, runs 16 and 18 |
| receive clock spread / insertion | <= 60 / <= 380 ps | 2.7 / 141.5 ps worst lane, SS (2.5 / 141.9 on run 18) | lane table, run 16 |
| transmit lanes inside +-90 ps | -82.0 / +51.6 ps after uncertainty | late +40.5 ps, early -19.5 ps worst lane at SS; inside at FF (+43.8 / -17.7 on run 18) | lane table, run 16 |
| SLVT share | <= 25% of cells | 11.7% | run 16 |
| router violations, DRC, LVS | 0 | 0; DRC and LVS pass | sign-off, run 16 |
| netlist against RTL | equal | sign-off's equiv and rtl checks pass | sign-off, run 16 |
| crossings, structure, size, exceptions, SDC | pass | pass | sign-off, run 16 |
| bench group figure | >= 1058 per kcycle | 1059.3 | sign-off bench, run 16 |
| bench client figure | >= 418 per kcycle | 421.5 (ideal 421.5 at 24 channels) | sign-off bench, run 16 |
| bench run time | 40 s for all runs | 87 to 97 s | sign-off bench; runs record on bench run time |
| coverage of lines and branches | >= 90% | met | sign-off, run 16 |
| gate-level runs | all pass | all runs pass from the all-ones start; from random starts transmit lane 2 is one word late at the far end in seven of eight runs | sign-off gatesim, run 16 |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 on run 16; 26 of 30, 13 of 20 with the run on FG slots above 7 | sign-off mutants, run 16 and check run m2 (`runs/16-mutants.rst`) |
| project faults | each caught | all eight caught | sign-off faults, run 16 |
| power, static IR drop | IR <= 3% per rail | 203.7 mW on the workload at TT; drop 2.16% on VDD, 2.47% on VSS (fed over the block's M9 pins) | sign-off power and IR, run 16 |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | 50,497 um2, 1.79 | sign-off goals, run 16 |
| free-area density after repair | <= 75% | 73.7% with the chains stitched after the tree (75.4% on run 16) | floorplan check, run 18 |
| synthesized cells | planned 80,000 at 64 channels | 117,140 at 24 channels | run 16 |

## Status

The block is **not signed off**: the whole run on flow run 16 ends in SIGNOFF
FAIL with 24 checks passed, clocks and faults met (their pending rows were
still in that run), and gate-level runs, mutants and the record open. The RTL
is **frozen at commit 5081d1c**; the calendar line merge was rewritten since in
constant selects (commit 5981120), which synthesizes to the same netlist. Its
outline at the 63% starting utilization is a die of 167.9 x 300.8 um and a
core of 165.7 x 298.6 um (`runs/10-rtl-freeze.rst`).

Closed: the RTL of every unit; the top-level bench, whose eight runs pass and
whose workload meets both throughput goals; the unit benches, all fifteen run
by the landing check; constraints of both modes; the flow at full size through
scan, clock trees, routing, an ECO stage and GDS; the hand-off views (`make
views`); the lane table (`doc/lane_table.rst`, from flow run 14); and, in the
whole run on flow run 16, every sign-off check but the three below.

Open, each with its figure and cause in `signoff/pending`: gate-level runs from
random starts (transmit lane 2 one word behind lane 0 at the far end; the
register-level bench shows it too from a random initial state, cause not yet
found), mutants (control logic one short of its bar, survivors without a
test), the record (no whole run has passed), a whole sign-off run on flow run
18, and the bench's run time (87 to 97 s against 40 s, half of it the
simulator's work for the 330 gated clocks). The smallest case of the
simulator's misreading of a negative-base select stays in
`runs/mutants-design-as-read.rst`. N_CHANNELS is 24, the lowest accepted value,
because the design is above the planned 80,000 cells at every channel count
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
