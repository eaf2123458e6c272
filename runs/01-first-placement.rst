First full-size placement
=========================

The RTL of every unit went through the layout flow for the first time, at 24
channels, from the files as they stood after commit 5a6d84a (the mapper and
demapper cores not yet committed): 131,022 cells, 35,325 of them registers,
against the plan's 80,000 and about 21,700.
The outline formula gave a core of 168.912 x 304.020 um from 20,159 um2 of
cells and 12,181 um2 of macros, so the starting utilization is 63.0%. After
the scan swap, placement and repair the density in the free area (the core
less the macros and their channels) is 71.6%, under the 75% bound.

Setup at SS after placement::

    -43.29  u_tx_lane2.launch[16]        -> tx_lane2_data[16]
    -36.33  u_dmp.wr_data0[5]            -> u_rx_buffer.w1_parity[0][0]
     -1.47  u_dmp_update.s5_low[1][0]    -> u_dmp_update.s6_low[23]
     -1.30  u_dmp_update.recip[1]        -> u_dmp_update.s5_low[0][17]

The transmit lane outputs fail only because the clocks are still ideal: the
forwarded clock's delay (the lane's clock gate and inverter) is not counted
until the tree stands, and after it every lane lies inside its window. The one
core path that fails is the parity of the receive buffer, taken over a whole
66-bit word in the cycle after ``u_dmp.wr_data0`` and built from full-adder
cells (four levels of ``FAx1``, 137 ps of slew out of the launch flop). It
belongs in the demapper's register stage or a stage of its own in the buffer.
The ``u_dmp_update`` multiplier stages have under 5 ps to spare.

======================== ===========
Figure                   Value
======================== ===========
Core                     168.9 x 304.0 um
Setup WNS / TNS (SS)     -43.3 / -2063.8 ps
Hold WNS (FF)            -3.2 ps, repaired after the tree
SLVT share               6.1%
Floorplan and scan check pass, 16 chains (10 of 3,355 to 3,356 flops on core_clk)
======================== ===========
