Macro pins along the tracks
===========================

With the macros moved only along the M4 tracks (commit ee92b12, as run 4),
detailed routing of the same design left 8 violations, against 871::

    Violations left: 8 Metal Spacing on M4.
      1 at ( 29.99 43.10 ) - ( 30.01 43.15 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 42.15 43.10 ) - ( 42.17 43.15 ): pins or wires hemmed in by obstructions or supply wires

All 8 lie where the inner bank of a stack abuts the outer one: the first pin
row of the inner macro sits 48 nm above the outer macro's obstruction, and its
wire can't keep the M4 spacing from it. The two banks of a stack now stand
0.192 um (four M4 tracks) apart, which keeps every pin on its track.

================================ ======== ========
Figure                           Run 4    Run 5
================================ ======== ========
Setup WNS after the tree (SS)    +2.1 ps  +1.3 ps
Setup WNS at global route (SS)   +7.3 ps  +11.9 ps
Hold WNS at global route (FF)    +10.0 ps +10.0 ps
Global route overflow            0        0
Router violations                871      8
Design area (um2)                35,774   36,039
================================ ======== ========

Run 6 took the same RTL with the gap and routed clean: no violations and no
overflow. Its setup at SS on the global routes was -4.6 ps, on three bits of
transmit lane 1 (``u_tx_lane1.launch[27]`` to ``tx_lane1_data[27]``), in a
session that loads both corners; the lane table, which loads one corner at a
time as sign-off does, is the figure to judge that lane by. Every core path
met, the worst with 0.13 ps (``u_tx_buffer.slot_op[0][6]`` to a bank macro's
inputs).
