First detailed route
====================

With the macro pins on their M4 tracks the router reached every pin, and the
layout of commit ee92b12 went through global and detailed routing. Global
routing had no overflow (14 gcell edges over their adjusted capacity, each
beside free tracks), and setup closed on the global routes with 7.3 ps to
spare at SS, hold with 10.0 ps at FF. Detailed routing ended after seven
rounds with 871 violations::

    Violations left: 448 Metal Spacing on M4, 177 Lef58SpacingEndOfLine on M4,
    87 Corner Spacing on M4, 87 Lef58EolKeepOut on M4, 24 Lef58EolKeepOut on M5, 12 Short
      30 at ( 133.36 280.78 ) - ( 133.46 282.10 ): pins or wires hemmed in by obstructions or supply wires

815 of them lie at x = 133.4 um, the pin edge of the two channel state
register files, against the file's own M4 supply rails and obstruction
(``net:N inst:u_dmp_update.u_state.u_macro``, ``net:N net:VSS``). The register
file's pins stand every 144 nm, three M4 tracks apart, and its M4 rails stop
48 nm inside its edge. The macros had also been moved across the tracks, so
that an M5 track ran over each pin centre, and the router dropped its vias
onto the pins, inside the macro's outline. The rest are corner spacings of
20 nm between back-to-back macros that the same move had pulled apart.

The macros now move only along the tracks (into the core), so that the pins
sit on M4 tracks and keep their placed position across them; the back-to-back
macros abut exactly again.

============================== ================
Figure                         Value
============================== ================
Routed components              146,154
Design area                    35,774 um2
Setup WNS at global route (SS) +7.3 ps
Hold WNS at global route (FF)  +10.0 ps
Global route overflow          0
Router violations              871
SLVT share                     8.9%
============================== ================

The clock report could not extract the routed layout (``RCX-0577: 18 faults of
the layout``), so its figures stand at the clock-tree stage.
