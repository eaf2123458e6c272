The ECO's clock and scan-enable slew, and the planted chain fault
=================================================================

Record 31 left three sign-off checks of the release 1.2 ECO layout (run 38)
failing: clocks (34 clock pins of new flops over the 60 ps clock slew limit
at TT), electrical (8 scan-enable pins of new flops over 0.32 ns at SS) and
faults (the planted fault ``eco_chain_skipped`` could not be judged). This
record gives their causes, the fix that lands for the faults check, and
runs 40 to 50, the trial ECO layouts that mended the two slews but not
setup. The trial scripts were edits of ``eco/patch.tcl`` in work folders
beside the repository; none of them is committed, and ``eco/patch.tcl`` on
main is still run 38's.

Causes
------

Both slews come from one step of the patch stage. The new cells are placed
at the mean of the cells that they connect to, and the new flops then take
their clock leaf, their scan-enable group and their place in a chain on
those places; only after that are the new cells legalized. The legalizer
moved 1,444 cells over 12 rows, by up to 43.9 um, for want of room next to
the count unit (``DPL-9537`` in the patch stage's log of run 38).

- Clock slew. Read on run 38 with the flow's own extraction at TT (the
  platform's TT libraries, ``4_route.spef``), the worst new-flop clock pin
  is ``empties[9][6]`` at 78.3 ps, against sign-off's 77.8 ps on the same
  layout, so the flow's extraction tells this figure. The new flops stand up
  to 104 um from their leaf's buffer, where the frozen leaves reach 6 um
  (median; 20 um at the 90th percentile).
- Scan-enable slew. ``eco_scan_enable_8`` drives 16 new flops from
  (106, 242) um, and the flop ``empties[4][2]`` stands at (131, 261), 40 um
  from it, with 28.6 fF of wire on the net. Sign-off's timer also gives the
  frozen scan-enable tree its slews under case analysis (0.22 ns at the
  buffer's input, from the BUFx5 that drives the tapped net), where the
  flow's timer sets the slew of a net that case analysis holds constant to
  zero at its driver (0.097 ns at the same pin, all from the wire). The
  flow's repair therefore never sees these slews; the sign-off's timing
  script of the electrical check, run again with a probe of those pins
  added, gave 0.360 ns at ``empties[4][2]/SE``, 0.221 ns at the buffer's
  input and 0.259 ns at its output.
- Faults. The check's copy of a project over 3 GB holds a built file over
  1 MB only if the run reads it or a fault names it under ``needs``; the
  clean run of ``eco_chain_skipped`` reads ``build/eco/3_patch.def``, which
  was not named. Its command was also the whole floorplan check, which fails
  on the ECO layout anyway (free-area density 75.1%).

Faults: mended
--------------

Commit fa0637c names the patched DEF and the patch stage's large inputs
under the fault's ``needs``, and makes the fault's command the scan check:
``scripts/check_floorplan.tcl`` with ``FLOORPLAN_PARTS=scan`` judges the
scan chains alone and prints the rest as notes (``make -C flow
check-scan``); the full floorplan check is unchanged. On a checkout of that
commit holding record 31's build of run 38, ``signoff run signoff/fgm-eco.toml --only faults -j 4`` ran the clean
commands (the scan check passes on run 38's patched DEF) and the three
faulted copies; the chain fault rebuilt the cones and the patch stage in its
copy (about 17 minutes) and was caught. The run ended::

    FAIL  faults       3 of 4 items passed, 1175 s
            fail pending/*: nothing fails under the pending row fgm-eco:faults: remove the row

and the row was removed (commit d44e847).

Trial layouts
-------------

Each trial started from the frozen layout and the cones of run 38 and ran
the patch, route and final stages (about 16 minutes each). Figures are the
flow's own, at SS for setup and FF for hold, as in the runs table.

=== ================================================================ =============== ===============
Run Change from run 38                                               Patch setup     Route setup
=== ================================================================ =============== ===============
40  new cells legalized before leaves, enable groups and chains;     -48.9 ps        stopped
    leaves chosen by launch arrival on the legalized places
41  run 40 with a power recovery of the new logic beyond the         -48.9 ps        stopped
    repair's margin (it changed no cell)
42  run 40, each group of at most 16 new registers within 20 um      -40.1 ps        not run
    on a copy of a frozen leaf buffer on that buffer's input net,
    beside the group; the leaf by mean launch arrival
43  run 42, the leaf by the latest launch arrival                    -54.0 ps        not run
44  run 42, the leaf that clocks the most of the group's frozen      -30.7 ps        -19.2 ps
    launching registers
45  run 44 with the copies next to their input net's driver          -33.7 ps        -8.2 ps
46  run 38's leaves; new registers over 20 um from their leaf's      -21.3 ps        -89.2 ps
    buffer on a copy of it next to it (72 copies); enable groups
    and chains on the legalized places
47  run 46 with each copy amid its registers                         -9.1 ps         -91.9 ps
48  run 38 with only the enable groups formed on the legalized       -12.0 ps        -16.5 ps
    places (the buffers legalized into the gaps)
49  run 47 with each copy's input on the frozen leaf itself, so      -14.3 ps        -26.7 ps
    that the far flops keep a late clock
=== ================================================================ =============== ===============

What they showed:

- Leaves chosen on the legalized places (run 40) clock the count unit's new
  registers from the leaves around the places where the legalizer put them,
  48 ps before the registers that feed them (``s1_move`` to
  ``empties[16][3]``).
- The placement estimate of clock arrivals, on which runs 42 and 43 chose,
  does not foretell the copies' arrivals: in run 42's patched layout it
  puts the clock of the new flop ``empties[21][3]`` at 314.7 ps, after
  ``s1_move``'s 299.9 ps, while on the global routes run 42's worst path
  has ``s1_move`` at 307.9 ps and the new flop ``empties[3][4]``, on a copy,
  at 270.3 ps. Choosing the leaf of the launching registers themselves
  (run 44) removes that guess.
- A copy next to its group keeps the new flops' clock slew low; a copy next
  to its input net's driver (run 45) leaves a long leaf wire, and the new
  flops' clock pins reach 152 ps at TT in the flow's extraction. Run 47's
  worst clock pin reads 43.4 ps and run 44's rerun 48.5 ps (a frozen clock
  gate under a loaded leaf), against 78.3 ps on run 38.
- Run 38's leaves give the far new flops their setup from the long leaf
  wires themselves: on a copy the wire's delay is gone, and ``s2_force[2]``
  to ``s3_step[3]`` misses by 89 to 92 ps (runs 46 and 47), its capture clock
  at 238 ps against a launch at 290 ps.
- In runs 44, 45 and 48 the worst paths are frozen ones, ``sweeping`` to
  ``pending[9][6]`` and its neighbours in the count unit, which met setup on
  run 38. Their cells are all frozen; what differs, read with the placement
  estimate on the patched layouts of runs 38 and 44, is the load on two
  frozen nets (``sweeping``'s output 4.0 and 7.3 fF, ``_136527_``'s 5.8 and
  8.7 fF, whose slower edge costs ``_136535_`` another 8 ps) and the capture
  leaf, which on run 38 carried four new flops and so came 3 ps later. The route stage's
  buffers at the drivers of frozen nets take some of it back (run 45: from
  -33.7 to -8.2 ps).
- Run 48 differs from run 38 only in where the 22 enable buffers stand and
  which flops each drives, nets that carry no timed path, and still ends
  17 ps lower after routing. The ECO's closure on this die moves by tens of
  ps with changes that touch no timed path, through the legalized places
  and the routes around them.
- Run 49 hangs each copy on its frozen leaf, amid the far flops, and brings
  their clock back to 282 ps against the launch's 290 ps on ``s2_force[2]``
  to ``s3_step[16]``, which still misses by 26.7 ps: the frozen launching
  flop is an x1 with 120 ps from clock to output.
- The free-area density of the final DEF is 75.1% on run 47 and 75.0% on
  run 48 (the floorplan check fails both, over 0.75).

Not kept: none of the trials meets setup in the flow's own timing, which the
landing check's ECO gate asks for, so main keeps run 38's patch stage and
its layout stays the release 1.2 layout of record 31.

Sign-off on runs 47 and 44
--------------------------

``signoff run signoff/fgm-eco.toml --only clocks,electrical,slack -j 8`` in
run 47's work folder gave, before it was stopped while the clocks check's
exception audit ran (the whole run of record 31 spent about 95 minutes there)::

    FAIL  electrical   13 of 14 items passed, 1466 s
            fail pending/*: nothing fails under the pending row fgm-eco:electrical: remove the row
    FAIL  slack        38 of 39 items passed, 1472 s
            fail setup/func/SS: -0.065033 ns (at least 0), u_map.u_count.s2_force[2]$_DFF_P_/QN to u_map.u_count.s3_step[3]$_DFF_P_/D; 26 of 71922 endpoints miss, by 0.7106 ns in all

So the enable groups formed on the legalized places pass the electrical
check (every scan-enable pin within 0.32 ns at SS in both modes), and
sign-off reads run 47's setup 27 ps better than the flow (-65.0 against
-91.9 ps), as it read run 35's 8.4 ps better. The clock slew of run 47 was
not judged by sign-off; the flow's extraction at TT, which read run 38 within
0.5 ps of sign-off, gives 43.4 ps.

Run 44 (the leaf that clocks most of a group's launching registers, copies
amid the groups; its route stage from the rerun) came next, with ``--only
electrical,slack -j 8`` in its work folder::

    FAIL  electrical   13 of 14 items passed, 1463 s
            fail pending/*: nothing fails under the pending row fgm-eco:electrical: remove the row
    FAIL  slack        38 of 39 items passed, 1469 s
            fail setup/func/SS: -0.009748 ns (at least 0), u_map.u_count.sweeping$_SDFFE_PP0P_/QN to u_map.u_count.pending[10][6]$_SDFF_PP0_/D; 6 of 71922 endpoints miss, by 0.04079 ns in all
    figures: period_ns=0.6779 setup_slack_ns=-0.009748 hold_slack_ns=0.003679

Sign-off reads its setup at -9.7 ps (6 endpoints, all the frozen
``sweeping`` to ``pending`` paths), 9.5 ps better than the flow's -19.2 ps,
and its hold at +3.7 ps; its electrical check passes, and the flow's
extraction gives its worst clock pin 48.5 ps at TT. Of the trials it comes
nearest to a layout that passes all three checks; what is left is the load
that the ECO puts on the frozen count unit's ``sweeping`` paths. Its clock
slew and the rest of sign-off were not run on it.

Run 50 reran run 44's route stage with the buffers for new loads on frozen
nets given to every path within 10 ps of setup (``-slack_max 10``, 400
paths) in place of those that miss: it buffered the same 16 frozen nets, and
its final DEF is run 44's byte for byte (``cmp``).
