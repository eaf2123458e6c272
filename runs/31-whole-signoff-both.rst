Whole sign-off runs of release 1.1 and of the release 1.2 ECO
=============================================================

Both runs were made one after the other on this machine, each on a clean
checkout, with the locked limits at hand.

Release 1.1
-----------

A clean checkout of commit 6d8aad7 ran ``make -C flow final`` (10 minutes;
its final DEF and netlist are byte for byte those of flow run 20, compared
with ``cmp``), ``make own-checks`` (xcheck, scan shift, equivalence, clocks
and floorplan all pass) and ``signoff run signoff/fgm.toml -j 8 --record``.
The ECO's trial runs were on the machine beside it. The run ended::

    SIGNOFF PASS fgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the figures of record 25 (``runs/signoff.csv`` unchanged): setup slack
+14.06 ps, hold slack +5.68 ps, 202.97 mW, die 50,464 um2 at an aspect of
1.79, 116,420 synthesized cells. The eleven bench runs took 91 s in all. The
sign-off run took 2 hours 8 minutes.

Release 1.2
-----------

A clean checkout of commit 84823f5 took its frozen layout from the release 1.1
run above (``build/flow`` copied, stage stamps moved to the new folder) and
its ECO from run 38 of record 30, built by the same scripts at commit ed82832
in another work folder (``build/eco`` copied with its stamps;
``make -C eco route final`` then had nothing to do but time the routed layout
again at both corners, which gave the same figures). It ran ``make
eco-checks`` and ``signoff run signoff/fgm-eco.toml -j 8 --record`` beside each
other, with the landing check of commit ed82832 and the hand-off views of run
38 on the machine.

Own checks (``make eco-checks``):

=============== ========================================================================
check           result
=============== ========================================================================
xcheck          pass: 27,307 output samples, no unknown value after the resets
scan shift      pass: all 16 chains shift, 0 bits wrong
equivalence     pass: equivalent to the patched sources (mode replace, registers free)
clocks          pass: core skew 52.0 ps and insertion 314.6 ps at SS (40.5 ps of skew
                at FF); every lane figure within 1 ps of release 1.1's
floorplan       FAIL: density of the free area 75.1% against 75%; core scan chains
                3,311 to 3,443 flops; SLVT 9.7% of the cells
=============== ========================================================================

Sign-off (``build/signoff_eco.log``, notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 169 s
    PASS  placement    4 of 4 items passed, 233 s
    PASS  structure    6 of 6 items passed, 277 s
    PASS  design       14 of 14 items passed, 346 s
    PASS  bench        21 of 21 items passed, 443 s
    PASS  coverage     3 of 3 items passed, 742 s
    PASS  equiv        6 of 6 items passed, 945 s
    PASS  frozen       7 of 7 items passed, 1024 s
    PASS  crossings    8 of 8 items passed, 1442 s
    PASS  lvs          7 of 7 items passed, 1913 s
    FAIL  electrical   11 of 13 items passed, 2557 s
            fail slew/func/SS: 8 pins over; worst u_map.u_count.empties[4][2]$_SDFF_PP0_/SE 0.3602 ns (at most 0.32), u_map.u_count.empty_chan[1][1]$_DFF_P_/SE 0.3392 ns (at most 0.32)
            fail slew/shift/SS: 8 pins over; worst u_map.u_count.empties[4][2]$_SDFF_PP0_/SE 0.3602 ns (at most 0.32), u_map.u_count.empty_chan[1][1]$_DFF_P_/SE 0.3392 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2564 s
    PASS  slack        39 of 39 items passed, 2589 s
    PASS  corners      11 of 11 items passed, 2593 s
    PASS  grid         7 of 7 items passed, 2979 s
    PASS  exceptions   3 of 3 items passed, 5985 s
    FAIL  clocks       44 of 46 items passed, 5989 s
            fail slew/func/TT: 77.756 ps (at most 60), u_map.u_count.empties[18][2]$_SDFF_PP0_/CLK; 34 of 35218 pins over
            fail slew/shift/TT: 77.756 ps (at most 60), u_map.u_count.empties[18][2]$_SDFF_PP0_/CLK; 34 of 35218 pins over
    PASS  constrained  19 of 19 items passed, 5990 s
    PASS  sdc          28 of 28 items passed, 5992 s
    PASS  power        9 of 9 items passed, 5995 s
    PASS  macros       15 of 15 items passed, 6236 s
    PASS  ir           2 of 2 items passed, 6450 s
    PASS  drc          3 of 3 items passed, 6707 s
    PASS  gatesim      24 of 24 items passed, 7292 s
    PASS  routing      5 of 5 items passed, 7330 s
    PASS  mutants      2 of 2 items passed, 7622 s
    PASS  rtl          7 of 7 items passed, 8037 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       2 of 3 items passed, 96 s
            error eco_chain_skipped: the command fails without the fault: [ERROR ORD-0003] ../build/eco/3_patch.def does not exist.; see /var/cache/fgm-se/signoff/fgm-eco/faults/clean-99b67fda.log
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fgm-eco (not signed off): 27 passed; failed: clocks, electrical, faults; not applicable: antenna, rebuilt, levels, record

Figures of the run::

    figures: bench_probe_group_blocks_per_kcycle=637.7 bench_probe_client_blocks_per_kcycle=0 bench_measure_start_ns=2.0976e+05 bench_measure_end_ns=2.3439e+05 bench_group_blocks_per_kcycle=1059.3 bench_client_blocks_per_kcycle=421.4 bench_cycles=3.5607e+05 synth_cells=1.1954e+05 die_area_um2=50464 core_area_um2=49457 cell_area_um2=23325 wire_length_um=1.0042e+06 power_mw=204.46 period_ns=0.6779 setup

The landing check of commit ed82832 (``.ci/run`` on a clean checkout with an
empty HOME, exit 0 in about 70 minutes) built the ECO from the patch on its own
rebuild of the frozen layout, and its ``5_final.def`` and ``5_final.v`` are run
38's byte for byte (compared with ``cmp``), so the copied layout is the one
that the committed scripts give.

The electrical check fails on 8 scan-enable pins of new flops, worst
``u_map.u_count.empties[4][2]$_SDFF_PP0_/SE`` at 0.360 ns and
``empty_chan[1][1]`` at 0.339 ns against 0.32 ns, the same pins in both modes.
On run 35 the same check had passed (record 30). The two layouts place every
cell alike, with the same masters (their DEFs' components compared, the 22
enable buffers aside, which differ only in name), so the difference lies in
the routes of the nets, which the renamed cells reordered; the routes of the 8
pins' nets were not traced further. A trial (run 39, not committed) gave the
new flops groups of at most 8 within 10 um behind a BUFx4 (44 buffers); the
legalized new cells then moved, and setup came out at -53.1 ps at the patch
stage and -57.4 ps after routing, so it was not kept. The miss stands in the
pending list with these three attempts; the next is a slew repair of the new
enable nets on the routed layout with the frozen nets held.

The clocks check fails on 34 clock pins of new flops at TT in both modes,
worst ``u_map.u_count.empties[18][2]$_SDFF_PP0_/CLK`` at 77.8 ps against
60 ps. Each new register takes, of the clock leaves of its twelve nearest
frozen registers, the one whose arrival is closest to its launching
registers' (record 30), which can be a leaf whose buffer stands further off,
and the ECO holds the frozen clock buffers; the distance of each new flop to
its leaf buffer was not measured. Not mended this round (one attempt, in the
pending list). The IR check gives a static drop of 2.16% on VDD and 2.54% on
VSS.

The faults check errs on one of its three planted faults: the clean run of
``eco_chain_skipped`` stops with ``../build/eco/3_patch.def does not exist``
in the check's copy of the build, so that fault's catch is not judged; the
other two faults are caught. Not looked into this round (pending list). The
run wrote its 22 figures to ``runs/signoff.csv`` (rows ``fgm-eco``): setup
+8.86 ps, hold +5.68 ps, 204.46 mW, 119,540 synthesized cells. The whole run
took 2 hours 17 minutes.

Not done: the release runs (``signoff run --release``) of either
configuration.
