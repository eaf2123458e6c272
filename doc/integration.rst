Integration notes
=================

The block is delivered as one hardened macro ``fgm`` with its GDS, LEF, a
Liberty view for each corner, the routed netlist, the extracted parasitics of
each corner and the constraints of both modes. ``make views`` builds them from
the routed database into ``build/views``.

Placement on the chip
---------------------

The long west edge abuts the PCS neighbor and carries every wide interface in
the neighbor's pin order, on M4. The east edge carries the core clock, the
resets, the register ring and the scan ports, also on M4. The block's supply
pins are the M8 and M9 straps of its mesh (``VDD`` and ``VSS``); the chip's
grid connects to them from above. Signal routing inside the block stays on M1 to
M7, so the chip may route over it on M8 and above only where its own straps
leave room.

The four copies on the chip need no strap or address pin: the register ring
addresses each copy by its hop count.

Clocks
------

``core_clk`` must arrive at the east pin from the chip's core clock tree.
The block's own tree from that pin is balanced to its registers and macros; its
insertion delay is given in the Liberty view and in the lane table, so the
chip's tree can be balanced to it. The receive forwarded clocks come from the
line neighbor with the data and are not balanced to anything on the chip. The
transmit line clock comes from the line PLL; each transmit forwarded clock
leaves the block on its own pin beside its data.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are the block's own
constraints. They state the port budgets of the specification against the
mean clock arrival at the port registers (client and ring ports) or against the
lane clock at its pin (line ports). A chip that times the block by its Liberty
views needs only the clocks at the block's pins and its own budgets outside.

Resets
------

Every reset is asynchronous at the pin and synchronized inside. The minimum
lengths are given in the specification (Resets). The chip must hold
``core_rst_n`` asserted while it writes the format registers, and release it
no sooner than 64 core cycles after the response to the last format write.

Views
-----

``make views`` reads the final layout and writes the views below into
``build/views``. Times are in ps and capacitances in fF, as in the cell
libraries.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``fgm.gds``
     - layout with the cells merged. The three memory macros are empty cells
       of their own names, which the chip's memory layouts replace.
     - 
   * - ``fgm.lef``
     - abstract of 167.886 um by 300.78 um: 626 signal pins on M4, ``VDD`` and
       ``VSS`` on the M8 and M9 straps, and M1 to M7 obstructed over the whole
       block, macros included
     - 
   * - ``fgm.v``
     - routed netlist without supply connections, fill or tap cells, for timing
       and simulation
     - 
   * - ``fgm_pg.v``
     - routed netlist of every instance with its ``VDD`` and ``VSS``
       connections, for LVS
     - 
   * - ``fgm_SS.lib``, ``fgm_TT.lib``, ``fgm_FF.lib``
     - timing model, cell ``fgm`` in library ``fgm_SS``, ``fgm_TT`` or ``fgm_FF``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``fgm_SS.spef``, ``fgm_TT.spef``, ``fgm_FF.spef``
     - extracted parasitics of the block
     - as the model of the same name
   * - ``fgm_func.sdc``, ``fgm_shift.sdc``
     - the block's constraints as the layout read them, clocks propagated and
       port budgets resolved to their reference registers
     - functional and scan shift mode

Each model and its parasitics are written in a session with only that
corner's libraries loaded. With several corners in one session, the fast model
would take the slow corner's clock-to-output delays and hide hold misses at the
chip. The kit has one set of extraction rules, so the three SPEF files come from
the same extraction, with the via resistances of the platform's wire estimates.

The models are written from the functional constraints without the ports'
driving cells, because the model would count a driver into every arc from its
port. Clock uncertainty is not in the models. Their delay arcs carry no on-chip
variation, and the chip must derate the ``fgm`` cell as it derates its own cells
(the block uses 5% early and late, and 10% on the memories). The setup and hold
arcs already include the derates of the paths inside the block. Path exceptions given with ``-to`` or ``-through`` are not
carried into the models, so the multicycle paths of the transmit lanes must
stand in the chip's constraints as they stand in ``constraints/func.sdc``.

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
