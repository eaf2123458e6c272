Release 1.2, second round
=========================

Three faults remained in release 1.2 after the fixes of record 33, each with
a unit run that fails on commit 3495b5c and passes on the new sources
(design review RC-34 to RC-36):

- a switch that shrinks a receive channel, with that channel's overhead in the
  announcing multiframe uncorrectable, passed the repeated count of the old
  page to the loop filter uncut (run ``rx_path`` ``shrink``);
- client_in took transfers of one block in one cycle of three, below the 0.42
  blocks a cycle of eight FG slots (run ``tx_stream`` ``rate``);
- a transmit page whose counts S name channels without entries made the
  decisions' sweep outlast the rows before the multiframe start at N_SUB 1, so
  the lanes were starved (run ``tx_stream`` ``bare_counts``).

The mends change the receive update, the modulator array's count path, the
transmit buffer's flow control, the calendar pages and the count unit, so
they went into a new run of the flow (run 59) in the outline of the RTL
freeze, with the flow of record 33 unchanged.

Unit runs
---------

======================== ==================================== ===========================
run                      commit 3495b5c                       this round
======================== ==================================== ===========================
``rx_path`` ``shrink``,  phase -2 to 21 blocks (window 10),   -2 to 7, no wait
24 channels              one output wait
``rx_path`` ``shrink``,  phase -1 to 10 (window 5), two waits -1 to 4, no wait
72 channels
``tx_stream`` ``rate``,  350.5 blocks a kcycle in one-block   497.5 (653.4 mixed)
24 channels              transfers (510.8 mixed)
``tx_stream`` ``rate``,  354.3 (519.5 mixed)                  498.0 (665.1 mixed)
72 channels
``tx_stream``            7,602 stream errors, far end out of  none, lock at every read,
``bare_counts``, 72      lock at 51 of 64 reads, sweeps of 72  sweeps of 8 cycles
channels                 cycles
======================== ==================================== ===========================

The unit script passed 43 of 43 runs on the merged sources (20 minutes at
four compiler threads, beside the flow).

Layout
------

Synthesis gave 122,539 cells and 19,637 um2 of cells (run 58: 122,495 and
19,547). The timing at each stage is in the runs table; after routing the
flow's own timing read +17.8 ps of setup at SS and +4.7 ps of hold at FF
(run 58: +14.1 and +4.3), with no router violation. The new path of the
client flow control, from the buffer's tail lookup to the ready register at
the port, met timing without a change of the flow.

============================== ========= =========
figure                         run 58    run 59
============================== ========= =========
setup at placement (ps)        -15.1     -15.7
setup after routing, SS (ps)   +14.1     +17.8
hold after routing, FF (ps)    +4.3      +4.7
design area after routing      36,065    36,172
starting utilization           0.642     0.643
density of the free area       0.760     0.763
============================== ========= =========

The density of the free area read 0.738 on the placed design (the landing
check's floorplan check), so the pending list first dropped
``floorplan_density``; the final layout reads 0.763, and the row went back
(commit ee5a756). Both floorplan items stay open for the reason of record
33. The lane table and the layout picture come from run 59. The views read
back within 0.68 ps (SS), 0.46 ps (TT) and 0.44 ps (FF) of flat timing. The
PINS and SPECIALNETS sections of the final DEF are those of run 58.

Whole sign-off
--------------

A clean checkout of commit adda41f ran ``make signoff SIGNOFF_ARGS=--record``
(80 minutes, a landing check's dry run of the same commit beside it, which
passed in 41 minutes). The flow rebuilt run 59's final DEF and netlist byte
for byte (``cmp``), and the sign-off run ended::

    PASS  bench        21 of 21 items passed, 178 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        39 of 39 items passed, 1687 s
    PASS  gatesim      24 of 24 items passed, 3123 s
    PASS  clocks       46 of 46 items passed, 3454 s
    PASS  ir           2 of 2 items passed, 3516 s
    PASS  mutants      2 of 2 items passed, 3784 s
    PASS  faults       7 of 7 items passed, 169 s
    SIGNOFF PASS fgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks of that run passed the four-state reset, scan shift (16
chains, core chains of 3,384 and 3,385 flops), equivalence and clock checks,
and failed the floorplan check on both items, since commit adda41f had taken
``floorplan_density`` off the pending list. With the row back (commit
ee5a756), ``make own-checks`` on the same build at commit 5dd8222 passed but
for the two listed items, and again at commit 53f844b (floorplan open at
0.643 and 0.763, the rest passing).

============================== ============== ==============
figure                         run 59         run 58
============================== ============== ==============
setup slack (func, SS)         +17.8 ps       +10.3 ps
hold slack (FF)                +5.3 ps        +4.8 ps
power on the workload (TT)     204.4 mW       203.8 mW
IR drop VDD / VSS              2.17 / 2.50%   2.15 / 2.51%
coverage of lines / branches   98.3 / 96.3%   98.3 / 96.3%
mutants all / control          26/30, 16/20   26/30, 16/20
synthesized cells (sign-off)   122,517        122,473
cell area                      23,729 um2     23,621 um2
wire length                    961,829 um     938,486 um
core clock skew, clock slew    32.2, 27.1 ps  31.7, 27.6 ps
============================== ============== ==============

The worst setup path is the transmit lane output ``tx_lane1_data[32]``
(+17.8 ps at SS); the worst internal one is in the receive NCO (+24.4 ps).
Hold is worst at the ``ring_in[4]`` input, +5.3 ps at FF in both modes.
The bench took 52 s with the dry run beside it (40.4 s alone in record 33),
so ``bench_seconds`` stays listed with that figure. The survivors of the
mutants check are the four of record 33 over all modules and four control
mutants, numbered 94, 102, 103 and 108 now, since the new code moved the
numbering.

Not run this round: a release run (``--release``), and the formal unit of
the receive read grant (its induction was stopped undecided in record 33).
