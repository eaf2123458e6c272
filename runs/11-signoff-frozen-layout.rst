Sign-off of timing and power on the frozen RTL's layout
=======================================================

``signoff run signoff/fgm.toml --only timing,power,ir -j 6`` ran on the final
layout of flow run 14, the layout of the frozen RTL (commit 5081d1c) with the
flow and constraints of commit b1b8361 and the power run of commit de40d4f.

Lines of the report::

    FAIL  electrical   13 of 14 items passed, 1870 s
            fail pending/slew/*: nothing fails under the pending row fgm:electrical:slew/*: remove the row
    PASS  parasitics   3 of 3 items passed, 1879 s
    FAIL  slack        39 of 40 items passed, 1893 s
            fail pending/output_hold/*: nothing fails under the pending row fgm:slack:output_hold/*: remove the row
    PASS  corners      11 of 11 items passed, 1894 s
    PASS  exceptions   3 of 3 items passed, 4461 s
    OPEN  clocks       44 of 46 items passed, 4463 s
            fail slew/func/TT: 80.767 ps (at most 60), u_map.out_data[1][40]$_DFFE_PP_/CLK; 81 of 34919 pins over
    PASS  constrained  19 of 19 items passed, 4463 s
    PASS  sdc          28 of 28 items passed, 4464 s
    FAIL  power        9 of 10 items passed, 4637 s
            fail pending/*: nothing fails under the pending row fgm:power: remove the row
    FAIL  ir           2 of 3 items passed, 5204 s
            fail pending/*: nothing fails under the pending row fgm:ir: remove the row
            note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 8 pin shapes on M9
    figures: power_mw=203.08 period_ns=0.6779 setup_slack_ns=0.009971 hold_slack_ns=0.002309

Slack, electrical, power and IR failed only on their pending rows, which were
taken out: setup, hold, recovery and the output checks of the transmit lanes
are met in both modes at SS, TT and FF, and so are slew and capacitance, so the
forwarded clock gates' placement and the scan enable tree sized on routed wires
closed the two misses of the whole run on flow run 10. The constrained check
passes with the receive lane inputs no longer cut in shift mode. The power run
took the workload on the final netlist with the ring clock at its own 5 ns
(51 minutes of gate-level simulation).

The clock slew miss remains: 81 register clock pins see up to 80.8 ps at TT
against 60 ps. Taking BUFx4 out of the core tree (flow run 13) did not close it.
The pin named above hangs on ``clkbuf_leaf_619_core_clk``, a BUFx8 that drives
23 flops of a cluster that the tree builder may spread over 40 um, so the leaf
clusters and their buffer are the next thing to change.

The block draws 203.1 mW on the workload at TT, and the static drop is 2.16%
on VDD and 2.47% on VSS against 3%, fed over the block's pins on M9 (the chip's
own grid above it is not in this figure). No whole sign-off run was made on
this layout.
