ECO of release 1.2: setup of the count unit's new paths
=======================================================

The release 1.2 patch (``eco/release-1.2.patch``) changes the count unit, the
transmit buffer's ports and the top's wiring for the count rule of the
specification (Modulator): reads since the previous decision in place of the
count in force, empty reads taken out of the estimate like drops, and the
clamp's cut carried to the next decision. ``make eco`` takes it into the final
database of flow run 20 (release 1.1). The first forms of the count unit
passed every unit and top-level run but missed setup badly in the ECO.

Failing paths
-------------

With the first form, the pending counters held drops less empty reads as one
signed count, updated with four one-bit terms and cleared by a take. At the
patch stage, after the ECO's repair, the worst path ran from the sweep flag
through the mover's choice into that counter::

    Startpoint: u_map.u_count.sweeping$_SDFFE_PP0P_
    Endpoint: u_map.u_count.pending[22][7]$_SDFF_PP0_
    ...
     1    7.09   42.53   69.69 1112.98 v eco_195583/Y (AO32x2_ASAP7_75t_SL)
     1    9.91   62.64   64.79 1294.92 ^ remap22091/Y (XOR2x2_ASAP7_75t_SL)
                               -409.64   slack (VIOLATED)

Synthesis had estimated the same path at -39.8 ps. In release 1.1 the take
path also ends at the drop counters, but the whole flow placed and repaired
it; the ECO holds every frozen cell and can only size and buffer its own, and
its new cells sat up to 40 um from each other around the counters.

Attempts
--------

Each attempt is the patch stage's global-route timing at SS (setup) and FF
(hold), from the stage's own reports in ``build/eco``.

======================================================= ======== ========= =========
form of the patch                                       before   after     hold
                                                        repair   repair    after
======================================================= ======== ========= =========
first form, new cells at the mean of their neighbours   -1955.9  -409.6    +2.1
each channel's change formed apart                      -2128.2  -594.1    +6.0
new cells drawn together over twenty rounds (kept)      -738.6   -487.9    +6.0
a take leaves the signed counter one cycle late         -711.4   -306.3    +1.0
the same with the router's slew repair ahead            -        -418.5    +5.1
drop and empty-read counters apart, take as before      -903.6   -312.8    +6.0
drop counters and mover as in release 1.1; empty reads  -586.4   +7.5      +5.4
leave their counters one cycle after a take
the same, four new registers a clock leaf at most       -        +9.3      +0.2
frozen nets reused only where their values agree        -        -4.0      +0.1
the same, repair with moves and a 15 ps margin          -        -23.8     +0.8
new scan flops at drive 3 at least                      -        -3.2      +6.0
======================================================= ======== ========= =========

The last four rows are at the patch stage before the route stage's repair;
after routing they gave +9.3/-3.8, -6.7/+4.2, -9.7/+6.2 and +6.0/+6.2 ps of
setup and hold.

Drawing each new cell to the mean of its neighbours on nets of at most 16 pins
(twenty rounds, new cells included) cut the unrepaired miss from about 2 ns
to 0.7 ns, since nets such as the sweep flag had pulled cells to the middle of
the die. The slew repair of the router made the miss worse and was taken out.
The remaining misses were the take path, so the last form leaves it as it was:
the drop counters, the mover (which starts on drops only) and their take are
release 1.1's logic and keep their cells. The empty-read counters are new and
sit off that path: a take reads a channel's count, and the counter drops it one
cycle later through stage 1, keeping the empty reads of the take's own cycle. A
channel is never taken in two cycles in a row (assertion ``a_take_spacing``),
so that cycle of delay loses nothing. Since the mover does not start on empty
reads alone, a channel's count of them can grow for a multiframe, and it stops
at 127. Drops and empty reads meet in the mover's and the decision's sums.

Clock leaves, hold and reused nets
----------------------------------

That layout passed the router and the setup and hold figures above, but the
ECO's own clock check found the core skew at 64.8 ps against the limit of 60
(39.0 ps in release 1.1), because every new register had gone onto the clock
leaf of its nearest frozen register, and the leaves next to the count unit
took about 300 of them (latest register 327.2 ps against 300.2 ps). A leaf
now takes at most four new registers. The new registers then sit on leaves
further out, and the extracted hold of three scan inputs at FF came out at
-3.8 ps where the patch stage's view had given them its margin. The route
stage now sizes and buffers new cells for setup once more on the extracted
wires and puts a delay cell before each register pin within 3 ps of missing
hold, with every frozen cell held and locked, and routes the changed nets
again.

In the same round the patch stage stopped taking a frozen net into a new cone
by its name alone: the flow's repairs had left synthesized net names on the
complement of a value, so a frozen net now serves a new cone only where the
frozen netlist gives it the new net's values, and the patched layout must
agree with the patched netlist at every register, macro and output pin under
4,096 random patterns or the stage fails. With that, 125 frozen nets are
reused, 201 cells are removed, and setup came out at -6.7 ps after routing,
on empty-read counter paths whose new x1 flops drove 14 fF at 184 ps of slew.
Letting the patch stage's repair move new cells with a 15 ps margin made it
worse (-23.8 ps at the patch stage, -9.7 ps routed) and was taken back. New
scan flops now start at drive 3, since the patch stage's repair sizes no
register.

Result
------

The last layout (``make eco`` at commit 8fab0e2, the ECO of the whole sign-off
run in record 29) gives setup +6.0 ps at SS and hold +6.2 ps at FF after
detailed routing (``build/eco/4_route.timing``; 3.2 ps short of zero at the
patch stage before the route stage's repair), with no router violation. The
patch stage found 78 changed register and macro pins and 299 new registers,
added 2,839 cells and removed 201, touched 3,437 nets, and moved or resized
no frozen cell; the route stage added no delay cell. The unit bench of the
mapper into demapper loop (three runs) and the twelve runs of the top-level
bench pass on the patched sources (``signoff run signoff/fgm.toml --only
bench`` on the patched tree).

Not done: the first forms were not kept as patches; their cell counts were
not recorded.
