ECO of release 1.2 with proved cones
====================================

Record 29 found the ECO layout of run 28 unequal to its sources at 67
registers and one macro input, because the patch stage reused frozen nets, and
kept restructured pins on their frozen cones, on agreement under 4,096 random
patterns alone. It also found the scan enables of new flops over the slew
limit, the core scan chains 5.4% apart and the power workload in a form that
the sign-off command does not take. This record covers the changes to the ECO
for those four items and the layouts that they gave (runs 29 to 35 of the
runs table), each made with ``make -C eco route final`` from the frozen
database of flow run 20 (``build/flow``, a byte-identical rebuild).

Proofs in the cone stage
------------------------

``eco/prove.py`` turns each netlist's cells into clauses (from the Liberty
functions that the cone stage already simulates) in one incremental SAT
solver (CaDiCaL 1.9.5 through python-sat), with ports and the outputs of
registers, clock gates and macros shared by name. On the way up, a net whose
random-pattern values match a net of the reference netlist (or its
complement) is proved equal to it and then shares its literal, so that a pin's
proof only reasons over the cells where the netlists differ. A proof has a
budget of 20,000 conflicts; a pin whose proof runs out is rebuilt and a net is
not reused, so an undecided proof never counts as equal.

``eco/cones.py`` now uses it three ways:

- a pin whose fan-in differs in structure from the frozen netlist's but whose
  values agree keeps its frozen cone only if the proof finds the two equal;
- a frozen net of the layout serves a new cone only if the proof finds it
  equal to the new net (up to four candidates with equal values are tried);
- ``--check``, the patch stage's gate, proves every register, macro and output
  pin of the patched layout equal to the patched netlist, after the
  random-pattern comparison.

Seen to fail on a bad input: ``--check`` on the patched netlist of run 28
(``3_patch.v`` of record 29's ECO against its ``1_synth.v``) reports 68 pins
that differ, the 60 empty-read counter bits, ``s3_base`` bits 17 to 19,
``s3_force`` bit 17, the three ``write_carry`` bits and
``u_map.u_count.u_state.u_macro/wdata_in[27]``, which are the 67 registers and
the macro input that sign-off's equiv check found::

    agreement: 37727 pins compared under 4096 random patterns and proved by SAT,
    68 differ or are not proved; 22504 SAT calls: 20767 proved equal,
    1737 shown to differ, 0 undecided within 20000 conflicts

On the present patch the cone stage keeps 21,049 restructured pins, shows
``wdata_in[27]`` to differ (so its cone is rebuilt, which random patterns had
missed), proves 162 frozen nets equal to new ones and refutes 36 candidates
that random patterns had passed (``build/eco/2_cones.rpt``). Each later patched
layout passed ``--check`` with all 37,727 pins proved equal and none
undecided. The cone stage takes about 7 minutes and the check about 7.

Scan enables and chains
-----------------------

New flops no longer join their nearest frozen flop's scan-enable net. They go
in groups of at most 16 within 20 um behind a BUFx3 of their own, whose input
taps the scan-enable net of the nearest frozen scan flop, one buffer to a
frozen net: 22 buffers for 299 flops.

A new flop joins the chain of its nearest flop among the chains of its clock
that are still under 4% longer than that clock's shortest. A first rule, at
most 16 flops over the shortest, spread the new flops into chains far from the
count unit (3,326 to 3,343 flops); their scan wires on frozen flops' outputs
and the nets rerouted around them lengthened frozen paths of the count unit
(674 frozen nets gained over 30% and 1 fF of capacitance, and the frozen path
from ``sweep_chan[1]`` to ``s1_subslots[2]`` missed by 7.9 ps). With the 4%
rule the core chains run from 3,311 to 3,443 flops.

Setup after routing
-------------------

============================================================== ========= ========= =========
layout (each keeps the changes above it, unless taken back)    patch     route     route
                                                                setup     setup SS  hold FF
============================================================== ========= ========= =========
29: proved cones, enable buffers, chains within 16 flops        -1.5      -9.4      +3.7
30: repair 10 ps beyond the flow's margin, area price 20        -6.2      -7.9      +4.1
31: chains within 4%                                            not kept  -7.9      +6.2
32: clock leaf by the arrival at the registers that launch      +10.3     -2.5      +5.3
33: frozen nets held through the repair                         -891.8    not run   -
34: frozen inputs put back after the repair, then a second      -6.7      -3.3      +6.2
    repair with frozen nets held
35: new loads off frozen paths that miss after routing          (as 34)   +0.5      +6.2
36: the same for paths within 5 ps, route repair margin 10 ps   (as 34)   -14.2     +6.2
    (taken back)
37: a second round of clock leaves, new launching registers     -39.9     not run   -
    counted (taken back)
38: run 35 with the enable buffers' cells named apart from      -6.7      +0.5      +6.2
    their nets
============================================================== ========= ========= =========

The patch stage's figures are on global routes and include frozen paths,
which that view times pessimistically (run 30's -6.2 ps was the frozen path
from ``sweeping`` to ``pending[19][6]``, which met after routing).

- Runs 29 to 31: the misses after routing were new registers of the count
  unit (``s3_step``, ``empties``) clocked 43 to 46 ps before the registers
  that launch into them, since each new register took the leaf of its nearest
  frozen register. The repair's price of period in area (the tool's hook,
  ``tools/hooks/eco_repair.tcl``) and a 10 ps margin did not close them.
- Run 32: a new register now takes, among the leaves of its twelve nearest
  frozen registers of its clock (at most four new registers a leaf), the one
  whose clock arrives closest to the mean arrival at the frozen registers
  that launch into it. The new cones then met; the one miss (-2.5 ps) was a
  frozen path from ``sweep_chan[1]``, where the repair had put two buffers
  (BUFx6f, BUFx12f) between the frozen flop and its frozen loads to speed a
  new cone that taps it.
- Run 33: holding every net that a frozen cell drives through the repair left
  the new counters' wide fan-out directly on frozen flops (-891.8 ps); stopped
  after the patch stage.
- Run 34: the first repair runs free; then each of the frozen cells' inputs
  that it moved goes back to its frozen net (765 inputs, 117 buffers left
  without loads swept), and a second repair with the frozen nets held mends
  the new cones. After routing, the one frozen path that missed ran from
  ``s4_sum[0]``, an x1 flop whose output now also drives a new AND2, to
  ``wr_count[17]`` (-3.3 ps; the flop's clock-to-output 139.9 ps).
- Run 35: the route stage, on the extracted wires, puts the new loads of each
  frozen net on a path that misses setup (other than the path's own next pin)
  behind a BUFx2 beside the frozen driver (six nets), then repairs and routes
  again. Setup met with +0.5 ps at SS, on a new-cone path from the new flag
  ``empty_chan[0][1]`` to ``empties[7][4]``, whose launching flag sits on a
  leaf 48 ps later than the capturing counter's.
- Run 36: taking the new loads off every path within 5 ps and repairing for
  10 ps put buffers on new-cone paths too (``s4_sum[0]`` to ``write_carry``,
  -14.2 ps); taken back.
- Run 37: choosing every leaf a second time with the new launching registers
  counted gave -39.9 ps at the patch stage; taken back.
- Run 38: the sign-off's netlist reader refused run 35's netlist, since each
  enable buffer's cell and its output net had the same name
  (``eco_scan_enable``); the cells are now ``eco_scan_enable_buffer``.

Result
------

Run 38 (``make -C eco route final`` at commit ed82832, in a work folder whose
``build/flow`` is a byte-identical rebuild of flow run 20) is the layout of
release 1.2. The cone stage finds 79 changed register and macro pins (78 and
``wdata_in[27]``) and 299 new registers; the patch stage adds 3,439 cells,
removes 221, reuses 118 proved frozen nets, touches 3,999 nets, moves or
resizes no frozen cell, and its check proves all 37,727 pins equal to the
patched netlist. The route stage takes the new loads of six frozen nets behind
buffers, adds no delay cell for hold, and ends with no router violation:
setup +0.5 ps at SS and +25.2 ps at FF, hold +18.8 ps at SS and +6.2 ps at FF
(``build/eco/4_route_ss.timing``, ``4_route_ff.timing``), 3,445 cells added in
all, design area 35,769 um2 (72% of the core). The core scan chains hold 3,311
to 3,443 flops, 22 enable buffers drive the new flops' scan enables.

Sign-off's slack and electrical checks on run 35's layout, whose cells stand
as run 38's (``signoff run signoff/fgm-eco.toml --only
slack,electrical,frozen`` in a work folder): slack 39 of 39 with setup
+8.86 ps and hold +5.68 ps, electrical 13 of 13, and its frozen check erred on
the clashing names, which led to run 38. Run 38's routes differ from run 35's,
and its whole sign-off run (record 31) finds 8 scan-enable pins over the slew
limit.
