First whole sign-off run
========================

``signoff run signoff/fgm.toml -j 8`` ran whole, in both modes, on the final
layout of flow run 10 (RTL and constraints of commit 18b6c26, whose RTL equals
that of commit b3c59c6), with every bench run passing on the RTL. It took about
two hours, most of it in gate-level simulation, the routing check and DRC.

Lines of the report::

    PASS  size         2 of 2 items passed, 113 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  structure    6 of 6 items passed, 202 s
    PASS  bench        17 of 17 items passed, 271 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  placement    4 of 4 items passed, 315 s
    OPEN  mutants      0 of 1 items passed, 478 s
            error run: with no mutant on, run test=workload of fgm_tb does not pass on the RTL as Yosys reads it
    PASS  equiv        6 of 6 items passed, 585 s
    PASS  grid         7 of 7 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 1617 s
    OPEN  electrical   11 of 13 items passed, 2803 s
            fail slew/func/SS: 11 pins over; worst rebuffer13318/A 0.4118 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2813 s
    FAIL  slack        37 of 41 items passed, 2833 s
            fail output_hold/func/SS: -0.043017 ns (at least 0), u_tx_lane3.launch[5]$_DFF_P_/QN to tx_lane3_data[5]; 31 of 289 endpoints miss
            fail output_hold/func/TT: -0.007384 ns (at least 0), u_tx_lane3.launch[5]$_DFF_P_/QN to tx_lane3_data[5]; 10 of 289 endpoints miss
    PASS  corners      11 of 11 items passed, 2834 s
    PASS  macros       15 of 15 items passed, 5965 s
    PASS  exceptions   3 of 3 items passed, 6249 s
    FAIL  constrained  18 of 19 items passed, 6254 s
            fail port_hold: 132 ports are timed against a clock for setup, with hold cut: rx_lane0_data[0] ...
    OPEN  clocks       44 of 46 items passed, 6254 s
            fail slew/func/TT: 81.319 ps (at most 60), u_map.u_count.wr_count[10]$_DFF_P_/CLK; 95 of 34902 pins over
    PASS  sdc          28 of 28 items passed, 6255 s
    OPEN  gatesim      8 of 16 items passed, 6507 s
            fail synth/test=workload: fails from seed2, seed3: ERROR 389 ns cycle 1: client_out gives block 2f893afba386e98b3 on channel 60
    OPEN  power        8 of 9 items passed, 6513 s
            fail period/ring_clk: the workload test=workload runs ring_clk at 0.6779 ns, and the mode func signs it off at 5 ns
    OPEN  ir           0 of 1 items passed, 6513 s

Coverage and crossings passed their items and failed only because their
pending rows were still listed. Shift mode met setup and hold at SS, TT and FF.

What each miss is, and what was done
------------------------------------

- Mutants. The check first runs the bench on the design as its reader writes
  it out, and seven of eight runs failed there. The cause is in the
  simulation of that text, not in the RTL (record ``mutants-design-as-read``):
  the simulator cuts the negative base of a part-select that the reader writes
  for the calendar line merge. The RTL was left as it is and the item stands as
  a tool fault.
- Gate-level simulation. Every run passed on the final netlist from all four
  starts, and on the synthesized netlist from all ones and the first seed.
  From the two other seeds the synthesized netlist failed in the first cycle,
  on client outputs that its random state drove before the core reset had
  passed its synchronizer. The bench judged them too early; since commit
  8d3ccca it judges the client outputs only once the reset has passed the
  synchronizer. Not run again since.
- Transmit lane 3 missed output hold at SS by 43 ps. Its forwarded clock gate
  had been placed 105 um from its pin, so its clock left 130 ps after its data.
  From flow run 11 the gate and the cells after it are placed beside the leaf
  that clocks them (hold at SS +16.6 ps in flow run 12, one corner a session).
- The scan enable tree had an INVx1 driving ten INVx4 (412 ps at SS), because
  the route stage's repair still saw scan_en as a constant. From flow run 12 the
  route stage frees it for the repair as the placement stage does.
- Clock slew. 95 register clock pins saw up to 81 ps at TT against 60, behind
  BUFx4 leaves. From flow run 13 the core tree has no BUFx4 (core skew at SS
  89.7 ps in run 12, 50.5 ps in run 13).
- Port hold. The shift mode cut hold from the receive lane inputs, which the
  constrained check refuses for a port timed for setup. From flow run 14 the
  cut is gone, and the hold repair sees those inputs with the shift mode's
  tester hold (0 ps against their clock's mean arrival) as it already did for
  the scan inputs.
- Power. The workload drove the ring clock from the core clock to save
  simulation time, and power needs every clock at its specified period or
  slower. The power run now passes ``+ring_own_clock``, which keeps the 5 ns
  ring clock. IR drop waits on power. Neither was run again.

Not run in this run or after it: the whole sign-off on the layout of the
frozen RTL (flow run 14), which had not been made when this record was written.
