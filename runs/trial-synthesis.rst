Trial synthesis and the channel count
=====================================

The first synthesis of the complete RTL (commit 5bcda0d plus the mapper and
demapper cores as they stood, synthesis script of the flow, slow corner, three
thresholds, registers kept) gave these counts. The hierarchical runs keep every
module apart, so their totals are a few percent above the flat ones.

.. list-table::
   :header-rows: 1

   * - N_CHANNELS
     - cells
     - registers
     - cell area (um2)
     - worst slack before repair (ps)
   * - 64
     - 204,007
     - 54,156
     - 43,528
     - -173
   * - 40
     - 168,728
     - 45,520
     - 38,034
     - -144
   * - 24
     - 146,592
     - 39,842
     - 34,569
     - -127

Every channel costs about 1,400 cells, and about 113,000 cells do not depend on
the channel count. No value in the accepted range comes near the planned 80,000
cells, and 24, the lowest, is nearest. N_CHANNELS is therefore 24.

The largest units at 24 channels (hierarchical run) were the transmit framer
(16,753 cells, most of them its 64-block input buffer), the two calendar page
units (11,829 and 11,715), the receive deskew (10,375), the output NCOs (9,961),
the two modulator arrays (8,968 and 7,965) and the two block buffers (8,868 and
8,655, plus 3,000 in each request queue and 1,500 in each bank). The sign-off
command fits this machine up to about 110,000 synthesized cells on ASAP7, so
these units are being reduced in area without loss of function before the
channel count is fixed for good.
