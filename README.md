# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Routed fgm, transmit macro band at the top, receive band at the bottom, west edge on the left](doc/images/layout.png)

The picture shows layers up to M5 of the routed GDS (made by
`scripts/layout_picture.py`). Figures below come from the flow's run 6 (record
`runs/06-first-final-layout.rst`) and from a partial sign-off run (timing and
layout groups) on that layout, both on the RTL of commit a7633be with the
working copies of four units edited after it. Figures that cross a macro rest on
its typical-only view and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 677.9 ps (1.475 GHz) | setup +10.2 ps at SS on extracted routes; sign-off func mode passes setup and hold at SS, TT and FF | run 6; sign-off |
| hold, FF | >= 0 | +8.3 ps | run 6 |
| shift mode (10 ns) | >= 0 | setup -1.70 ns (reset input), hold -10.5 ps (receive capture) | sign-off, open |
| core clock skew / insertion | <= 60 / <= 380 ps | 57.4 / 316.2 ps at SS | run 6 clock report |
| receive clock spread / insertion | <= 60 / <= 380 ps | 3.0 / 140.7 ps worst lane, SS | run 6 lane table |
| transmit lanes inside +-90 ps | +51.6 / -82.0 ps after uncertainty | worst late +39.1 ps, worst early -53.8 ps at SS; inside at FF | run 6 lane table |
| SLVT share | <= 25% of cells | 7.8% | run 6 |
| router violations | 0 | 0 | run 6 |
| bench group figure | >= 1058 per kcycle | 1059.2 | bench run workload |
| bench client figure | >= 418 per kcycle | 421.4 | bench run workload |
| synthesized cells | planned 80,000 at 64 channels | 116,916 at 24 channels | run 6 |
| static IR drop | <= 3% per rail | not yet measured | |

## Status

The block is **not signed off**. The RTL, the bench, the constraints of both
modes and the flow to a routed, DRC-clean GDS exist at full size, with
N_CHANNELS = 24 (the lowest accepted value, because the design is above the
planned 80,000 cells at every channel count; see `runs/trial-synthesis.rst`).
The open items, each with its figure and cause, are listed in `signoff/pending`
(sign-off checks, bench runs that fail, and the flow gate).
The RTL is not frozen.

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
