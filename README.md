# fgm: fine-grain sub-slot mapper

`fgm` is the fine-grain sub-slot mapper of a 5G fronthaul transport chip, with
its source-synchronous line interface. It maps client channels into 10 Mb/s
sub-slots of a 100 Gb/s group of twenty 5 Gb/s slots, up to eight of them
divided into 480 sub-slots, and demaps the receive direction. It is one flat
level in ASAP7 at 1.475 GHz, with 22 SRAM macros, in the modes `func` and
`shift`. The chip holds four copies, one for each line group.

![Floorplan of fgm: transmit macro band at the top, receive band at the bottom, cells coloured by unit, line and client pins on the west edge](doc/images/floorplan.png)

The picture shows the final layout of release 1.2, flow run 59 (`make
picture`, from the final DEF by `scripts/layout_picture.py`). Registers are
coloured by the unit in their instance name and other cells by the unit of
the registers they connect to; the grey blocks are the 22 SRAM macros, in a
transmit band at the top and a receive band at the bottom. The ticks on the
west and east edges are the signal pins.

The figures of release 1.2 come from the whole sign-off run on a clean
checkout of commit adda41f (record 34), whose flow rebuilt run 59; those of
release 1.1 from its whole run at commit 6a8a8cf (record 25), repeated at
commit 6d8aad7 (record 31). Figures that cross a macro rest on its
typical-only view and are estimates.

| target | limit | release 1.2 | release 1.1 |
|---|---|---|---|
| core clock, setup | 677.9 ps (1.475 GHz), >= 0 at SS, TT, FF | +17.8 ps sign-off (func, SS, at `tx_lane1_data[32]`); +17.8 ps at SS in the flow | +14.1 ps sign-off, +15.9 ps in the flow |
| hold | >= 0 at SS, TT, FF | +5.3 ps sign-off (func and shift, FF); +4.7 ps at FF in the flow | +5.7 ps sign-off (shift, FF) |
| core clock skew / insertion | <= 60 / <= 380 ps | 34.4 / 295.4 ps at SS (own clock report); sign-off: skew 32.2 ps, clock slew 27.1 ps | 39.0 / 300.2 ps at SS |
| line lanes | within the lane table's windows | pass at SS and FF (`doc/lane_table.rst`) | pass |
| router violations, DRC, LVS | 0 | 0; DRC and LVS pass | 0; DRC and LVS pass |
| netlist against RTL | equal | sign-off equiv passes; own equivalence check passes | equal |
| slew, capacitance | Liberty's limits | met (electrical 13 of 13) | met |
| scan chains | core chains within 5% | 3,384 to 3,385 flops; all 16 chains shift | within 5% |
| starting utilization | 0.63 +- 0.01 (own floorplan check) | **open**: 0.643 | 0.63 |
| free-area density | <= 75% (own floorplan check) | **open**: 76.3% | 73.8% |
| crossings, structure, size, grid | pass | pass | pass |
| bench group / client figure | >= 1058 / >= 418 per kcycle | 1059.3 / 421.4; one-block transfers 497.5 (unit run `tx_stream` `rate`) | 1059.3 / 421.4 |
| bench run time | 40 s for all runs | **open**: 52 s for twelve runs, beside a landing check's dry run (40.4 s in record 33) | 91 s for eleven runs |
| unit benches | all pass | 43 of 43 | all pass |
| coverage of lines / branches | >= 90% | 98.3% / 96.3% | 98.6% / 97.0% |
| gate-level runs, mutants, faults | all pass; 26 of 30, 14 of 20; each caught | gate-level runs 24 of 24; mutants 26 of 30, 16 of 20; faults 7 of 7 caught | all pass; 26 of 30, 14 of 20; all seven caught |
| power, static IR drop | IR <= 3% per rail | 204.4 mW; 2.17% VDD, 2.50% VSS | 203.0 mW; 2.16% VDD, 2.51% VSS |
| outline | die <= 50,500 um2, aspect 1.78 to 1.82 | 50,464 um2, 1.79 (the outline of the RTL freeze) | 50,464 um2, 1.79 |
| hand-off views | read back | GDS, LEF, Liberty SS/TT/FF within 0.68/0.46/0.44 ps of flat timing, SPEF, netlists, SDC | within 0.31/0.31/0.26 ps |
| synthesized cells | planned 80,000 at 64 channels | 122,539 at 24 channels (sign-off's synthesis: 122,517) | 116,420 at 24 channels |

## Status

Release 1.2 is **signed off by the sign-off command**: the whole sign-off run
on a clean checkout of commit adda41f (`make signoff SIGNOFF_ARGS=--record`,
record 34) ended in SIGNOFF PASS with 29 checks passed, on flow run 59. It is
**not signed off by the project's own checks**: on flow run 59
(`make own-checks` at commit 53f844b) the four-state reset, scan shift,
equivalence, clock and lane table checks pass, and the floorplan check stays
open on two items in `signoff/pending`, the starting utilization
(0.643 against 0.63 +- 0.01) and the density of the free area (76.3% against
the 75% that the flow keeps for routability). Release 1.2's netlist is 3.8%
larger than release 1.1's and stands in the outline of the RTL freeze, which
the specification's die limit of 50,500 um2 holds; the layout routes with no
violation. The bench's twelve runs took 52 s against the advised 40 s in
record 34, with a landing check's dry run on the same machine, also listed.
No release run (`--release`) was made.

Closed: the ten functional fixes of release 1.2 with their unit runs, the
specification and interface reference on each, release 1.2's layout at every
sign-off check, and its hand-off views, lane table and integration notes.
Release 1.1 stays signed off (records 25 and 31) and rebuilds at commit
6d8aad7.

Open: the two floorplan items and the bench's run time (`signoff/pending`).
Known weaknesses, listed in the verification plan and the design review: at
40 or more channels a channel of many sub-slots at high rate still drops or
reads its queue empty (RC-1, RC-8, RC-21; only 24 channels are built); a
channel of 32 sub-slots started against a full queue at 0.5 of capacity read
its queue empty twice in the review's loop sketch (RC-15), a case that no
bench run has; a client that writes less than one block between decisions
sets the transmit drain state, where the loop bounds do not hold; a lane
that hunts for marker lock can still lock on two client blocks that match a
marker AM_SPACING lane blocks apart (DR-15), and a hunting receiver can take
group or FG lock on client blocks that match those overheads (a property of
the format); below N_SUB 5 at 72 channels the receive settle sweep may not
reach every channel before the multiframe start, so a channel's word keeps
the larger limit of both pages for one multiframe (RC-34); a transmit switch request that meets the scan of the
standby page's list is taken one decision point later; four control mutants
survive; and the formal proof that no receive read meets an empty queue is
undecided (cover and base case pass; the induction was stopped after 30
minutes in record 33 and has not been run since). N_CHANNELS is 24, the
lowest accepted value, because the design is above the planned 80,000 cells
at every channel count (`runs/trial-synthesis.rst`).

## Release 1.2

Release 1.2 is a new layout of the sources in the tree, built by the flow of
release 1.1 with two changes: the core keeps the outline of the RTL freeze in
place of one sized from the synthesized area, and the transmit launch flops
are placed at their pins (record 33). It holds the transmit count rule of the
specification, Modulator (the reads since the previous decision, empty reads
out of the estimate, the clamp's cut carried; design review RC-15 to RC-26,
record 26), and these fixes (records 33 and 34):

- receive pacing after a short loss of lock: the length that spans the outage
  is no longer taken (RC-27);
- silent clients: a channel's tail leaves within a bound in both directions,
  through the drain of a silent transmit channel and of a receive channel
  after two multiframes of count 0 (RC-28, RC-32), and a single count of 0
  goes through the receive loop like any count (RC-29);
- the receive calendar holds its look-ahead until the page announcement is
  final, and the loop filter's count limit takes both pages while a switch
  is announced (RC-31) and is cut again to the settled page before the
  multiframe starts (RC-34);
- the transmit decisions visit only the channels that a page lists with
  entries and a count S, so a format of one sub-slot row no longer starves
  the lanes at 72 channels, whatever counts the pages hold (RC-33, RC-36);
- client_in takes transfers of one block at 0.50 blocks a cycle, above the
  0.42 of eight FG slots, with a ready loop of one flop (RC-35);
- a client block that looks like a lane marker no longer takes marker lock
  away (DR-15);
- a core register access while the core is in reset is refused (DR-16).

Each has a unit run that fails on the release 1.2 sources before the fix and
passes after it (verification plan, Unit testbenches and Receive path
testbench). Release 1.1 still builds: `make -C flow final` on a checkout of
commit 6d8aad7 rebuilt flow run 20 byte for byte (record 31). The ECO that
took the count rule into release 1.1's layout (`eco/`, `signoff/fgm-eco.toml`,
records 27 to 32) is kept in the tree, outside the build and the landing
check; its make targets and patch run at commit 310ded8. It holds the count
rule alone, without the fixes above, and had not closed its clock and
scan-enable slews (record 32).

## Using the repository

The test command, which the landing check runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the unit benches, the layout flow at full size through detailed routing and
its ECO stage with the gate on unlisted failures, the early sign-off on the
placed design, the floorplan and scan check with its gate on unlisted
findings, and the equivalence check of the routed netlist. `make signoff`
rebuilds the block from a clean checkout to GDS and runs the project's own
checks and the whole sign-off. `make views` writes the hand-off views (GDS,
abstract LEF, a Liberty model and SPEF for each corner, both netlists and the
SDC of each mode) from the final layout and reads each back.

The project needs the sign-off command `signoff` (version 1.6d), which judges
what the flow builds, and the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), with
OpenROAD, Yosys, Verilator and KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.2, one module per file |
| `tb/` | the top-level testbench and the macros' simulation models |
| `model/` | the transaction-level reference model and the count loop sketch of the design review |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout scripts, by stage |
| `eco/` | the release 1.2 ECO of release 1.1's layout, which runs at commit 310ded8 |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the ECO's, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification plan, integration notes, lane table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
