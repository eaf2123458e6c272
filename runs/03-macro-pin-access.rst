Macro pin access
================

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_dmp.u_cal.g_page\[1\].u_ram.u_macro/rd_out[0]
    (fakeram_256x128). 1372 pins have none (fakeram7_256x34/addr_in[0] FN: 4, ...

The macro pins are 24 nm squares on M4 at the macro edge. The macros stood
flush with the core edge, whose offset from the die (1.08 um) is not a multiple
of the 48 nm M4 pitch, so every pin lay half a track off. Global routing had
passed, with one gcell edge over by a track and free tracks beside it.

Each macro is now moved by less than a track toward its pins and into the
core, so that every pin centre lies on an M4 track and under an M5 track. All
22 macros then have every signal pin on track (1,234 pins checked), and the
floorplan check takes flush to within one track.
