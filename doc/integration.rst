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
