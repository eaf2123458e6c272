Runs
====

Every run is at full size (24 channels), with the flow of ``flow/`` and the
settings committed with it. Runs 1 and 2 took the RTL as it stood after commit
5a6d84a, run 3 that of commit 457311e. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and at both corners for hold, with OCV derates and
uncertainty in; figures before detailed routing rest on estimated wires.
Macros have a typical view only, so every figure that crosses one is an
estimate.

=== ========== ================ ======== ======== ======== ========= ======== ===================
Run Stage      Cells            WNS (ps) TNS (ps) Hold     Overflow  DRC      Area (um2)
=== ========== ================ ======== ======== ======== ========= ======== ===================
1   placement  131,022          -43.3    -2063.8  -3.2 FF  not run   not run  36,026
1   clock tree                  +12.0    0        +10.0 FF not run   not run
2   clock tree                  +0.9     0        +10.0 FF not run   not run
3   placement  117,234          -51.6    -2083.7  -3.6 FF  not run   not run
3   route      117,234          +1.2     0        +9.7 FF  0         stopped
=== ========== ================ ======== ======== ======== ========= ======== ===================

Cells are the synthesized netlist's. Area is the design area (cells and macros)
after the stage. Hold is the worst hold slack, at the corner named.

Records
-------

- ``01-first-placement.rst``: the first full-size placement and where its long paths are.
- ``02-macro-clock-pins.rst``: where the macro clock pins join the core tree.
- ``03-macro-pin-access.rst``: the detailed route that found no access to the macro pins.
