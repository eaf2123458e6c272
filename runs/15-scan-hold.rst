Hold cells of the scan chains
=============================

Flow run 14 left 8,878 hold cells in the routed layout, and its final layout
filled 75.6% of the free area against the floorplan check's 75%. The hold
report (``make -C flow hold-report``) sorted them by the pin they end on and by
the views that need them. Lines for the routed layout of flow run 14, shift
mode at FF::

    hold cells in shift/ff: 8878 in 6543 groups
    class            cells  needed  margin   spare untimed
    scan SI           5254     846    3249    1159       0
    functional        2128    1251     466     411       0
    macro pin         1244     952     142     150       0
    all              34813  19896   17338      300                      5260    5207

The last line is the chain summary: 19,896 of 34,813 chain links joined two
flops on different clock leaves, and 5,207 of the 5,260 hold cells on chain
links sat on those. The chains were stitched by location at placement, before
the clock tree, so neighbours landed on different leaves, and each such link
saw up to 28 ps of skew at FF (SS 40 ps). A further 3,249 scan cells were
needed for the 10 ps repair margin alone. Functional and macro pins account
for most of the remaining cells, and the report finds no crossing or
synchronizer among them.

The chains are now stitched again in the clock tree stage, after the tree is
built and the macro clock pins and forwarded clock gates are on their leaves,
before the setup and hold repair. Each clock's rising-edge flops are grouped by
leaf net, the leaves taken north to south in strips, and the flops of a leaf
walked nearest first. Every chain keeps its clock, its length, its falling-edge
tail and its port nets, and the chain report is written anew for the shift
check. The hold repair margin went from 10 to 5 ps, as derived in the
specification (Budgets).

Flow run 17 took flow run 14's placement and ran the clock tree, route, ECO and
both corner timings at four threads. Lines of the clock tree stage::

    scan reorder: core_clk, 10 chains, links between leaves 19389 before, 1602 after
    [INFO RSZ-0032] Inserted 3465 hold buffers.

and of the hold report on its routed layout::

    scan SI            404      56      61     287       0
    all              34813   2693   18047       26                       404     404

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 14
     - flow run 17
   * - hold cells after the clock tree
     - 6,048
     - 3,605
   * - of which on scan inputs
     - 2,895
     - 135
   * - hold cells after the route
     - 8,878
     - 5,019
   * - of which on scan inputs
     - 5,254
     - 404
   * - chain links between two leaves
     - 19,896
     - 2,693
   * - cell area (um2)
     - 23,525
     - 23,180
   * - utilization of the core
     - 72.7%
     - 72.0%
   * - density in the free area
     - 75.6% (fails)
     - 74.5% (passes)
   * - setup WNS at SS (ps)
     - +10.6
     - +5.8
   * - setup WNS at FF (ps)
     - +21.7
     - +19.8
   * - hold WNS at SS (ps)
     - +15.4
     - +13.9
   * - hold WNS at FF (ps)
     - +2.8
     - +5.9
   * - DRC after the route
     - 0
     - 0
   * - ECO delay cells
     - 0
     - 0

The density of flow run 14 is that of its routed layout (``5_eco.def``), the
same figure as on its final layout. The landing gate passes on flow run 17, and
the shift check passes on its routed netlist (16 chains, 3,376 cycles) and
still catches the cut chain. The worst FF hold path is now between registers
(+5.9 ps, ``u_dmp_nco.returned[4][0]`` to ``u_dmp_nco.g_chan[4].flight[2]``).

A clock tree stage with the reorder at the old 10 ps margin, run alone, left
3,745 hold cells, 230 of them on scan inputs, so the reorder removed most of
the cells and the lower margin about 140 more at that stage.

The tree repair that follows the reorder in the clock tree stage moves some
flops to other leaves, so 2,693 links cross leaves in the routed layout rather
than the 1,688 that the reorder left. Power and the sign-off checks were not
run on flow run 17, because no final stage or workload simulation was made on
it. The report's split into needed, margin and spare subtracts each group's
delay from the slack at its pins and ignores the load that the group adds or
removes, so its split is an estimate. Its margin column counts against the
margin in force when it ran, 10 ps for flow run 14 and 5 ps for flow run 17.
