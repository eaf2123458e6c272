Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read from the same
documents later. Each accepted case is listed with its severity, the fix that
the specification now carries and the bench run, assertion or layout run that
covers it. Bench runs are named by their ``+test`` argument (see the
verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 60 contiguous sub-slots of one FG slot bring 59 blocks in 1,133 cycles
       while 7 drain, so a 16-block queue loses about 36 blocks a frame
     - high
     - calendar rule (even spread in every FG slot used), Q derived from the
       worst legal burst, a page that breaks the rule is accepted with counted
       overflow and underflow
     - bench runs ``workload`` (worst legal page, no drop or empty read) and ``calendar`` (contiguous page, counted overflow)
   * - DR-2
     - equal-rate channels started together keep their heads in one bank, so
       eight reads meet a single-port bank in four cycles
     - high
     - a pair whose reads meet takes two cycles, absorbed by the pacing; in
       receive the second of two meeting writes is staged
     - bench run ``workload`` (equal rates from reset); assertion of one access a bank a cycle in the block buffer
   * - DR-3
     - a staged write to bank 0 and a committed one to bank 1 raise the fill,
       so the mapper reads the stale entry with good parity
     - high
     - readable fill advances only over entries committed in order
     - bench run ``calendar``; assertion in the block buffer that no read address matches a staged entry; unit bench of the block buffer with the three-cycle trace
   * - DR-4
     - the line-position figure is set by the bench's clocks, 1059.3 even with
       every count at 0
     - medium
     - the group figure counts only accepted blocks; a second figure counts
       client blocks delivered intact; a second phase offers two blocks a cycle
     - bench run ``workload``: both figures, and the probe with every count at 0 (group 637.7, client 0)
   * - DR-5
     - one row can carry eight channel overheads arriving 2, 2, -, -, 2, 2, so
       a single waiting place drops two counts a row
     - medium
     - an 8-entry count queue taking one count a cycle
     - bench run ``calendar`` (eight channels at sub-slot 0 of FG slots 0 to 7, every count checked)
   * - DR-6
     - a count worked out for the old page exceeds P - 1 of the new one, and a
       channel that the new page adds never had its count sent
     - high
     - requests latched and announced a multiframe ahead, counts worked out
       against the next multiframe's page and limited to its P - 1, a new
       channel's first count is 0
     - bench run ``pages`` (request in the last frame, one shrinking and one added channel)
   * - DR-7
     - after reset no block moves for a multiframe while the client brings up
       to 620 blocks into 16 entries, and an empty queue sends undefined data
     - high
     - a write to a full queue is dropped and counted, an empty queue gives an
       error block
     - bench runs ``calendar`` (full rate from reset, a client stopped mid-multiframe) and ``resets``
   * - DR-8
     - a reset of one half of the ring handshake makes phantom, repeated or
       lost accesses
     - high
     - both halves held in reset while either reset is asserted; the outcome
       of an access that meets a reset is specified
     - bench run ``ring`` (ring and core reset in every ring cycle of a write and a read)
   * - DR-9
     - clock-gated arrays and the state RAMs never see reset, so X reaches
       ``client_out_valid``
     - medium
     - every clock-gate enable includes its reset; both state RAMs are cleared
       after core reset with no transfer accepted until then
     - four-state reset check of the synthesized netlist (``make xcheck``); gate simulation by the sign-off command; bench run ``resets``
   * - DR-10
     - one bit error in a channel overhead makes the two modulators disagree on
       159 of 319 positions
     - medium
     - CRC-8 that corrects one error and detects two; an uncorrectable count
       repeats the last good one and is counted
     - bench run ``errors`` (single and double bit errors in channel overheads)
   * - DR-11
     - the macro rows need 192 um of a 143 um edge
     - high
     - each direction's banks stand as two stacks of two, so a band is 132 um
     - floorplan script at the formula's die, ``signoff run --early`` and the floorplan check (``make -C flow check-floorplan``)
   * - DR-12
     - a bare inverter as forwarded clock puts late data 79.4 ps after the
       midpoint at SS against 51.6 ps allowed
     - high
     - the forwarded-clock path carries a delay matched to the launch flop
     - lane table from the extracted layout at SS and FF (``make lane-table``, see Lane table)
   * - DR-13
     - with fully blocked channels 18,761 um2 stay free and the flops, scan and
       hold buffers take 69% of it before layout growth
     - medium
     - channels sized for pins and hold buffers with blockages at the mouths
       only, deskew cut to 4 blocks, data stores without reset, density reported
     - floorplan check's density after scan and after hold repair; global-route overflow of every full-size run (runs/)
   * - DR-14
     - a synchronous reset on every flop costs a tenth of the cells
     - medium
     - only control state is reset
     - first synthesis' cell count (runs/, trial synthesis record)
   * - RC-1
     - one channel owning all 3,840 sub-slots gets no read for 33 to 39
       positions across the FG overhead row and overflows a 16-block queue
     - high
     - none at 24 channels, where Q = 40 holds the 15.6 blocks of the longest gap
       on top of half a queue; at 40 or more channels (Q of 24 or less) the case
       stands, and is listed
     - bench run ``wide`` (one channel with every sub-slot, at Q = 40)
   * - RC-2
     - the NCO takes a new count one multiframe before the blocks that it
       describes, so a count change empties or floods the queue
     - high
     - the frequency word is loaded at the start of the multiframe that the
       count governs; output starts with zero credits at half a queue
     - bench run ``pages`` (count changes); unit bench of the output NCOs
   * - RC-3
     - an asynchronously asserted reset reaches live synchronous logic inside
       its setup window
     - high
     - every reset synchronizer is followed by two plain flops, so logic sees
       reset assert and release on its own clock
     - bench run ``resets``; unit bench of the ring slave with late-resolving synchronizers
   * - RC-4
     - the standby page can be rewritten after its switch is latched, and a
       held request brings the old page back
     - high
     - from the request until the switch is taken, standby writes and further
       requests are refused and flagged
     - bench run ``pages`` (standby writes and a second request during a pending switch)
   * - RC-5
     - a repeated count after a page switch that shrinks the channel exceeds
       the new P - 1, and the accumulator outgrows 18 bits
     - high
     - every received, corrected or repeated count is limited to P - 1 of the
       multiframe that it governs
     - bench run ``pages`` (a shrinking channel with double errors in the announcing multiframe)
