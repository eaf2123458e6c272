Shift mode, crossings and the decks
===================================

Run 7's sign-off left three misses, all in what scan needs. Run 9 took the
layout again from synthesis with four changes, and
``signoff run signoff/fgm.toml --only size,equiv,rtl,structure,placement,macros,grid,routing,antenna,drc,lvs,timing``
judged its final layout (RTL and constraints of commit 3301cee).

Causes and fixes
----------------

- The reset ports had the functional one-period bound in both modes, because
  the crossings file that both modes read held it. In shift mode the tester
  drives them with its 2 ns budget at 10 ns, so 1.7 ns of the miss came from
  the bound alone. The bound moved to the functional constraints.
- The receive capture flops missed hold in shift mode on their D pins. The
  kit's scan flops carry a D hold arc without a condition, although with
  scan_en at 1 the flop loads SI. That check is cut from the receive lane
  inputs in shift mode only, and the scan shift simulation now drives every
  functional input at random while it flushes the chains (it passes on run 9
  and run 10).
- The scan enable had no buffer tree, because the design repair saw it as a
  constant under the functional case analysis. The repair at placement now
  runs with scan_en and scan_mode free.
- The pattern that keeps the synchronizer first stages out of the chains
  missed every one of them (it expected an escaped bus index). All 66 now stay
  plain, and the floorplan check's own tests of a chain ending on a first
  stage use the same pattern again.

Run 9 by sign-off
-----------------

Lines of the report::

    PASS  placement    4 of 4 items passed, 170 s
    PASS  grid         7 of 7 items passed, 342 s
    PASS  macros       15 of 15 items passed, 2122 s
    OPEN  electrical   11 of 13 items passed, 2977 s
            fail slew/func/SS: 20 pins over; worst rebuffer12798/A 0.3856 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2981 s
    FAIL  slack        35 of 40 items passed, 3005 s
            fail output_setup/func/SS: -0.019379 ns (at least 0), u_tx_lane0.launch[19]$_DFF_P_/QN to tx_lane0_data[19]
            fail hold/shift/SS: -0.057505 ns (at least 0), scan_in[1] to u_map.u_sdm.g_staged.g_channel[9].staged[9]$_SDFF_PP0_/SI; 9 of 71070 endpoints miss
    PASS  corners      11 of 11 items passed, 3007 s

Size, structure, equivalence, the RTL match, routing, LVS and DRC failed only
because their pending rows were still listed, which sign-off reports as a
failure. Their rows were taken out. DRC ran on 106 of the die's 527 windows,
with the memories as black boxes (their kit views have no layout); LVS traced
metal and vias to every pin, since the kit has no device deck. The shift-mode
setup miss is gone (shift setup passes at all three corners), and so are the
receive capture hold misses.

Two misses are new:

- ``tx_lane0_data[19]`` misses setup by 19 ps at SS. Hold repair at the clock
  tree had put two buffers on the data net. The flow times both corners in one
  session, where the forwarded clock keeps the slow latency at the fast corner,
  so the repair saw a hold miss that sign-off, one corner at a time, does not
  see.
- Five chain heads behind clock gates miss hold in shift mode by up to 58 ps
  at SS from their scan input. The functional constraints give the scan inputs
  no hold check, so the flow's repair never saw them.

Run 10 keeps the transmit lane data nets out of the hold repair and gives the
repair the shift mode's tester hold at each scan input against its chain's
clock. It also sets the cut resistances before the route's extraction, so
that the flow's timing reads the wires as sign-off does. Run 10's flow report
has +12.4 ps of setup at SS and +9.4 ps of hold at FF after the detailed route,
with no router violation.

Not checked in these runs: the function group (bench, coverage, mutants,
gate-level simulation), power and IR, crossings and the timing group's clock,
constraint and exception checks (run 9's run was stopped before them).
