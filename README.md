# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Routed fgm, transmit macro band at the top, receive band at the bottom, west edge on the left](doc/images/layout.png)

The picture shows layers up to M5 of the routed GDS (made by
`scripts/layout_picture.py` from run 7's GDS). Figures come from the flow's run
7 (record `runs/06-first-final-layout.rst`), from the partial sign-off run of
timing and layout on that layout (`runs/07-signoff-timing-layout.rst`), both on
the RTL of commit 9758450 with working copies of four units, and from the
landing check's flow run on commit bc78e79 (route gate figures). Figures that
cross a macro rest on its typical-only view and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 677.9 ps (1.475 GHz) | +10.2 ps on extracted routes (run 7); +17.5 ps in the landing check's route | run 7; landing check |
| functional mode, sign-off extraction | setup and hold >= 0 at SS, TT, FF | pass at every corner | sign-off, timing and layout groups |
| hold, FF | >= 0 | +8.3 ps (run 7), +8.7 ps (landing check) | flow |
| shift mode (10 ns) | >= 0 | setup -1.70 ns (reset input), hold -13.8 ps at FF (receive capture) | sign-off, open |
| slew | Liberty's 320 ps | 627 ps on scan enable pins in the west strip | sign-off, open |
| core clock skew / insertion | <= 60 / <= 380 ps | 57.4 / 316.2 ps at SS | run 7 clock report |
| receive clock spread / insertion | <= 60 / <= 380 ps | 3.0 / 140.7 ps worst lane, SS | run 7 lane table |
| transmit lanes inside +-90 ps | +51.6 / -82.0 ps after uncertainty | worst late +39.1 ps, worst early -53.8 ps at SS; inside at FF | run 7 lane table |
| SLVT share | <= 25% of cells | 7.8% | run 7 |
| router violations | 0 | 0 | run 7, landing check, sign-off routing check |
| bench group figure | >= 1058 per kcycle | 1059.2 | bench run workload |
| bench client figure | >= 418 per kcycle | 421.4 (ideal 421.5 at 24 channels) | bench run workload |
| synthesized cells | planned 80,000 at 64 channels | 116,916 at 24 channels | run 7 |
| static IR drop | <= 3% per rail | not measured | |

## Status

The block is **not signed off**, and the RTL is not frozen. Closed so far:
the RTL of every unit, the top-level bench (five of eight runs pass, and the
workload meets both throughput goals), the constraints of both modes, and the
flow at full size to a routed, DRC-clean GDS with setup and hold met in the
functional mode at every corner of the sign-off extraction, every clock and
lane target met by the flow's clock report, the routed netlist proved equal to
the RTL, and the four-state reset check and the scan shift check passing.

Open, each with its figure and cause in `signoff/pending`: three bench runs
(lanes, resets, ring), shift-mode timing and scan-enable slew, the density of
the free area after hold repair, and the sign-off checks not yet run (decks,
power and IR, gate simulation, coverage, mutants, logic group). N_CHANNELS is
24, the lowest accepted value, because the design is above the planned 80,000
cells at every channel count (`runs/trial-synthesis.rst`).

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
layout flow at full size through detailed routing with its gate on unlisted
failures, the early sign-off on the placed design, the floorplan and scan check
and the equivalence check of the routed netlist. `make signoff` rebuilds the
block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks.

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
