SLVT share of flow runs 16 and 19
=================================

The floorplan check gave an SLVT share of 6.1% on the final layout of flow run
19, where the README had given 11.7% for flow run 16. Both figures are right
for their runs. The check reads the components of a DEF and sorts every
standard cell by the threshold suffix of its name (``_R``, ``_L``, ``_SL``).
Fillers, tap cells and decaps are left out, and macros have no suffix. The
share is therefore one of standard cells with a function, clock tree buffers,
clock gates, hold buffers and tie cells included. It is held to at most 25%.

A count of the cells in the final netlist of run 19 (``6_final.v``), made
apart from the check with the same classes, gives the check's numbers to the
cell::

    cells 131388: RVT 107113, LVT 16283, SLVT 7992 (6.1%), physical cells left out 459399

The same check on the final DEF of run 16, from the build folder of that
run, reads::

    cells 136739: RVT 103996, LVT 16768, SLVT 15975 (11.7%), physical cells left out 442055

The check counts correctly and is unchanged.

Where the share moved
---------------------

Both runs synthesized the same netlist (byte for byte) and placed it the
same way (the placed DEFs are equal byte for byte). The shares part at the
clock tree stage.

============= ======= ====== ===== ======= ====== =====
Stage         Run 16                Run 19
------------- -------------------- --------------------
              Cells   SLVT   Share  Cells   SLVT   Share
============= ======= ====== ===== ======= ====== =====
synthesis     117,118 6,750  5.8%  117,118 6,750  5.8%
placement     126,527 9,572  7.6%  126,527 9,572  7.6%
clock tree    133,509 14,372 10.8% 130,474 7,989  6.1%
detail route  136,739 15,975 11.7% 131,388 7,992  6.1%
final         136,739 15,975 11.7% 131,388 7,992  6.1%
============= ======= ====== ===== ======= ====== =====

Cells are standard cells without fillers and taps. After the tree, the setup
repair sizes every cell together for slack and area, paths that met included,
and changes thresholds both ways. In run 16 it raised the SLVT count by 4,800.
In run 19 it changed the threshold of more cells and lowered that count by
1,583, mainly by taking flops and AO32 cells from LVT to RVT (1,016 and 856)
and dropping 391 SLVT inverters::

    run 16: [INFO RSZ-0051] Resized 19938 instances: 3079 up, 0 up match, 716 down, 16143 VT
    run 19: [INFO RSZ-0051] Resized 34496 instances: 4934 up, 0 up match, 2091 down, 27471 VT

The tree stage differs between the two runs in two ways. Run 19 stitches the
scan chains again by leaf after the tree, before the repair, and its hold
margin is 5 ps instead of 10 ps. The hold pass after the setup repair found
584 endpoints under the margin instead of 3,332 and added 2,420 hold buffers
instead of 4,983, nearly all of them RVT. Which of the two changes turned the
setup repair toward RVT was not separated, because that would need the tree stage run
with each change alone.

Other measures of the same final layouts:

============================================ ====== ======
Share of SLVT                                Run 16 Run 19
============================================ ====== ======
standard cells, fillers and taps left out    11.7%  6.1%
every instance, fillers and taps included    9.8%   5.0%
cell area, fillers and taps left out         9.0%   4.5%
============================================ ====== ======

Not checked: the leakage of either layout was not compared, and the README's
10.5% for run 14 was not traced.
