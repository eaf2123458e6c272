Macro clock pins on the core tree
=================================

The macro clock pins are taken off the core clock before the tree is built,
since the tree builder would put them on a macro tree of their own, and hung
on the register tree afterwards. The first try hung each macro one stage above
its nearest register leaf, to start the reads early. The 22 macros then loaded
the level above the leaves unevenly, and even after the tree was tuned again
the registers spread over 65.9 ps at SS, over the 60 ps target::

    core_clk registers 33565 latency 302.8 to 368.7 skew 65.9

Hung on the nearest leaf itself the skew fell to 46.2 ps and the insertion
delay to 347.7 ps, and setup still closed after the tree, since the macro
read paths had room once the tree's own skew was small.

============================ =============== ===========
Figure (SS, after the tree)  One stage ahead On the leaf
============================ =============== ===========
core_clk skew                65.9 ps         46.2 ps
core_clk insertion           368.7 ps        347.7 ps
macro clock latency          289.9 to 332.8  319.1 to 359.7
setup WNS                    +12.0 ps        +0.9 ps
============================ =============== ===========

The receive lanes spread by at most 1.3 ps with up to 161 ps of insertion, and
the transmit lanes lie from -60.5 to +42.5 ps of the forwarded edge at SS and
from -28.3 to +33.5 ps at FF, inside -82 to +51.6 ps. These figures rest on
estimated wires and were not repeated on the routed layout.
