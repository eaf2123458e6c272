Macro clock pins on leaves of their own
=======================================

Sign-off's clock check on flow run 14 found 81 register clock pins over the
60 ps slew limit at TT, the worst at 80.8 ps. A per-leaf report of that layout
(one corner a session, on its extracted wires) shows that every leaf over
50 ps at TT carried one or two macro clock pins, which the tree stage hung on
the nearest register leaf after the tree was built. The leaves without a macro
pin stayed under 34 ps at TT and 46 ps at SS.

=========================== ====== ====== ======== ========
Leaf (flow run 14)          Sinks  Macro  SS (ps)  TT (ps)
                                   pins
=========================== ====== ====== ======== ========
clknet_leaf_619_core_clk    23     2      117.5    81.1
clknet_leaf_142_core_clk    26     2      115.5    79.6
clknet_leaf_593_core_clk    25     1      78.5     56.5
worst leaf without a macro  4      0      45.6     33.9
=========================== ====== ====== ======== ========

A macro clock pin is 25 fF, about as much as 50 register clock pins, and a
BUFx8 leaf reaches 60 ps at SS with about 34 fF. The specification's clocking
section (Leaf loads) gives the derivation. The cluster size of 24 and diameter
of 40 um leave a register leaf near 22 fF, so they stay as they were.

Fix
---

The tree stage now gives each of the 24 macro clock pins a BUFx8 of its own,
placed beside the pin on the side that the pin faces and legalized with the
repair. Its input joins the net that feeds the nearest register leaf, so the
macro is clocked at the same depth as its neighbours. Flow run 15 rebuilt run
14 from its placement with this change (commit a6606fd), through the ECO stage.

================================ =========== ===========
Figure                           Run 14      Run 15
================================ =========== ===========
worst clock slew at SS (ps)      117.5       54.1
worst clock slew at TT (ps)      81.1        44.6
core skew at SS (ps)             49.3        34.3
core insertion at SS (ps)        320.6       316.1
macro latency at SS (ps)         288 to 323  302 to 320
setup at SS (ps)                 +10.6       +11.1
hold at SS / FF (ps)             +15.4/+2.8  +14.7/+3.0
router violations                0           0
design area (um2)                35,969      35,900
================================ =========== ===========

The slews are the flow's per-corner figures on extracted wires, with the worst
taken over every clock net's sinks; the worst at SS is now a trunk net of
143 um that feeds three buffers, and the worst macro leaf is 36.7 ps. The skew
and insertion come from the project's clock report at SS. Every receive and
transmit lane target of that report is met at SS and FF.
