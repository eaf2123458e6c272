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
   * - RC-6
     - one channel on all 64 sub-slots of the ``wide`` format at 0.998 of
       capacity holds its count at P - 1, where the clamp cuts the upward
       swings of the count rule, so the readable fill at the decisions settles
       at 22 to 31 instead of near Q/2 = 20 and the occupancy then rises up to
       15 blocks more across the FG overhead row, which reaches Q = 40 (one to
       five drops in a settled stretch)
     - high
     - a lower fill target (see RC-7). With Q/4 a cycle-level sketch of the
       transmit loop settles the fill at 12 to 22, with a peak occupancy of 29
       to 32 and no drop in 170 settled multiframes (three seeds); with 3Q/8
       the fill settles at 17 to 26, peak 34 to 36, no drop
     - bench runs ``wide`` and ``wide`` with ``+seed=3``, which fail on the
       frozen RTL and pass with the target 3Q/8 (record of the wide
       channel's settled drops)
   * - RC-7
     - the fill target Q/4 breaks the same channel below P - 1: at 0.5 and 0.9
       of capacity the count is not clamped, the fill at the decisions lies at
       8 to 16, and the readable fill reaches 0 within the eight data positions
       of one row, giving 4 and 5 error blocks in 140 settled multiframes of the
       sketch (Q/2 gives none there, but drops 4 and 5 blocks at 0.9)
     - high
     - Q/4 is rejected. The cases support a target of 3Q/8 (15 at Q = 40) with
       gain 1/4: fill 13 to 26 at the decisions, at least 4 readable blocks at
       every data position, occupancy at most 36, and no drop or error block in
       nine sketch runs (0.5, 0.9 and 0.998 of capacity, seeds 1 to 3). The
       bench must show the same at these three rates before the count unit
       follows
     - local runs of the ``wide`` page at 0.9 and 0.5 of capacity on the RTL
       with the target 3Q/8: no drop or empty read once settled, but 5 to 9
       empty reads just after a start against a full queue, as with Q/2 at
       0.9 (record of the wide channel's settled drops); no bench run offers
       these rates
   * - RC-8
     - at 64 and 72 channels (Q = 16 and 12) a channel whose positions come
       eight in a row needs about eight readable blocks at each burst, but Q/4
       holds the fill at 4 or 3, so the sketch gives 10 to 15 error blocks in 60
       settled multiframes at 0.998 of capacity and 500 to 750 at 0.9 (Q/2: none
       at 0.998, 1 to 3 at Q = 16 and about 550 at Q = 12 at 0.9)
     - medium
     - none at 24 channels. At 40 or more channels the target must not fall
       below the largest burst of one row, which no target at Q = 12 meets
       together with the room of RC-1, so the case stands with RC-1
     - none; only 24 channels are built and run
   * - RC-9
     - a client that stops leaves the count to fall by the fill term at F = 0
       each decision, -5 with Q/2 at Q = 40 and -3 with Q/4, so after a wide
       client stops the sketch sends about 2,700 error blocks with Q/2 and 4,700
       with Q/4 before the count reaches 0 (3Q/8 gives -4)
     - medium
     - none; a data position that meets an empty queue carries a counted error
       block (Buffers), and a lower target lengthens the tail
     - bench run ``calendar`` (stopped client, error blocks counted)
   * - RC-10
     - a client that starts against a full queue must have the count P - 1 from
       its second decision. With a lower target the sum before the clamp is
       never below that of Q/2 for the same F, F', C and D, and the fill term
       at F = 0 rises from -Q/8 to -Q/16 (Q/4) or -3Q/32 (3Q/8), so the drops
       needed fall and D, exact up to 131,071, still covers them. The largest
       fill term rises to 3Q/16 and 5Q/32, within the term's width
     - low
     - the bound stated under Modulator becomes P - 1 + Q + Q/16 (Q/4) or
       P - 1 + Q + 3Q/32 (3Q/8), and the count's range stays 0 to P - 1
     - bench runs ``calendar`` and ``wide`` (full rate from reset)
   * - RC-11
     - a count step from half rate to full rate on the ``wide`` page outruns the
       two decisions of delay, so both targets drop about 130 to 150 blocks in
       the multiframes after the step; with Q/2 the loop then keeps dropping as
       in RC-6, with Q/4 the last drop comes 4 multiframes after the step. A
       client that starts at half rate meets the lower target with more error
       blocks in its first multiframes after reset (about 80 against 25, Cm = 0
       in the first multiframe and after a page that adds the channel)
     - low
     - none; a step larger than the room of Q is dropped and counted under
       any target, and the start-up error blocks are counted
     - bench run ``pages`` (count changes); none for a step on the ``wide``
       page
   * - RC-12
     - a page switch that changes P clamps the next count to the new P - 1
       whatever the target, so the target changes only where the fill settles
       after the switch (read from the rule, not run in the sketch)
     - low
     - none
     - bench run ``pages`` (one shrinking and one added channel)
   * - RC-13
     - the reference model and its generated count bounds (``counts_wide``,
       ``counts_workload``) carry the fill term of Q/2, so a count unit with
       another target disagrees with the bench's bounds
     - medium
     - the model's rule, the generated cases and the count unit change
       together, in one commit that names the failing ``wide`` runs
     - bench runs ``workload`` and ``wide`` (count bounds)
   * - RC-14
     - the receive direction might depend on the transmit fill target
     - low
     - none needed. The receive side sees only the counts, whose range is
       unchanged. Its output start threshold of Q/2 and its loop filter work on
       the receive queue's own fill and are not part of the count rule. A lower
       transmit target shortens the delay of a transmit queue (10 or 15 blocks
       instead of 20 at Q = 40), leaves Q and the buffer sizes as they are, and
       leaves the group and client figures unchanged while no error block is
       sent
     - bench runs ``workload`` (figures) and ``errors``
