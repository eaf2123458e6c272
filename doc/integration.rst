Integration notes
=================

The block is delivered as one hardened macro ``fgm`` of 167.778 um by
300.78 um, with its GDS, an abstract LEF, a Liberty model for each corner, the
routed netlists, the extracted parasitics of each corner and the constraints of
both modes. The chip holds four copies, one for each line group. They need no
strap or address pin, because the register ring addresses each copy by its hop
count. Figures below are from the final layout of release 1.2 (flow run 59),
whose whole sign-off run is recorded in the runs folder (record 34), unless
another run is named.

Release 1.2
-----------

Release 1.2 is a new layout of the flow (flow run 59, record 34) from the
release 1.2 sources: the transmit count rule (specification, Modulator) and
the fixes of receive pacing after a relock, silent clients, receive page
look-ahead and its count limit at a switch, short formats at 72 channels, the
client input's flow control, marker look-alikes and core accesses in core
reset. It keeps the outline (167.778 um by 300.78 um), every pin's
layer, shape and place, the pin order and the supply grid (the PINS and
SPECIALNETS sections of its DEF are those of flow run 20 to the byte), the
clock ports and both modes' constraints. Everything inside the outline is placed, clocked and routed
again, so the GDS, the netlists, the parasitics, the Liberty models, the scan
chains (table below) and the clock insertion change. A chip that integrated
release 1.1 takes release 1.2 by swapping the views and, in its test program,
the scan chain lengths and polarities; it must time its paths to and from the
block again with the new Liberty models or SPEF, since the port timing moved:
at SS the core clock's insertion runs from 261.0 to 295.4 ps (261.2 to 300.2
in release 1.1), receive lane 0's insertion is 143.6 ps (135.2), and transmit
lane 1's late skew 33.8 ps (26.0), each lane within its window (the lane
table gives every lane's figures). Nothing at
the chip's floorplan, power grid or pin assignment changes. Figures below are
those of release 1.2 where a figure is given for it.

Placement on the chip
---------------------

The long west edge abuts the PCS neighbor and carries the line lanes and the
client ports. The east edge carries the core clock, the resets, the register
ring and the scan ports. Every signal pin is on M4. Signal routing inside the
block stays on M1 to M7, so the chip may route over it on M8 and above only
where the block's own straps leave room.

The transmit macro band lies along the north edge and the receive band along
the south edge (see the specification, Floorplan). The picture in the README
shows the final layout with the units' cells coloured.

West edge
~~~~~~~~~

The west pins stand in four quadrants, north to south, with the narrow client
signals and ``tx_line_clk`` between quadrants 1 and 2. Within a bus the lowest
bit is to the north. Each forwarded clock stands amid the 33 data pins of its
lane. The positions are pin centres in um above the south edge of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - quadrant
     - pins, north to south
     - position (um)
   * - 0
     - ``client_in_data0[15:0]``, ``client_in_data1[15:0]``, ``rx_lane0_data``
       with ``rx_lane0_clk``, ``tx_lane0_data`` with ``tx_lane0_clk``,
       ``client_out_data0[15:0]``, ``client_out_data1[15:0]``
     - 299.4 to 230.8 (``rx_lane0_clk`` 273.8, ``tx_lane0_clk`` 255.9)
   * - 1
     - the same with bits [32:16] and lane 1
     - 230.3 to 159.6 (``rx_lane1_clk`` 203.6, ``tx_lane1_clk`` 185.8)
   * - middle
     - ``client_in_chan0``, ``client_in_chan1``, ``client_in_valid``,
       ``client_in_ready``, ``tx_line_clk``, ``client_out_valid``,
       ``client_out_chan0``, ``client_out_chan1``
     - 159.0 to 141.8 (``tx_line_clk`` 150.1)
   * - 2
     - the same as quadrant 0 with bits [48:33] and lane 2
     - 141.2 to 72.6 (``rx_lane2_clk`` 115.5, ``tx_lane2_clk`` 97.7)
   * - 3
     - the same as quadrant 0 with bits [65:49] and lane 3
     - 72.1 to 1.4 (``rx_lane3_clk`` 45.4, ``tx_lane3_clk`` 27.5)

On the east edge ``core_clk`` stands at 149.8 um, with the resets,
``ring_clk``, ``ring_in`` and ``ring_out`` around it. The scan inputs and
outputs are spread along the whole edge, ``scan_in[0]`` to the north.

Power
~~~~~

The supply pins are the block's M8 and M9 mesh (``VDD`` and ``VSS``), and the
chip's grid connects to them from above. Sign-off's static IR analysis on flow
run 59 found a drop of 2.17% on ``VDD`` and 2.50% on ``VSS`` at 204.4 mW on the
workload at TT (release 1.1: 2.16%, 2.51% and 203.0 mW), with ideal supplies at the block's M9 pin shapes (7 of
``VDD``, 8 of ``VSS``). The drop of the chip's own grid down to those pins adds
to it, so the chip's budget must leave the block its share of the 3%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source on the chip
     - relation
   * - ``core_clk``
     - 677.9 ps
     - the chip's core clock tree
     - asynchronous to every other clock
   * - ``rx_lane0_clk`` to ``rx_lane3_clk``
     - 1280 ps
     - forwarded by the line neighbor with the data
     - asynchronous to every other clock and to each other
   * - ``tx_line_clk``
     - 1280 ps
     - the line PLL
     - asynchronous to ``core_clk`` and ``ring_clk``
   * - ``tx_lane0_clk`` to ``tx_lane3_clk``
     - 1280 ps
     - output of the block, inverted from ``tx_line_clk``
     - generated clocks, one per lane beside its data
   * - ``ring_clk``
     - 5000 ps
     - the ring master
     - asynchronous

The block's core tree from the ``core_clk`` pin is balanced to its registers
and macros. Its insertion delay is given in the Liberty models and in the lane
table (see Lane table, Core clock), so the chip's tree can be balanced to it.
The receive forwarded clocks are balanced to nothing on the chip. Every
crossing between asynchronous clocks is inside the block and bounded there to
one core period without latency (see the specification, Clocks and modes), so
the chip needs no constraint of its own between these clocks.

Port budgets
------------

The constraints state each budget against the mean clock arrival at the port
registers (client and ring ports) or against the lane clock at its pin (line
ports). A chip that times the block by its Liberty models needs only the clocks
at the block's pins and its own budgets outside.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``client_in_*`` and ``client_out_*``, ``client_in_ready``
     - 270 ps each way, hold 0 ps, against the mean arrival of ``core_clk`` at
       the port registers
   * - ``rx_laneN_data``
     - valid from 480 ps before to 480 ps after the rising edge of
       ``rx_laneN_clk`` at the pins (input delay 800 ps at most, 480 ps at
       least)
   * - ``tx_laneN_data``
     - changes within 90 ps of the falling edge of ``tx_laneN_clk`` at its
       pin, met inside the block
   * - ``ring_in``, ``ring_out``
     - 2.5 ns each way, hold 0 ps, against the mean arrival of ``ring_clk``
   * - resets
     - asynchronous, no timing outside the block

The line lanes' measured timing at SS and FF is in the lane table. The
transmit lanes are checked with a multicycle of 0 for setup and -1 for hold from
``tx_line_clk`` to each ``tx_laneN_clk``, because data and forwarded clock
leave on the same line edge. A chip that times the lanes must carry these
exceptions as ``constraints/func.sdc`` gives them.

Hold for flat timing
~~~~~~~~~~~~~~~~~~~~

The flow repairs hold inside the block to a margin of 5 ps at its own
extraction (see the specification, Budgets), and sign-off's extraction leaves
+5.3 ps of hold slack at its worst views (function and shift mode, FF, at the
``ring_in[4]`` input), flow run 59. A chip that times the
block flat, with the block's SPEF under its own, should keep at least the same
5 ps of hold margin on its paths to and from the block's pins, and should not
repair hold inside the block: a
change of the block's netlist voids its sign-off. Internal paths that miss hold
in flat timing point to a difference in extraction or derates, and must be
taken back to the block.

Resets
------

Every reset is asynchronous at the pin and synchronized inside in every clock
that it reaches. What each reset clears is given in the specification
(Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 50 ns
   * - ``rx_rst_n``
     - 20 ns
   * - ``tx_rst_n``
     - 20 ns
   * - ``ring_rst_n``
     - 50 ns (10 ring cycles)

The chip must hold ``core_rst_n`` asserted while it writes the format
registers, and release it no sooner than 64 core cycles after the response to
the last format write.

Scan
----

In the shift mode ``scan_en`` and ``scan_mode`` are 1 and every clock runs at
10 ns. ``scan_mode`` also bypasses the reset synchronizers, so the tester owns
every flop. The scan ports are timed at 2 ns each way against the mean arrival
of the clock of their chain. Each chain holds the flops of one clock. The
lengths and polarities below are those of flow run 59, release 1.2's layout,
traced in the routed netlist and flushed by the scan shift check. They follow the scan stitch of
each layout, whose report is ``build/flow/scan_chains.rpt``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 5, 7, 8
     - ``core_clk``
     - 3384
     - true
   * - 4
     - ``core_clk``
     - 3384
     - inverted
   * - 3, 6, 9
     - ``core_clk``
     - 3385
     - inverted
   * - 10, 11
     - ``rx_lane0_clk``, ``rx_lane1_clk``
     - 311 each
     - inverted
   * - 12, 13
     - ``rx_lane2_clk``, ``rx_lane3_clk``
     - 311 each
     - true
   * - 14
     - ``tx_line_clk``
     - 326
     - true
   * - 15
     - ``ring_clk``
     - 146
     - true

Views
-----

``make views`` reads the final layout and writes the views below into
``build/views``. Times are in ps and capacitances in fF, as in the cell
libraries.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - contents
     - left out
   * - ``fgm.gds``
     - layout with the cells merged
     - the three memory macros are empty cells of their own names, which the
       chip's memory layouts replace
   * - ``fgm.lef``
     - abstract: 626 signal pins on M4, ``VDD`` and ``VSS`` on the M8 and M9
       straps, M1 to M7 obstructed over the whole block, macros included
     - any routing track over the block below M8
   * - ``fgm.v``
     - routed netlist, for timing and simulation
     - supply connections, fill and tap cells
   * - ``fgm_pg.v``
     - routed netlist of every instance with its ``VDD`` and ``VSS``
       connections, for LVS
     - 
   * - ``fgm_SS.lib``, ``fgm_TT.lib``, ``fgm_FF.lib``
     - timing model, cell ``fgm`` in library ``fgm_SS``, ``fgm_TT`` or
       ``fgm_FF``, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
     - ports' driving cells, clock uncertainty, on-chip variation on the
       delay arcs, exceptions given with ``-to`` or ``-through``
   * - ``fgm_SS.spef``, ``fgm_TT.spef``, ``fgm_FF.spef``
     - extracted parasitics of the block
     - 
   * - ``fgm_func.sdc``, ``fgm_shift.sdc``
     - the block's constraints as the layout read them, clocks propagated and
       port budgets resolved to their reference registers
     - 

Each model and its parasitics are written in a session with only that
corner's libraries loaded. With several corners in one session, the fast model
would take the slow corner's clock-to-output delays and hide hold misses at the
chip. The kit has one set of extraction rules, so the three SPEF files come
from the same extraction, with the via resistances of the platform's wire
estimates.

The models are written from the functional constraints without the ports'
driving cells, because the model would count a driver into every arc from its
port. The chip must derate the ``fgm`` cell as it derates its own cells (the
block uses 5% early and late, and 10% on the memories). The setup and hold arcs
already include the derates of the paths inside the block. The multicycle
paths of the transmit lanes must stand in the chip's constraints, as given
under Port budgets.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with ``scripts/check_views.py``, which reads every view back
and fails when one is missing, empty or disagrees with the layout.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - LEF
     - outline equal to the die, the same pins on the same layers as the
       layout, and every macro covered by an obstruction on each of its layers
   * - netlists
     - as many instances as the routed database, less the fill and tap cells
       for ``fgm.v``, and supply connections in ``fgm_pg.v`` only
   * - Liberty
     - read by OpenSTA with the nominal voltage of its corner; a receive lane
       pin's setup and hold arcs and a client output's clock-to-output arc are
       reported, and the model's worst setup and hold slack of each receive
       lane and latest and earliest arrival of each client output bus lie
       within 3 ps of flat timing at that corner
   * - SPEF
     - the design ``fgm``, written to its end
   * - SDC
     - clocks present, ``scan_en`` held at 0 in the functional mode and at 1 in
       the shift mode

On flow run 59, ``make views`` passed this check, with the Liberty models'
twelve port figures within 0.68 ps (SS), 0.46 ps (TT) and 0.44 ps (FF) of
flat timing (release 1.1 on flow run 20: 0.31, 0.31 and 0.26 ps).

Rebuilding the block
--------------------

From a clean checkout, ``make -C flow final`` builds the block from the RTL to
the final layout in ``build/flow`` (about 8 minutes at four threads for
flow run 59, beside other runs). ``make
views`` then writes and checks the views. ``make signoff`` builds the final
layout, runs the project's own checks on it and the whole sign-off, and fails
when any of them fails; its own checks also write the lane table again.
``make lane-table`` and ``make picture`` write the lane table and the README's
picture from an existing final layout. A flow stage runs again only when the
content of one of its inputs changed.
