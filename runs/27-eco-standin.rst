ECO of the release 1.2 stand-in on flow run 20
==============================================

Release 1.2 goes into the frozen layout of flow run 20 as a functional ECO
(``eco/Makefile``). Until the final change is given, the ECO takes the
development stand-in ``eco/release-1.2-standin.patch``: the count unit keeps the
remainder of the fill term, ``(F - 3Q/8) mod 4``, as a signed 8-bit carry in bits
28 to 35 of the channel's state word, registers it in stage 2 as it is read
(``s2_carry``), adds it into stage 3's change and writes it back with each
decision and each move of drops. The patch also changes the count rule of the
model and of the mapper-demapper unit bench. The three unit runs of that bench
pass on the patched sources, and fail with the bench left as it was (channel 11
of multiframe 10 first), so the carry changes the counts.

The run is ``make ci-eco`` and ``make eco`` on the frozen build of flow run 20,
at four threads, with the ECO scripts as committed with this record, then
``make eco-checks`` and
``signoff run signoff/fgm-eco.toml --only frozen,equiv,routing,slack -j 4``.
The whole sign-off of the ECO configuration was not run.

Changed cones
-------------

The synthesis of the patched sources differs from the frozen netlist far
beyond the count unit. By structure alone (cell functions and leaves, with
sizes, thresholds, buffers and inverter pairs left out), 22,209 of the 72,715
compared pins had another fan-in, in every unit of the block. The synthesis
estimate of the core clock's worst path also moved, from 10 ps short to 34 ps
short, with 116,564 cells instead of 116,420. The cone step therefore takes a
pin as changed only where both the structure and the values under 4,096 random
patterns at the leaves differ. That leaves the 23 pins that the stand-in
changes, all in ``u_map.u_count``::

    cones: 72715 pins compared, 23 changed, 0 clock pins changed, 22186 restructured with equal values under 4096 random patterns
    cones: registers 8 added, 0 removed
    cones: 105 cells in the patched cones, 14 of their nets match a frozen net

They are the 15 bits of ``s3_change`` and ``wdata_in[28]`` to ``[35]`` of the
state register file, whose tie cells the ECO removes. The 22,186 pins that differ
in structure only keep their frozen cones. The own equivalence check of the
final netlist against the patched sources proves that this was right.

Patch, repair and route
-----------------------

On the global routes the new stage-3 cone first missed setup by 268 ps at SS:
the patched netlist builds the added carry from ``FAx1`` cells, whose sum
outputs reached 185 ps of slew on the routed loads. The repair, which may size
and buffer only new cells, took it to +12.1 ps with 79 buffers.

Three faults of the first tries were mended in the script. Setting the frozen
cells dont_touch still let the repair move four of them by up to 0.16 um, so
every frozen cell is now locked for the whole patch stage, and the stage fails
if any frozen cell has moved or changed size. The hold repair at the flow's 5 ps
margin padded 113 frozen ends that meet hold narrowly in the two-corner view,
so the repair now runs with a margin just under zero, and only the ends of the
new cones get delay cells up to 5 ps (two were needed). The first routed
database left the supply pins of the 99 cone cells unconnected, which the ECO
gate caught (198 pins), so the patch stage now ends with ``global_connect``.

The detailed route reroutes the nets without wires in 13 s and ends with no
violation.

======================== ============ ============
Figure                   Flow run 20  ECO
======================== ============ ============
synthesized cells        116,420      116,564
cells added / removed    -            186 / 18
cells resized / moved    -            0 / 0
nets rerouted            -            334
setup WNS, SS (ps)       +15.9        +15.9
hold WNS, FF (ps)        +6.2         +6.2
router violations        0            0
design area (um2)        35,376       35,395
scan chain 0 (flops)     3,311        3,319
core skew / insertion SS 39.0 / 300.2 39.0 / 300.1
======================== ============ ============

Timing is one corner a session on the extracted routes (``4_route_ss.timing``,
``4_route_ff.timing``). The 186 added cells are the 8 new scan flops, 91 cells
of the new cones, 79 buffers and 6 hold buffers of the repair, and 2 delay
cells. The 18 removed cells are 10 gates of the old ``s3_change`` cone and 8
tie cells. Sign-off's frozen check counts the same cells and 334 rerouted nets,
which the ECO's own count of nets with other pins or wires also gives
(316 changed, 18 gone).

Time
----

From an empty ``build/eco`` and the frozen ``6_final.odb``, at four threads,
each step timed on its own (``make -C eco`` with the stage's target, then
``make eco-gate``). The databases, DEFs and netlist came out byte for byte
those of the run before.

============================== ========
Step                           Seconds
============================== ========
sources                        0.5
synthesis                      39
cones                          51
patch, repair, global route    192
detailed route and extraction  46
timing, SS and FF              25
gate                           37
fill, DEF, netlist and GDS     84
============================== ========

From the frozen database to the GDS the ECO takes 6.9 minutes, and ``make
ci-eco`` 6.5 minutes to its gate. The landing check must also build the frozen
``6_final.def``, the final stage of flow run 20, which took about a minute
there, so the ECO adds about 7.5 minutes to the layout part of the landing
check. That part runs beside the function checks, so the whole check grows by
at most as much.

Checks
------

``make eco-checks`` passed in 5.2 minutes: the four-state reset on the patched
netlist (9,634 reset registers known), scan shift through all 16 chains of the
final netlist, equivalence of the final netlist with the patched sources
(exit 0, with the scan inputs held off and the scan outputs left out), the
clock report with every lane figure within 1 ps of flow run 20's, and the
floorplan and scan check (density of the free area 73.9%, SLVT 8.4% of 130,219
cells).

``signoff run signoff/fgm-eco.toml --only frozen,equiv,routing,slack -j 4``
took 34 minutes beside another sign-off run on the machine and passed all
four::

    PASS  frozen       7 of 7 items passed, 599 s
            note: placement: frozen.except allows 18 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 1048 s
    PASS  slack        39 of 39 items passed, 1806 s
    PASS  routing      5 of 5 items passed, 2002 s
    figures: wire_length_um=9.2914e+05 period_ns=0.6779 setup_slack_ns=0.014059 hold_slack_ns=0.005066

Setup is release 1.1's to the picosecond (+14.1 ps, the output of transmit
lane 2 at SS). The worst hold is now on a new path, from ``s2_carry[7]`` to
``wdata_in[35]`` of the state register file at FF, +5.1 ps against +5.7 ps in
release 1.1 (shift mode at FF there). The frozen check's figures are 186 cells
added, 18 removed, none resized or moved, and 334 nets rerouted.

The fault of the ECO configuration that stitches no new flop
(``tests/faults/eco_chain_skipped.patch``) was planted by hand in a copy of the
project and built with ``make -C eco patch`` (5.9 minutes from an empty
``build/eco``). The floorplan and scan check on its ``3_patch.def`` failed as
it must::

    FAIL scan: 8 scan flops are in no chain

The copy's synthesized netlist was byte for byte that of ``build/eco``, so the
ECO does not depend on the folder that it runs in.

Not run or not tried
--------------------

The whole sign-off of ``signoff/fgm-eco.toml`` (bench, gate-level runs,
mutants, power, decks and faults among it) was not run. Of its three faults
only the unstitched flops were tried, by hand. The lane figures are held by the
own clock check, since the sign-off's clock figures of release 1.1 were not
read: a ``--only clocks`` run on the frozen layout was stopped after an hour,
when the machine's memory ran short beside other sign-off runs. The stand-in
removes no register and changes no register's clock, so the ECO's code for
those cases has not been exercised.
The bench reads its cases from ``tests/cases`` of the project's root, so a
patch that changes case files is not seen by the ECO configuration's bench.
