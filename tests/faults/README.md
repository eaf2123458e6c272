# Planted faults

Each patch in this folder plants one bug in a copy of the project and its build. The sign-off's faults check applies it with `patch -p1`, runs the stage of the flow that the patch touches again, and requires one of the project's own checks to fail with its message. The same check must pass on an unchanged copy. The faults, their commands and the messages they must print are listed in the sign-off configuration.

| Patch | Bug | Run again | Caught by |
|---|---|---|---|
| `tx_setup_multicycle` | Transmit data is timed against the forwarded clock edge one line period after the one it leaves with. | nothing | clock report, transmit lane window |
| `reversed_rx_lanes` | The receive lanes are placed on the west edge in reverse order. | synthesis and floorplan | floorplan check, lane quadrants |
| `state_macro_turned` | Each channel state register file is mirrored, so its pins face the calendar page. | synthesis and floorplan | floorplan check, macro pin sides |
| `slvt_scan_twins` | Every scan flop is taken from the SLVT library. | synthesis and floorplan | SLVT share check |
| `scan_chain_gap` | Each chain piece ends one flop early, so one flop is left out between two pieces. | synthesis to placement | floorplan check, scan chains |
| `clear_address_reset` | The address counter of the count state clear has no reset. | synthesis | four-state reset check |
| `fifo_gray_lag` | The write pointer's Gray code is taken before the step, so the reader sees one word fewer. | nothing | wrappers unit testbench |

The checks that judge the existing build read the routed DEF (clock report) or the sources (unit testbench). The others read what their build remade, which is the floorplan DEF, the placed DEF or the synthesized netlist. A fault in the floorplan is judged on the floorplan DEF because the placed and routed views would need the whole flow again.
