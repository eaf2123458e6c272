Sign-off of timing and layout on the first final layout
=======================================================

``signoff run signoff/fgm.toml --only timing,layout -j 4`` ran on the final
layout of the flow's run 7 (``build/flow/6_final.def``, RTL of commit 9758450
with working copies of four units). It extracts the parasitics afresh and
times every mode at SS, TT and FF one corner a session. The decks (DRC, LVS)
and the function and logic groups were not part of this run, and the power and
IR checks had not ended when this record was written, because their workload
runs on the final netlist in simulation.

Lines of the report::

    PASS  placement    4 of 4 items passed, 143 s
    PASS  grid         7 of 7 items passed, 247 s
    FAIL  electrical   9 of 13 items passed, 2647 s
            fail slew/func/SS: 133 pins over; worst u_tx_lane3.launch[21]$_DFF_P_/SE 0.6269 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2656 s
    FAIL  slack        33 of 39 items passed, 2670 s
            fail setup/shift/SS: -1.7044 ns (at least 0), core_rst_n to _131956_/A; 8 of 71308 endpoints miss
            fail hold/shift/FF: -0.013841 ns (at least 0), rx_lane0_data[21] to u_rx_lane0.capture[21]$_DFF_P_/D; 116 of 71234 endpoints miss
    PASS  corners      11 of 11 items passed, 2671 s
    PASS  macros       15 of 15 items passed, 2736 s
    PASS  routing      5 of 5 items passed, 3162 s

The functional mode passes setup and hold at all three corners on sign-off's
own extraction. Every miss is in what scan needs:

- The scan enable reaches the capture flops of the receive lanes and the
  launch flops of the transmit lanes, in the west strip, with a slew of up to
  627 ps at SS against the library's 320 ps. The flow builds no buffer tree for
  ``scan_en`` out to the strip. The fix is a scan-enable tree sized by the
  flow's repair for the strip, in the next layout run.
- In shift mode ``core_rst_n`` reaches 8 endpoints 1.7 ns late at SS. The
  reset port has only the 2 ns input budget of the shift mode, and its fan-out
  through the synchronizers' bypass was buffered for the functional mode only.
- In shift mode the receive capture flops miss hold by up to 14 ps at FF from
  their data pins, which carry a minimum input delay of 0 in that mode, against
  the lane clock's insertion. Hold repair ran in the functional mode only.

All three items are listed in ``signoff/pending`` with these figures. The
density of the free area after hold repair in the same layout was 75.5%
against the floorplan check's bound of 75% (run 7's record).
