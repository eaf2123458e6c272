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
   * - DR-15
     - a client control block of type 0x4b with a lane number in byte 1 and the
       marker's bytes 2 to 7 (0xa5 0x5a 0xc3 0x3c 0x96 0x69) passes unchanged
       in the group stream, and a locked lane that met it away from its marker
       position dropped marker lock at once, so every channel lost data until
       the relock (``RX_STATUS`` 0x02f or 0x04f)
     - high
     - a locked lane checks only its expected marker positions, and a change
       of lane order or skew is found at the third missing marker. The hunt
       still takes such a block as a candidate, which delays lock by a marker
       period, and locks on such blocks when two with the same lane number lie
       AM_SPACING lane blocks apart on one lane. That case stands and is
       listed (specification, Receive line)
     - unit bench of the line loopback: six such blocks of lanes 0 to 3, half
       a multiframe apart, arrive at their positions with ``RX_STATUS`` at
       0x7ff; release 1.2 without the fix fell to 0x04f and lost all six
   * - DR-16
     - a core register access made while the core is held in reset (a read of
       ``RX_STATUS`` 60 ns after ``core_rst_n`` falls) got no response, because
       the ring slave dropped every core access while the ring handshake was in
       reset
     - medium
     - a core request that the slave takes after it has acted on the core
       reset, and that is complete while the reset lasts, is refused by the
       slave without reaching the core. An access open at the fall of a reset
       still gets no response (specification, Resets)
     - unit bench of the ring slave at 64, 24 and 72 channels: a read of
       ``RX_STATUS`` and a calendar write 60 ns into a held core reset are
       refused within the time-out and the write is not done, and the sweep
       over the reset's release sees refused and answered accesses; release
       1.2 without the fix gave no response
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
   * - RC-15
     - with the count in force as the read estimate the loop has an undamped
       mode at MF_FRAMES = 2. The reads between two decisions are the mean of
       two successive counts, so a count that alternates leaves F - F'
       unchanged and C + F - F' repeats it (linear root at -1; at
       MF_FRAMES = 1 the root is -1.36 and the loop runs into a limit cycle).
       In the loop sketch a start against a full queue on the ``wide`` page
       reads empty 38 to 40 times at 0.5 of capacity and 8 to 10 times at
       0.9, the ``workload`` page 367 and 190 times, the ``wide`` calendar
       with MF_FRAMES = 32 reads empty 191 times at 0.9, and with
       MF_FRAMES = 1 the settled loop at 0.9 drops 2,520 blocks in 100
       multiframes
     - high
     - the candidate's read estimate R = C - floor((C - C') / MF_FRAMES)
       makes R + F - F' + D the client's blocks since the previous decision,
       so the next count is the rate plus the fill term. The linear roots
       fall to 0.77, 0.68, 0.62 and 0.52 in magnitude at MF_FRAMES 1, 2, 4
       and 32. No start at Q = 40 reads empty in the sketch, at any of 0.02,
       0.1, 0.5, 0.9, 0.95, 0.97 and 0.998 of capacity on ``wide`` or at 0.5,
       0.9 and 0.998 on every other page of the bench, at MF_FRAMES 1, 2 and
       32, except the ``contiguous`` page at 0.9 (one empty read, see RC-18).
       With the rule as taken (RC-25) no start at Q = 40 reads empty at 0.5,
       0.9 and 0.998 on any page of the bench, nor on ``wide`` at MF_FRAMES
       1, 4 and 32, except a start against a full queue at 0.5 on the
       32-sub-slot channel 1 of ``pages_a``, ``pages_b`` and ``pages_c``,
       which reads empty twice in every seed (45 times with the current rule).
       There the first decision takes the whole queue as the client's blocks
       and the count of 62 drains it in two multiframes.
       R is exact at MF_FRAMES = 1 (R = C') and within a block at the
       other values, since the channel overhead takes the first position
     - count loop sketch (``model/count_loop.py``, three seeds each); the
       bench rerun on the candidate; for channel 1, ``--page pages_a
       --channel 1 --share 0.5 --full --rule cap4+u``
   * - RC-16
     - the settle time of the candidate loop. Below the clamp the fill error
       e = F - T follows e(k) = e(k-1) - ((MF - 1) e(k-2) + e(k-3)) / (4 MF),
       whose largest root rho is 0.68 at MF_FRAMES = 2 and 0.52 at 32. A rate
       step of s blocks a multiframe lifts the fill by up to (2 + 1/MF) s
       before the count follows. Near full rate the clamp holds the count at
       P - 1 while floor((F - T) / 4) + E is at least d = (P - 1) - r (r the
       client's blocks a multiframe), so the fill drains at d a multiframe and E, once the fill term falls below d,
       unwinds at d to 1 + d a decision
     - medium
     - stated bounds. Linear part: the fill is within a block of its settled
       range 2 + ln(e0) / ln(1/rho) multiframes after the start or step, with e0
       the larger of the starting fill error and (2 + 1/MF) s. At MF_FRAMES = 2
       this gives 11 multiframes from a full queue at Q = 40 (e0 = 25), 8 at
       Q = 16 and 16 after the step 0.5 to 0.998 of ``wide`` (s = 63). Clamped
       part: 3 + (Q - T) / d + (15 - 4) / (1 + d) multiframes, which is 111 for
       ``wide`` at 0.998 (d = 0.254) at Q = 40 and 52 at Q = 16. The sketch
       reaches the end of the E tail near multiframe 75, because the first
       FG overhead rows after the start shed the top of the queue. The start-up
       bound of 99 multiframes of the wide run becomes 111, with no drop or
       empty read in the added tail (fill at least T - 3). With E limited to 4
       (RC-18, the rule as taken) the last term goes and the bound is 102
       multiframes at Q = 40 and 43 at Q = 16. A channel with
       P - 1 = 15 (``spread``, ``lanes``, ``pacing``, eight-sub-slot channels of
       ``resets``) has d = 0.03 at 0.998, so its fill needs about 830
       multiframes to come down from Q under either rule, and the sketch still
       has it at 33 to 36 after 200
     - count loop sketch (``--share 0.998``, ``--trace`` for the E tail);
       linear roots from the recurrence
   * - RC-17
     - a client that starts against a full queue keeps losing blocks after its
       count has reached its rate. The queue is full when the first such
       count comes into force, and the writes of the longest stretch without
       data at that count then meet a full queue. The loss is 4 blocks at 0.5
       and 7 or 8 at 0.9 to 0.998 on ``wide`` in the sketch, and 0 to 2 on the
       other pages of the bench, under either rule
     - medium
     - the requirement cannot hold as worded, so the bound is stated instead.
       Drops end within the first multiframe whose count is at least the
       rate, and number at most the client's writes in the channel's longest
       stretch without data at that count. From reset that is multiframe 3 at
       MF_FRAMES = 2, because the first decision sees only the part of
       multiframe 0 before it, and on ``wide`` the sketch's drops end within
       it. For ``wide`` at 0.998 that is 14 blocks at Q = 40,
       the bound that the wide run already holds. No empty read follows at
       Q = 40 with the candidate (RC-18 gives the exceptions). With the rule
       as taken the ``wide`` drops within that multiframe are 4, 4 to 5 and 7
       at 0.5, 0.9 and 0.998, at most 2 on ``workload``, ``pages_a``,
       ``contiguous`` and ``spread``, and on no page of the bench do drops
       come later at Q = 40. The only empty reads after a full start are the two
       of RC-15
     - bench run ``wide`` (start-up bound); count loop sketch
   * - RC-18
     - the carried excess E winds up. The clamp cuts the fill term of every
       decision while the fill stays high, and E collects these cuts although
       the next decision asserts the same fill error again, so E reaches 15
       within three decisions of a full queue and is spent as up to 15 extra
       reads once the clamp lets go, two multiframes late. In the sketch the
       readable fill reaches 0 (one empty read in three seeds) after channel 5
       of ``pages_a`` at 0.9 is shrunk below its rate by ``pages_b`` and
       restored (least fill 11 with the current rule), falls to 4 after
       channel 9 is added by ``pages_b`` to a full queue at 0.9 (13), and a ``wide`` client that starts at 0.998 and
       steps to 0.95 at multiframe 30 meets 11 to 14 empty reads (none with
       the current rule). Full starts at 0.9 on ``contiguous`` read empty
       once in each seed, and on ``resets``, ``errors``, ``lanes`` and
       ``spread`` leave 5 blocks against 15. At 0.998 on ``workload`` the least readable fill
       after the start is 1 against 9. At Q = 16 and 12 a full E exceeds the
       queue
     - high
     - limit E to 4, the sampling noise of F - F' that the clamp cuts at the
       settled fill (cause 2). With the limit the two page cases keep a least
       readable fill of 9 to 11, the step to 0.95 gives 0, 1 and 1 empty
       reads in seeds 1 to 3 (at 6 blocks a multiframe it exceeds the
       lossless step of RC-20), and the settled ``wide`` fill at 0.998 stays
       at 13 to 18 as with 15. On the other pages at Q = 40 the limit (with U,
       RC-25) gives no empty read after a full start at 0.9, with a least
       readable fill of 7 on ``contiguous`` and 11 on ``resets``, ``errors``,
       ``lanes`` and ``spread``, and 5 at 0.998 on ``workload``. The
       candidate as written is worse than the current rule in all these cases
     - count loop sketch, rules ``candidate`` and ``cap4``
       (``--switch shrink --channel 5 --capacity 63``, ``--switch added
       --channel 9 --capacity 31``, ``--step-mf 30 --step-share 0.95
       --split 30``), rule ``cap4+u`` on every page
   * - RC-19
     - a data position that meets an empty queue takes no block, but R (and C
       in the current rule) counts it as a read. The rate estimate then
       exceeds the client by the empty reads and holds the count up while the
       queue is empty, until the fill term at F = 0 (floor(-T/4) = -4 at
       Q = 40) brings it down. R exceeds C while the count falls, so the
       candidate lengthens the tail of RC-9. A ``wide`` client that stops at
       0.998 leaves 4,870 to 4,950 error blocks with the candidate against
       3,585 to 3,590 with the current rule, at 0.5 1,114 to 1,153 against 829 to 860,
       and a step from 0.998 to 0.5 gives 1,257 to 1,287 against 858 to 915
     - medium
     - take out the empty reads U since the previous decision, S = R - U +
       F - F' + D + floor((F - T) / 4) + E, using the buffer's per-channel
       count of empty reads in the same way as D. The sketch then gives 298 to
       299 and 140 to 142 error blocks after a stop and 142 to 143 after the
       step down, which
       meets the bound of RC-20. U is taken into the rule, counted by the
       buffer together with the drops as the signed net D - U (RC-23), and
       the rule ``cap4+u`` gives the same figures
     - count loop sketch, rule ``candidate+u`` (``--stop-mf 150``,
       ``--step-mf 150 --step-share 0.5``)
   * - RC-20
     - rate steps. A step up of s blocks a multiframe raises the occupancy by
       up to (2 + 1/MF) s above its settled peak before the count follows, and
       a step down lowers the readable fill by as much below its settled least
       value
     - medium
     - stated bounds. No block is lost while s is at most (Q - peak) /
       (2 + 1/MF) up and least / (2 + 1/MF) down, with the settled peak
       occupancy and least readable fill at the new rate. For ``wide`` at
       Q = 40 and MF_FRAMES = 2 (peak 22 and 26, least 10 and 7 at 0.5 and
       0.9) this gives 7.2 and 5.6 up, 4.0 and 2.8 down. With the rule as
       taken (peak 23 and 27, least 10 and 7) it gives 6.8 and 5.2 up, 4.0
       and 2.8 down, and the search finds 8, 5 and 3 up (3 is the largest
       step from 0.97 that stays within 0.998) and 4 down from each of 0.5,
       0.9 and 0.97. A search in whole
       blocks in the sketch (three seeds, two step times) gives 8 and 6 up
       and 5, 3 and 3 down from 0.5, 0.9 and 0.97 with the candidate, and 7,
       5 up and 5, 3, 4 down with the current rule. At Q = 16 (settled peak 13,
       least 1 at 0.5) the bounds allow one block up and none down (not
       searched in the sketch). With the rule as taken the settled peak at
       Q = 16 and 0.5 is 13 to 14, so the bounds give none either way, and
       the search finds one block up and one down. From 0.9 no step is
       lossless, because the settled loop already loses (RC-21). A
       larger step loses (2 + 1/MF) s less that room. From 0.5 to 0.998 this
       is 140 blocks, and the sketch drops 132 to 137 under either rule. From
       0.998 to 0.5 it is 148 error blocks, which the sketch meets only with
       U (143, see RC-19). With the rule as taken the step up loses 141 by
       the bound and 132 to 134 in the sketch, the step down 150 and 142 to
       143
     - count loop sketch (``--step-mf``, ``--step-share``, three seeds and
       steps at multiframes 150 and 151); no bench run
       steps the ``wide`` client (RC-11)
   * - RC-21
     - at 64 and 72 channels the ``wide`` page cannot be held at high rates
       under either rule. At Q = 16 the candidate holds 0.5 of capacity and
       below with no drop or empty read (least readable fill 1), where the
       current rule reads empty 200 times after the start at 0.5 and keeps
       reading empty at 0.02, but both drop and read empty once settled at
       0.9 and above. At Q = 12 the candidate reads empty 4 times in 100
       settled multiframes already at 0.5. With the rule as taken, at Q = 16
       ``wide`` holds 0.02, 0.1 and 0.5 once settled (least readable fill 1
       at 0.5), but a full start reads empty 5 times at 0.02 and once at 0.1.
       In 150 settled multiframes at 0.9 it drops 9 to 16 blocks and reads
       empty 6 to 11 times, at 0.998 30 to 35 and 7 to 8 (24 to 27 and 1 to
       10 without U). At Q = 12 ``wide`` reads empty 4 to 7 times at 0.5, and
       at 0.9 drops 444 to 468 blocks and reads empty 461 to 485 times (375
       to 390 and about 2,290 without U, 372 to 390 and 2,274 to 2,294 with
       the current rule). ``workload`` at Q = 16 reads empty 40 to 42 times
       at 0.9 (2,493 to 2,943 without U) and 42 times at 0.998, where the
       current rule reads empty none, because its clamp lifts the fill to 8
       or 9 against T = 6
     - medium
     - none. The case stands with RC-1 and RC-8, and holds with any target,
       because T + w + 6 is above Q = 16 for the 14 blocks w of the longest
       stretch without data at 0.998, and T = 4 at Q = 12 is below the burst
       of eight reads in a row
     - count loop sketch (``--channels 64`` and ``--channels 72``); only 24
       channels are built and run
   * - RC-22
     - MF_FRAMES = 1 lies outside the format range, but the format register
       takes any value of its 3-bit field and the count unit computes P for
       it. There the decision falls at the multiframe start and the current
       rule is unstable (RC-15)
     - low
     - none needed with the candidate, which holds the ``wide`` calendar at
       MF_FRAMES = 1 with no drop or empty read once settled at 0.5, 0.9 and
       0.998 in the sketch, and the rule as taken does so with no empty read
       from either start (least readable fill 6), where the current rule
       drops 3,780 blocks in 150 settled multiframes at 0.9. The register's
       range is not checked, which is
       written down here rather than changed
     - count loop sketch (``--mf-frames 1``, ``--mf-frames 32``)
   * - RC-23
     - the state word, the sum's width and the drop counter's saturation
       with the candidate
     - low
     - none needed. The fill (11 bits), the stored drops (17), C' (18) and E
       (4, or 3 with the limit of RC-18) take 50 of the 64 bits of the state
       word. S is below 122,879 + 40 + 131,071 + 6 + 15, inside the 21-bit
       signed sum. A saturated D of 131,071 exceeds every P - 1 (at most
       122,879), so the count still goes to P - 1 and E to its limit. With
       the rule as taken the stored drops become the signed net D - U of 18
       bits (fill 11, net 18, C' 18 and E 3, again 50 bits), and S lies
       between -131,115 and 254,000. The net never reaches -131,071, because
       U is at most the reads since the previous decision, which are fewer
       than P. Once it has saturated at +131,071, later empty reads lower it
       by at most the reads that follow, which R counts to within a block, so
       S is still at least
       131,071 - Q - 4 - 1, above every P - 1, and the decision is the same as
       with an exact net (count P - 1, E = 4). The pending part of the
       counter must be signed as well. At the
       lower clamp the cut is not carried, and a client at 0.02 of capacity
       settles with F at 14 to 17
     - count loop sketch (``--share 0.02``); read from the count unit
   * - RC-24
     - whether the target should move with the candidate
     - low
     - keep T = floor(3Q/8). With R and E the fill settles at T - 2 to T + 3
       (sketch 13 to 18, the RTL probe 13 to 19), so the clamp no longer lifts
       it. At Q = 40 and 0.998 the sketch's settled peak occupancy of 28
       leaves 12 blocks above (8 to 9 on the probe, peak 31 to 32), and its
       least readable fill at a read leaves 7 to 9 below (12 to 14 on the
       probe), so 3Q/8 is close to the middle. The room below is what the
       windup of RC-18 takes, which is reason to limit E rather than to raise T
     - count loop sketch at 0.5, 0.9 and 0.998; RTL probe figures as given
       for the candidate
   * - RC-25
     - the rule as taken (``cap4+u``) is S = R + F - F' + (D - U) +
       floor((F - T) / 4) + E with R = C - floor((C - C') / MF_FRAMES),
       Cnext = clamp(S, 0, P(m+1) - 1), E = min(S - (P(m+1) - 1), 4) when
       S exceeds P(m+1) - 1 > 0 and 0 otherwise, T = floor(3Q/8), and D - U
       the signed net of drops and empty reads since the previous decision,
       saturating at +-131,071. It removes the undamped mode of RC-15 (on
       ``wide`` a start at 0.5 reads empty none against 38 to 68 times, on
       ``workload`` none against 361 to 367, at MF_FRAMES = 32 and 0.9 none
       against 187 to 193), the windup of RC-18, the long tail of RC-9 and
       RC-19 (298 to 299 error blocks after a stop at 0.998 against 3,585 to
       3,590) and the lift of cause 2 (settled ``wide`` fill 13 to 18 at
       0.998 against 17 to 22). At Q = 40 no settled loop on any page of the
       bench, nor on ``wide`` at MF_FRAMES 1, 4 and 32, drops or reads empty
       at 0.5, 0.9 or 0.998, and no full start drops after its count first
       reaches the rate. It leaves RC-1, RC-8 and RC-21 at Q = 16 and 12,
       the slow drain
       of RC-16 on channels of 8 and 16 sub-slots (fill 30 to 34 after 300
       multiframes at 0.998 on ``spread``, ``lanes`` and ``pacing``, 20 to 30
       on ``resets`` and ``errors``), the two empty reads of RC-15 on the
       pages, the start-up drops of RC-17 and the losses of large steps
       (RC-20). It is worse than the current rule on ``workload`` at Q = 16
       and 0.998 (RC-21)
     - high
     - taken. The empty reads take nothing from the client's estimate.
       R - U + F - F' + D counts each client block once, as readable or
       dropped. In the runs below it stays within -2.3 and +2.7 blocks of
       the client's rate at every decision after the third, also at the
       decisions that follow empty reads. The count then falls below the
       rate only through the fill term, which is what refills the queue.
       From an empty start at 0.5 and
       0.9, ``wide`` and ``workload`` (positions eight in a row) read empty
       none at Q = 40, so U is 0 there. At Q = 16 and 12 U cuts the empty
       reads (RC-21), and the ``wide`` count at 0.9 came out a block below
       the rate with F at or above T at 0 to 18 decisions in 300, within the
       sampling of the estimate. Bounds for the rule as taken, with
       rho = 0.68 at MF_FRAMES = 2 and d = (P - 1) - r:

       - the linear part settles in 2 + ln(e0) / ln(1/rho) multiframes, 11
         from a full queue at Q = 40 (e0 = 25), 8 at Q = 16 (e0 = 10), 16
         after the step 0.5 to 0.998 of ``wide`` (e0 = 157)
       - the clamped part settles in 3 + (Q - T) / d multiframes, 102 for
         ``wide`` at 0.998 (d = 0.254) at Q = 40, 43 at Q = 16
       - after a full start drops end within the first multiframe whose
         count is at least the rate (multiframe 3 at MF_FRAMES = 2) and
         number at most
         the client's writes in the longest stretch without data, 14 on
         ``wide`` at 0.998. At Q = 16 this fails at 0.9 and above, where the
         drops go on (2 to 10 in the next 37 multiframes)
       - a step is lossless while s is at most (Q - peak) / (2 + 1/MF) up and
         least / (2 + 1/MF) down, 6.8 and 5.2 up and 4.0 and 2.8 down from
         0.5 and 0.9 on ``wide`` at Q = 40, 0.8 up and 0.4 down from 0.5 at
         Q = 16, none from 0.9 at Q = 16
     - count loop sketch, rule ``cap4+u``: every page at 0.5, 0.9 and 0.998
       from both starts, ``wide`` at ``--mf-frames`` 1, 4 and 32 and at
       ``--channels`` 64 and 72 (also 0.02 and 0.1), steps, stop and page
       switches, seeds 1 to 3; ``--estimate`` on ``wide`` and ``workload`` at
       0.5 and 0.9 from an empty start at 24, 64 and 72 channels. Not rerun
       on the RTL probe or the bench
   * - RC-26
     - the rule as first built kept drops less empty reads in one signed
       counter per channel, cleared by a take, and the ECO could not meet
       setup on it (the take path missed by 306 to 594 ps with the frozen
       cells held in place)
     - high
     - the drop counters, the mover and their take stay as in release 1.1.
       Empty reads have counters of their own, which a take leaves one cycle
       later through stage 1, and the mover does not start on them, so a
       channel's empty reads can wait up to a multiframe and their counter
       saturates (specification, Modulator). A channel is never taken in two
       cycles in a row (assertion ``a_take_spacing``)
     - unit bench of the mapper into demapper loop (random drops and empty
       reads beside the channel being decided, three runs); runs ``rates``,
       ``wide`` and ``wide`` with ``+seed=3``; the ECO's timing (record 28)
   * - RC-27
     - a loss of lock shorter than 2^20 - 1 cycles ends a multiframe length
       that spans the outage, and the receive update takes it. Its words come
       into force only at the multiframe start after it, so the first decoded
       multiframe runs far below the channels' rates (about 1/64 after 60
       multiframes without lock), and a channel of more than about Q / 2
       blocks a multiframe overflows its queue
     - high
     - a loss of FG lock disarms the length count, and the first multiframe
       start in lock only arms it again. The first decoded multiframe runs on
       words of the last normal length
     - unit bench of the receive path, run ``outage`` at 24 and 72 channels:
       4 drops (32 at 72 channels) and a phase span of 27 blocks after the
       relock on release 1.2 without the fix, none and a span of 0 to 4 with
       it; bench run ``pacing`` passes
   * - RC-28
     - a burst of fewer than Q / 2 blocks followed by counts of 0 never opens
       the start gate, so its blocks stay queued for as long as the counts
       stay at 0
     - high
     - a draining word opens the start gate once the queue holds a block, and
       the tail drains in the second multiframe of count 0, or in the third
       multiframe after the last count for a channel that leaves the page
     - unit bench of the receive path, run ``burst`` at 24 and 72 channels:
       none of the burst leaves in 40 multiframes on release 1.2 without the
       fix; with it the last block leaves before the receiver's start of
       multiframe m + 3
   * - RC-29
     - a single multiframe of count 0 drains a running channel's queue at the
       highest fill since its last count, about 20 blocks at Q = 40, so the
       departure phase moves by about Q / 2 and the output waits for Q / 2
       again while the far end keeps sending
     - high
     - a count of 0 goes through the loop like any other count, and only a
       second multiframe of count 0 in a row drains the tail. The previous
       count is in the state word already, so the word keeps its width. Two
       flops a channel count the multiframe starts since the channel's last
       count, which shows a whole multiframe without one
     - unit bench of the receive path, run ``zero`` at 24 and 72 channels: 19
       blocks (7 at 72 channels) leave in the multiframe of count 0 and the
       output stops for 6 multiframes (2) on release 1.2 without the fix; with
       it none leaves and the phase stays within 0 to 1
   * - RC-30
     - the departure phase window was stated for any running output, but
       after a core reset a channel that starts under the word 0xffffffff
       releases its queue, and a release that the third multiframe start in
       lock cuts short leaves the output running below Q / 2
     - medium
     - the specification states when the window applies (from the first
       multiframe start after a start at Q / 2 with measured words, and from
       the 20th multiframe start in lock after a core reset) and when the
       word 0xffffffff ends. The design is unchanged
     - runs of the receive update and NCO with fill errors of 7 to 16 blocks
       at Q = 40, in a testbench not kept in the project; no committed run
       starts the output after a core reset against the window
   * - RC-31
     - a receive multiframe whose FG overheads of FG slot 0 announce the
       standby page in every FG frame but the last, and a first lock or a
       relock on a far end that runs on the other page, leave FG frame 0 of
       the next multiframe without its calendar words, because they were read
       with an earlier announcement. Every lookup of frame 0 misses, blocks
       are skipped, and each channel's first lookup in frame 1 is taken as its
       overhead and counted uncorrectable
     - high
     - the receive calendar holds the words and rows of the next multiframe
       until a lookup of the last FG frame's rows shows that its announcement
       is taken, and a frame start whose next row has no word in the calendar
       starts it afresh. The announcement is taken in and out of lock, so a
       lock takes the page announced before it (specification, Pages and
       switches). The loop filter takes a count at once, while the page is
       known only in the last FG frame, so while a switch is announced it
       limits the count to the larger P - 1 of the two pages, which cuts no
       count that is valid on either (specification, Receive count
       handling). The count is limited again once the page is settled
       (RC-34)
     - unit bench of the receive path at 24 and 72 channels: run
       ``lock_page`` (4 uncorrectable counts on release 1.2 without the fix,
       none with it), runs ``announce_equal`` and ``announce`` (3
       uncorrectable counts, 10 to 13 skipped blocks a channel and idle blocks
       delivered as data without the fix; with the calendar fix alone
       ``announce`` still dropped 3 blocks through the count limit; with both
       every phase stays within the window); unit benches of the calendar
       pages and of the mapper into demapper loop
   * - RC-32
     - a client that stops leaves up to T + 3 blocks in its queue for as long
       as it stays silent, because with the count at 0 the terms R, F - F',
       D - U and E are 0 and floor((F - T) / 4) is 0 or below. At 24 channels
       a client at half its rate leaves 6 blocks, and a channel that joins a
       page with T + 3 blocks in its queue keeps them (40 multiframes seen)
     - high
     - a quiet decision (C = 0, C' = 0, F = F', D - U = 0) sets the drain
       state W, kept while F <= F' and D - U = 0, and under W the count is
       clamp(F - C - G, 0, P - 1) with G the previous decision's count, so the
       reads still due are never counted twice and the drain never reads empty
       (specification, Modulator). The drain replaces S instead of raising
       it, because S beside a drain over-read the queue by a block in the
       model. A client that writes in every interval between decisions never
       sets W. The reference model bounds the last blocks at
       ceil(Q / (P - 1)) + 5 multiframes after a stop and
       ceil(Q / (P - 1)) + 4 after joining a page
     - unit bench of the whole block at the transmit pins, runs ``silent`` and
       ``stop`` at 24 and 72 channels: on release 1.2 without the fix 0 of
       18 blocks (0 of 7 at 72 channels) are sent after the channel joins and
       5 of 103 stay queued after the stop; with it the last block leaves
       5.72 multiframes after the switch (bound 10) and 6.81 after the last
       write (bound 12); the reference model over 24 to 72 channels and
       N_SUB 1 to 480
   * - RC-33
     - at N_SUB 1 and 72 channels the decisions of every channel (72 cycles
       and the pipeline) outlast the two rows between the decision point and
       the multiframe start, so the generator waits there and the line meets
       an empty round at every multiframe start
     - high
     - the hold at the multiframe start stays, because the counts carried in
       the multiframe's overheads and the counts in force are loaded there.
       The sweep visits only the channels that page A or page B lists with a
       non-zero count S (RC-36). A channel off both pages has no position and
       a count of 0 in the multiframes that the skipped decisions govern, so
       its state is kept and its next decision covers the whole time since its
       last one. At most 16 x N_SUB channels are visited, which ends before
       the generator arrives in every format (specification, Modulator)
     - unit bench of the whole block at the transmit pins, run ``short`` at
       72 channels (N_SUB 1, MF_FRAMES 2): idle blocks at group positions 81
       to 88 where the FG overheads are due on release 1.2 without the fix,
       none with it; the same at 24 channels passes both
   * - RC-34
     - a switch that shrinks a channel, with the channel's overhead in the
       announcing multiframe uncorrectable, passes the repeated count of the
       old page to the loop filter uncut. The modulator limits it at the
       start, but the word loaded there runs at the old rate, the queue runs
       empty with credits owed and the output waits for Q / 2 again. The
       channel overhead at the first position of row 1 also took the
       announcement of the previous FG frame, so its limit ignored the switch
     - high
     - the first positions of row 1 take the announcement of their own FG
       frame. A count limited while a switch is announced is marked in the
       loop filter's state, and once the last FG overhead of the multiframe
       has been taken a settle sweep limits every marked count to P - 1 of
       the announced page and works out its word again before the start. The
       recompute after the start limits a marked count of the multiframe in
       force to P - 1 of the page in use. The larger limit of RC-31 stays
       for the count as it arrives (specification, Receive count handling).
       A limit at the recompute after the start alone comes too late, because
       the NCO loads the word at the start. In formats where the settle sweep
       cannot reach every channel in the last FG frame (below N_SUB 5 at 72
       channels) the word of a channel not reached keeps the larger limit for
       one multiframe
     - unit bench of the receive path at 24 and 72 channels, run ``shrink``:
       without the fix the departure phase of channel 0 spans -2 to 21 blocks
       against a window of 10 and the output waits once (-1 to 10 against 5
       and two waits at 72 channels); with it -2 to 7 and -1 to 4 with no
       wait. With the recompute after the start alone the 24-channel run gave
       the same -2 to 21 and one wait. Runs ``lock_page``, ``announce`` and
       ``announce_equal`` still pass
   * - RC-35
     - client_in takes transfers of one block in only one cycle of three or
       so. The ready loop runs through two flops, one in the buffer and one
       at the port, every write whose bank is not yet known is charged to
       every bank, and each of the two cycles that the flops may still let
       through is charged as two blocks, against four staging slots. Any
       transfer in flight therefore holds client_in_ready low for the next
       two cycles, and clients that send one block a transfer fall behind
       eight FG slots without bound
     - high
     - the staging room goes straight to the ready register at the port, so
       the loop is one flop long and only the transfer of the present cycle
       and of the next are charged unseen. Writes past the tail lookup are
       charged to their own bank only, and the others by what they hold
       (specification, Buffers). No staging slot is added
     - unit bench of the whole block at the transmit pins, run ``rate`` at
       24 and 72 channels (N_SUB 480, clients offering 0.6 blocks a cycle):
       transfers of one block are taken at 350.5 blocks a kilocycle (354.3
       at 72 channels) on release 1.2 without the fix and at 497.5 (498.0)
       with it, transfers of one and two blocks in turn at 510.8 (519.5)
       without it and 653.4 (665.1) with it, and transfers of two blocks at
       657.8 without it and at all of the 600 offered with it (24 channels).
       The staging assertion of every bank holds throughout
   * - RC-36
     - a transmit page whose counts S name channels without entries adds them
       to the sweep, because a channel was visited wherever S is not 0 on
       either page. At N_SUB 1, MF_FRAMES 2 and 72 channels, S = 1 for every
       channel with entries for channels 0 to 7 only gives a sweep of 72
       cycles, so the generator waits at every multiframe start, an empty
       round stands where the FG overheads are due, the stream slips a round
       at each multiframe start, and the far end loses lock and the
       channels' data. The counts on the standby page are enough to start it
     - high
     - each transmit page lists the channels of which it holds a valid entry
       below N_SUB in an FG slot in use. After every accepted calendar write
       the standby page is scanned again, one entry a core cycle in cycles
       that no other access of its macro uses, and a write restarts the scan.
       The sweep visits a channel only where a page lists it with S not 0, so
       at most 16 x N_SUB channels whatever the counts. A switch request is
       latched only at a decision point after the scan has ended, so the
       decisions for the first multiframe on the new page see its list. A
       channel that the planned page does not list gets a count of 0 even
       where S is not, so a channel that leaves the sweep keeps a count in
       force of 0 and a last count of 0 (specification, Calendar, Modulator,
       Pages and switches)
     - unit bench of the whole block at the transmit pins, run
       ``bare_counts`` at 24 and 72 channels: at 72 channels on release 1.2
       without the fix 7,602 stream errors from the first multiframe start
       after the counts were written, the far end out of lock at 51 of 64
       status reads and 87 of 96 client blocks not sent, with sweeps of 72
       cycles; with it no stream error, lock at every read, every block sent
       and sweeps of at most 8 cycles. At 24 channels the stream holds on
       both, with sweeps of 24 cycles before and 8 after. Unit run
       ``cal_list`` at 72 and 24 channels checks the lists against a model of
       the pages
