RTL freeze and outline
======================

The RTL is frozen at commit 5081d1c, after every bench run passed on it and the
first whole sign-off run had been made on the layout of the RTL just before it
(record 09). The only change between the two is the common start of the four
transmit lanes, which a failing far-end check called for. Every later RTL
change needs a reason from a report, a review finding or a failing test.

Synthesis of the frozen RTL (flow run 14, slow corner, three thresholds,
registers kept) gives 117,140 cells with 30,858 um2 of cell area at
N_CHANNELS = 24.

The floorplan sizes the core from that netlist at the specification's starting
utilization of 63%, with an aspect of 1.8 to 1 and the long side west:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 167.886
     - 300.780
     - 50,496
   * - core
     - 165.7
     - 298.6
     - 49,473

The floorplan check reads a starting utilization of 62.9%. After scan, the clock
trees, repair and the hold buffers of both modes, the routed layout of flow run
14 stands at 72.7% utilization and 75.6% density in the free area, above the
check's 75% (listed as open). These figures are the block's outline for the
limits.
