First final layout
==================

The RTL as it stood after commit a7633be (with the working copies of four
units, edited after it) went through every stage to the GDS: 116,916 cells,
34,885 of them registers, 18,958 um2 of cells, a core of 165.7 x 298.6 um.
Detailed routing ended clean, and setup and hold close on the extracted
routes at both corners. The GDS carries the macros as their abstracts, which
have no layout of their own.

=================================== ================================
Figure                              Value
=================================== ================================
Setup WNS / TNS after placement     -19.2 / -1939.1 ps (ideal clocks)
Setup WNS after the tree (SS)       +4.9 ps
Setup WNS on extracted routes (SS)  +10.2 ps, TNS 0
Hold WNS on extracted routes        +8.3 ps FF, +22.0 ps SS
Global route                        7 gcell edges one track over their adjusted capacity, with free tracks beside them
Router violations                   0
Design area                         35,939 um2
Utilization, density in free area   72.6%, 75.5%
SLVT share                          7.8%
=================================== ================================

The lane table on the extracted final layout (``make -C flow check-clocks``,
one corner loaded at a time)::

    corner ss
    core_clk registers 33125 latency 258.8 to 316.2 skew 57.4
    core_clk macros 22 latency 274.0 to 321.7, register mean 275.3
    lane clock_spread_ps insertion_ps setup_slack_ps hold_slack_ps
    rx0 3.0 140.7 422.8 351.7
    rx1 0.9 113.7 429.2 376.8
    rx2 1.3 106.8 468.9 383.9
    rx3 1.5 107.5 435.1 388.3
    lane late_skew_ps early_skew_ps window_ps
    tx0 14.6 -30.1 -82.0..51.6
    tx1 2.8 -39.1 -82.0..51.6
    tx2 -2.4 -53.8 -82.0..51.6
    tx3 39.1 -33.1 -82.0..51.6

    corner ff
    core_clk registers 33125 latency 152.5 to 185.9 skew 33.4
    tx0 15.8 -9.1, tx1 7.8 -15.9, tx2 7.0 -22.3, tx3 27.5 -11.8

Every clock target is met: core skew 57.4 ps and insertion 316.2 ps at SS,
receive spread at most 3.0 ps with at most 140.7 ps of insertion, and every
transmit lane inside its window at both corners. These figures come from the
flow's own extraction of the DEF, not from sign-off's, and rest on the
typical-only macro views.

The one miss is the density in the free area after hold repair, 75.5%
against the floorplan check's 75%: cells grew 24% from the synthesized netlist
(18,958 um2) to the routed one (23,495 um2), by the scan swap, repair buffers,
the clock trees and hold buffers. After placement it was 71.6%. The layout
still routed clean, so the bound is kept as a warning of the growth that
DR-13 foresaw rather than raised.

The early sign-off run on the placed design first failed its SDC check::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

since the functional mode gives the scan ports no budget. With the scan ports
bounded like the asynchronous inputs in that mode it passed (lock, placement,
exceptions, constrained and sdc, 28 of 28 items). It notes that the two
multicycle paths of the transmit lanes (forwarded clock against its data, on
one edge) rest on the project's proof or assertion.
