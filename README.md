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

Sign-off figures come from the first whole sign-off run (`runs/09-whole-signoff.rst`), which judged flow run 10, the
layout of the RTL just before the freeze, and from a sign-off run of the timing
group on flow run 14; flow figures come from flow run 14, timed one corner a
session as sign-off does (`runs/README.rst`). Figures that
cross a macro rest on its typical-only view and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 677.9 ps (1.475 GHz) | +10.0 ps on sign-off's extraction (+10.6 ps in the flow) | sign-off timing, run 14 |
| functional mode, sign-off extraction | setup and hold >= 0 at SS, TT, FF | met at every corner (run 10 had missed output hold of transmit lane 3 by 43 ps at SS) | sign-off timing, run 14 |
| hold after routing | >= 0 at SS and FF | +15.4 ps SS, +2.8 ps FF (one ECO cell in run 12, none needed in run 14) | flow run 14 |
| shift mode (10 ns) | setup and hold >= 0 | met at SS, TT, FF | sign-off timing, runs 10 and 14 |
| slew, capacitance | Liberty's limits | met (run 10 had 412 ps on 11 pins of the scan enable tree) | sign-off electrical, run 14 |
| clock slew | 60 ps | 80.8 ps at TT on 81 register clock pins, behind leaf buffers with clusters of up to 24 flops | sign-off clocks, run 14 |
| core clock skew / insertion | <= 60 / <= 380 ps | 49.3 / 320.6 ps at SS | clock report, run 14 |
| receive clock spread / insertion | <= 60 / <= 380 ps | 2.6 / 140.4 ps worst lane, SS | lane table, run 14 |
| transmit lanes inside +-90 ps | -82.0 / +51.6 ps after uncertainty | late +41.0 ps, early -13.7 ps worst lane at SS; inside at FF | lane table, run 14 |
| SLVT share | <= 25% of cells | 10.5% | run 14 |
| router violations, DRC, LVS | 0 | 0 (run 14); DRC and LVS pass | flow; whole sign-off, run 10 |
| netlist against RTL | equal | proved by sign-off's equiv and rtl checks (run 10), and by the landing check's equivalence proof of its own routed netlist | whole sign-off; landing check |
| crossings, structure, size | pass | pass | whole sign-off, run 10 |
| bench group figure | >= 1058 per kcycle | 1059.3 | bench run workload |
| bench client figure | >= 418 per kcycle | 421.5 (ideal 421.5 at 24 channels) | bench run workload |
| bench run time | 40 s for all runs | 97 s | whole sign-off, bench check |
| coverage of lines and branches | >= 90% | met | whole sign-off, run 10 |
| gate-level runs | all pass | final netlist: all runs from all four starts; synthesized netlist: failed from two random starts (bench judged outputs in reset, since fixed) | whole sign-off, run 10 |
| mutants | 26 of 30, 14 of 20 | not judged: fault of the check's reading (see below) | whole sign-off, run 10 |
| power, static IR drop | IR <= 3% per rail | 203.1 mW on the workload at TT; drop 2.16% on VDD, 2.47% on VSS (fed over the block's M9 pins) | sign-off power and IR, run 14 |
| free-area density after repair | <= 75% | 75.6% | floorplan check, run 14 |
| synthesized cells | planned 80,000 at 64 channels | 117,140 at 24 channels | run 14 |

## Status

The block is **not signed off**. The RTL is **frozen at commit 5081d1c**; its
outline at the 63% starting utilization is a die of 167.9 x 300.8 um and a core
of 165.7 x 298.6 um (`runs/10-rtl-freeze.rst`).

Closed: the RTL of every unit; the top-level bench, whose eight runs pass and
whose workload meets both throughput goals; constraints of both modes; the flow
at full size through scan, clock trees, routing, an ECO stage and GDS; the
hand-off views (`make views`, built and read back by their check on the
final layout of flow run 14); and, in the first whole sign-off run, size,
structure, equivalence, the RTL match, crossings, placement, grid, macros,
routing, DRC, LVS, corners, parasitics, exceptions, SDC, coverage, the bench
and both goals; and, on flow run 14, sign-off's slack and electrical checks in
both modes at every corner, power and IR drop.

Open, each with its figure and cause in `signoff/pending`: the misses of the
whole sign-off run on flow run 10 that later runs address but that sign-off has
not judged again (gate-level runs and the project's faults), the clock slew
on flow run 14, the density of the free area after repair, and the
record. The mutants check is a tool
fault: on the design as the check reads and writes it back, the simulator cuts
the negative base of a part-select that the reader makes of the calendar line
merge, so seven of eight runs fail with no mutant on; the RTL agrees with the
reader, and the smallest case stands in `runs/mutants-design-as-read.rst`. The
bench takes 97 s against its budget of 40 s, most of it in the design's clock
gates. N_CHANNELS is 24, the lowest accepted value, because the design is above
the planned 80,000 cells at every channel count (`runs/trial-synthesis.rst`).

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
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
