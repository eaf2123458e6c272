Verification
============

Top-level testbench
-------------------

The top-level testbench ``fgm_tb`` (``tb/fgm_tb.sv``) is written from the
specification and the interface reference, not from the RTL. It instantiates
``fgm`` once with its default parameters and sees it only at its ports. Its
expectations come from a reference model (``model/fgm_model.py``), whose
generator (``model/make_cases.py``) writes the calendar pages of every run, with
their format, and the count bounds of the long runs into ``tests/cases/``.
The bounds cover 16 multiframes from the clients' start for the ``workload``
run, which checks 7 of them with seed 1, and 200 for the ``wide`` runs, which
check 160 with seeds 1 and 3. A run that goes on past the end of its bounds
fails.

The bench runs the clocks at their specified periods: ``core_clk`` at the
``+period_ns`` argument (0.6779 ns), ``tx_line_clk`` at 1.28 ns and ``ring_clk``
at 5 ns, each from a start phase drawn from the run's seed. The far end is a
loopback. Receive lane j takes transmit lane ``perm[j]`` and its forwarded clock,
delayed by a whole number of blocks, and its data changes on the falling edge of
that clock, so that it is centered on the rising edge where the block captures
it. The bench can corrupt the looped stream: a bit of a channel overhead, the
sync header of a lane block, a marker, a group overhead or an FG overhead of FG
slot 0.

.. list-table:: Bench files
   :header-rows: 1

   * - file
     - contents
   * - ``tb/fgm_tb.sv``
     - clocks, the block, the loopback and client wiring, watchdog, run selection
   * - ``tb/fgm_tb_pkg.sv``
     - constants, error reporting, and the model class below
   * - ``tb/blocks.sv``
     - block builders, client block encoding, receiver count decoding
   * - ``tb/bench_model.sv``
     - far end, receive model, client driver and both scoreboards
   * - ``tb/ring_master.sv``
     - ring master and register access tasks
   * - ``tb/runs.sv``, ``tb/run_list.sv``
     - resets, format and page programming, counters, figures, the runs

The model sits in a class because the simulator inlines module functions into
every clock process that calls them, which made the bench as slow as the block.

Far end
~~~~~~~

The far end parses the transmit lanes as the specification defines them. It
aligns each lane on the first marker after a reset of the transmit side,
expects a marker every ``AM_SPACING`` lane blocks, with the four markers of a
round leaving the pins in one line cycle from the first marker after each
relock,
finds the group overhead, and then follows rows, slots, FG frames and
multiframes. After a core reset it requires the stream to start with the four
markers, a group overhead and row 0 of FG frame 0 of multiframe 0 on page A,
which the reset has cleared.
Every block is checked against what the format puts at its position: markers,
group overheads, FG overheads with their frame number, announced page and CRC,
channel overheads with their channel, CRC and a count of at most P - 1 of the
next multiframe, and idle blocks in slots that are not fine-grain and in
sub-slots without a valid entry or whose channel has S = 0. At the other
positions of a channel the far end runs the modulator from zero with the count
carried in the previous multiframe, so that each multiframe moves exactly that
count: a data position must hold the channel's next client block or an error
block, and every other position an idle block.

Client blocks are data blocks that carry their channel, a 24-bit sequence number
and a 33-bit check word, so a block is recognised wherever it appears. The
transmit scoreboard requires each channel's blocks in order, intact, at that
channel's positions and written by the client. A missing block is a gap, and an
error block at a data position is an empty-queue event. An error block while a
block written more than 300 cycles earlier is still queued is a failure.

Receive model
~~~~~~~~~~~~~

The receive model takes the far end's positions and the corrupted block values
and applies the receiver's rules: page switches from the last good FG overhead
of FG slot 0, count correction, repetition of the last good count, the limit to
P - 1 of the multiframe that the count governs, and decoding from the
multiframe after a channel's first good overhead. At each data position that the
receiver decodes it queues the block that the receiver gets, for the channel
that the receive page names. The receive scoreboard matches every block on
``client_out`` against that queue, in order.

The model follows the lock rules of the specification (32 good headers, two
markers, two group overheads, FG frame 0 then 1; loss after 4 bad headers, 3
missing markers, 3 missing group overheads or 3 bad FG overheads) to know when
the receiver must be decoding. Blocks queued in the multiframe in which the
model takes lock and in the next one, or shortly before a disturbance, are
optional: they may be delivered or not. The specification does not say
whether the lanes are aligned at the marker round that completes marker lock
or at the next round. When the model's group lock counted a group overhead
that came between the two, the receiver may lock a multiframe later, so the
blocks of the multiframe after those two are optional as well. Every other
queued block is required, and a required block that is never delivered is a
gap. While the stream is broken by a deliberate disturbance (a
lane change, a transmit reset, the undefined page before the first switch)
``client_out`` is not checked.

Idle client output
~~~~~~~~~~~~~~~~~~

The pins of a client output lane are also checked in the cycles where its
valid bit is low, against the values that the interface reference gives them
(Ports). A monitor beside the receive scoreboard (``tb/output_hold.sv``) counts
each channel's blocks delivered since the last core reset and keeps the last
block delivered from each receive bank, block k of a channel going to bank k
mod 4. The blocks of both lanes of a cycle are taken first. An idle lane must
then show the error block or one of the four banks' blocks, once every bank
has delivered a block since the reset, and a channel below ``N_CHANNELS`` once
48 blocks have been delivered since the reset. The monitor holds nothing in
core reset and reads only the pins, so it works through lock losses and
chaos, and it checks every run that delivers blocks (all but ``ring``).

Accounting
~~~~~~~~~~

The counters are read over the ring and compared with what the scoreboards saw,
within an epoch that a core reset starts.

.. list-table::
   :header-rows: 1

   * - comparison
     - rule
   * - transmit gaps g, drops counted d, blocks written but not yet sent u
     - g <= d <= g + u, and at most Q + 4 of u are held in the queue
   * - transmit error blocks seen e, empty-queue events counted
     - equal within the channel's positions in one row plus 2, taken at each
       counter read
   * - receive required gaps, receive drops counted
     - gaps <= drops <= all gaps and undelivered blocks
   * - receive reads of an empty queue counted
     - none on any channel, because the output serves only channels with
       readable blocks
   * - parity inversions written, error blocks, parity errors counted
     - one each
   * - corrected and uncorrectable counts of the model and of ``RX_COUNTS``
     - equal

An epoch that contains a transmit reset is not held to the transmit rules,
because blocks in flight and blocks sent before the far end relocks are lost
without being counted.

The core acts on a reset at the third rising ``core_clk`` edge after
``core_rst_n`` falls, and ``client_in_ready`` falls at that edge. The bench
counts the rising edges after each fall (an edge in the same time step as the
fall is not counted) and fails a ready that is still 1 once the third has
passed. The power-up reset is low from time zero and has no fall, so the
synchronizer is cleared only at the first edge, and ready may stay high one
edge longer. A first synchronizer flop that resolves late would also add an
edge; simulation never shows it, and the bench does not allow it. The check
was seen to fail on a copy of the RTL whose ready falls one edge late: the
``ring`` run, whose core resets come while the clients are idle and ready is
high, failed at 32 of them. The full-rate clients of the ``resets`` run held
ready low at that edge at each of its four core resets after power-up (seed
1), so that run catches such a fault only by chance.

A client write taken up to that edge is lost with the reset and counted
nowhere. The bench closes the old epoch with every write taken while
``core_rst_n`` is low, and does not take such a write as a gap of the new
epoch.

Figures
~~~~~~~

The workload prints the figures over whole multiframes (spans from row 0 of FG
frame 0 to the next) after the counts settle. A transmit block is accepted when
it is what the format puts at its position and carries something: a marker, an
overhead, a client block in order and intact, or an idle block where the format
has no sub-slot. Idle blocks that the modulator leaves at a channel's position
and error blocks are not accepted. On the receive side a client block counts
once it leaves ``client_out`` intact, and the group figure is the transmit one
less the client blocks that the receive side did not deliver. Each figure is
the lower of the two directions.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - ideal
     - goal
   * - ``group_blocks_per_kcycle``
     - group blocks accepted per 1000 core cycles
     - 1059.3
     - 1058
   * - ``client_blocks_per_kcycle``
     - client blocks delivered intact per 1000 core cycles
     - 421.5 at 24 channels of 160 sub-slots (419.3 at 64 of 60); the
       clients offer 99.8% of it, 420.6
     - 418
   * - ``probe_group_blocks_per_kcycle``, ``probe_client_blocks_per_kcycle``
     - the same with every count at 0
     - 637, 0
     - below 1000 and 100

The ideal group figure is 2 x 1280 ps / 677.9 ps; the client figure is that
times the share of positions that carry client data, (20 - 12) / 20 x 480 / 481
x (P - 1) / P, less markers and group overheads (``python3 model/fgm_model.py
figures``). The run also prints ``measure_start_ns`` and ``measure_end_ns`` for
the power window and ``cycles`` for the run length.

The window is two whole multiframes. Once the counts have settled, every
multiframe of the workload carries the same blocks, so the block counts of a
window are exact and only its length in core cycles is uncertain, by one cycle.
A multiframe of the workload format takes about 18,170 core cycles, so one
cycle moves the group figure by 1059.3 / (n x 18,170) per 1000 cycles over n
multiframes: 0.058 for one multiframe and 0.029 for two. Two multiframes are
the shortest window that keeps this under half the printed tenth. The probe
uses the same two.

Runs
~~~~

Each run is selected by ``+test=NAME`` and takes ``+seed=N`` for its clock
phases and reset instants. A run prints ``BENCH PASS`` as its last line when no
check failed.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - FG_SLOTS 0xff, N_SUB 480, MF_FRAMES 2, every channel 160 sub-slots
       taken in the same rows of all eight FG slots (the worst burst the
       calendar rule allows). The probe: two multiframes with every count at
       0. Then every client at 99.8% of its channel's capacity from a
       multiframe start, so that the queues settle near their middle, the
       counts against their bounds, every count at least its client's rate
       in the multiframe that the second decision governs (the queues are
       full at the first), a deadline of eight multiframes for every
       count to come within 4 of P - 1, two multiframes measured, no loss and
       no error block at steady full rate. Then 3000 cycles at two client blocks
       a cycle, with drops counted and nothing corrupted.
     - DR-1 (worst legal page), DR-2 (equal rates from one start), DR-4
       (figures and probe)
   * - ``calendar``
     - Eight channel overheads in each of rows 1 to 3, every client at full
       rate with blocks of channels the block must discard mixed in, the
       receive count counters at 0; pairs of one channel in one cycle for four
       multiframes; one client stopped in mid-multiframe, whose error blocks
       must be counted; then a page on which channel 0 has twelve contiguous
       sub-slots and two channels have a count S that differs from their
       entries, with its overflow and underflow counted
     - DR-1 (contiguous page), DR-3 (write staging under reads), DR-5, DR-7
       (stopped client)
   * - ``pages``
     - A switch requested in the last FG frame, announced one multiframe
       later and taken the one after; a standby write, a standby count write
       and a second request refused and flagged while it is pending; a receive
       standby write refused while the switch is announced. Channel 5 shrinks
       and channel 9 is added. Count steps on one channel with no receive drop
       or empty read. Channel 3 shrinks to P - 1 = 15 while its count falls
       from above 15 to below, and its overhead in the announcing multiframe
       gets a double error, so the receiver repeats the old count limited to
       15. At the same switch channel 5 leaves both pages with its client
       still writing, and every block queued for it in receive must leave
       by the far end's start of the third multiframe on the new page, plus
       one block at the rate of the tail and 200 cycles for the receive path
     - DR-6, RC-2, RC-4, RC-5, the drain of a channel's tail
   * - ``errors``
     - Single errors in a count, a CRC and a channel field (corrected),
       double errors and a channel field that names another channel with a
       good CRC (uncorrectable), a bad FG overhead; ``RX_COUNTS`` against the
       model. After a core reset, one transmit and one receive parity
       inversion, each giving one error block and one counted parity error
     - DR-10, parity
   * - ``errors`` with ``+fg_slots=20212``
     - The same run with FG slots 1, 4, 9 and 17 in place of 0 to 3, so that
       slots above 7 carry channels and every FG index from 0 to 3 lies on a
       slot of another number
     - DR-10, FG_SLOTS
   * - ``lanes``
     - Swapped lanes with a skew of 4 blocks, then, with the lanes stopped
       while they are rerouted, another order and skew;
       three bad sync headers (kept) and four (lost), two and three missing
       markers, two and three missing group overheads, two and three bad FG
       overheads; ``RX_STATUS`` shows each loss and the regain, and traffic
       is strict again afterwards
     - lane skew and swap, lock loss and regain
   * - ``resets``
     - Twice each of the core, receive, transmit and ring reset alone at its
       minimum length in mid-traffic at a random phase, with a register access
       started in the first ring cycle after it ends; then all four together,
       and a core reset that restores the format; then every client at full
       rate from the first cycle after that reset, with order, overflow and
       drop counts checked. After a core reset the stream must restart at
       multiframe 0 on the cleared page A, the pages are loaded again, and no
       block written or received before the reset may appear. The pages are
       loaded over the fast ring, and every other access uses the 5 ns ring
       clock
     - each reset, DR-7, DR-9, RC-3
   * - ``ring``
     - Hop-count forwarding, a response passing unchanged, a stray byte during
       a response dropped and flagged, every refusal of the register map, the
       format back at its defaults after a ring reset; then a ring reset and a
       core reset in every ring cycle of a write and of a read of a standby
       calendar word. After a ring reset the word holds the old or the new
       value (the old one when the reset came before the request was
       complete) and its neighbour is untouched; after a core reset both read
       0 after the page clear, so no write is done or repeated after it, and
       the next write works. A response may start only at the first two ring
       edges after the fall of either reset, and after a core reset it must
       be whole
     - DR-8
   * - ``wide``, and ``wide`` with ``+seed=3``
     - One channel owns all 64 sub-slots of eight FG slots (N_SUB 8) and its
       client sends at 99.8% of capacity. After its count reaches P - 1, the
       transmit drops stay within the start-up bound below while the loop
       settles, with no receive drop and no empty queue, and then forty
       multiframes pass with no drop and no empty queue in either direction,
       enough to see a drop that comes once in ten multiframes. Seed 3 is a
       second run because the drops depend on the clock phases
     - RC-1
   * - ``pacing``
     - Eight channels of one FG slot each (N_SUB 8), every channel overhead in
       row 1 ahead of the divider's result, clients at 99.8% of capacity. The
       line clock runs 100 ppm slow for ten multiframes and 100 ppm fast for
       ten more, and each channel's departure phase must stay within the
       window of 4 blocks of Receive output pacing. Then the line stops for
       1024 line cycles in mid-traffic, and the model locks again about 3,200
       core cycles after the stop, so the receiver takes a multiframe length
       that spans the outage. Within twelve multiframes of the relock every
       channel must depart again, and from the multiframe after its first
       departure its phase must stay within the same window. No receive drop
       and no empty read may come during the outage or after it, and drops
       and empty reads are accounted
     - receive pacing across a line clock step and after a short loss of lock
   * - ``rates``
     - Eight channels on calendar ``rates`` (N_SUB 40, two frames, P - 1 of
       9, 9, 79, 99, 99, 99, 119 and 119) at 0.5, 0.9 and 0.998 of capacity,
       each from an empty queue (the client starts in the first multiframe on
       the page that adds the channel) and against a full one (the client
       writes from before the switch, so that its queue fills and drops), and
       two clients that step from 0.998 to 0.5 and from 0.5 to 0.998. Each
       channel has a settle bound of 14 + ceil((Q - T) / ((P - 1) - r))
       multiframes after its start or step, and after it no drop and no empty
       read for forty multiframes, in the counters and on the line. A full
       start may drop only until the end of the first multiframe whose count
       in force reaches the client's rate (and, within (Q - T) / 4 of P - 1, up
       to 20 more blocks before its bound), and never reads its queue empty. A
       step of d blocks a multiframe, made where the multiframe starts on the
       line and so before its decision point, may lose
       ceil((2 + 1 / MF_FRAMES) x d) blocks, only in the multiframe of the
       step and the three after it (and a step up to within (Q - T) / 4 of
       P - 1 up to 20 more drops before its bound). The run is part of the
       release 1.2 bench
     - RC-7, RC-10, RC-11, RC-15 to RC-25

Start-up of the wide channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``wide`` format P = 2 x 64 = 128 and Q = 4 x floor(256 / 24) = 40. The
client starts against empty counts, so its queue fills within a third of a
multiframe and drops until the count rule, which adds the drops D, gives P - 1
from its second decision. The queue then stands at most full. At count P - 1
every position but the channel overhead carries data, and the client offers
0.998 x 127 = 126.75 blocks a multiframe against 127 taken. The term
(F - T) / 4 cannot lower a count that is clamped to P - 1, so the queue
drains by only 0.25 blocks a multiframe and comes down to the target
T = 15 after at most (Q - T) / 0.254 = 99 multiframes. Over that time a block is dropped only when a
write meets a full queue. The fill can rise above its value at any earlier
moment by at most the writes in the longest stretch of the channel's positions
without data: the 12 slots after FG slot 7, the FG overhead row of 20 slots,
the channel overhead, and one group overhead and one round of four markers
that may fall into them, 38 group blocks or 35.9 core cycles. At 0.366 client
blocks a cycle that is at most 14 blocks, so the start-up can cause at most 14
drops after the count has reached P - 1. The run holds the 99 multiframes to
that bound and the forty after them to zero, with the counters read every ten
multiframes. The bound is worked out in the bench from the format and the
client rate.

Outage in the pacing run
~~~~~~~~~~~~~~~~~~~~~~~~

In the ``pacing`` format a multiframe lasts about 346 core cycles and each
channel leaves 15 blocks in it, so the Q / 2 = 20 blocks that its queue holds
last about 460 cycles. Relock alone takes longer than that (32 good headers,
two markers, two group overheads and FG frames 0 and 1), so every channel runs
empty during any loss of lock and starts again at Q / 2 with zero credits.
The first multiframe start in lock only arms the length count, so the words
stay those of the last length before the loss. The blocks of the outage are
lost, so the phase cannot carry on across it, and each channel's phase starts
afresh at the first multiframe start after it has departed again. At 15
blocks a multiframe a channel gains no more than Q / 2 in the first decoded
multiframe, so this run passes whether or not the length that spans the
outage is taken.

These checks were seen to fail on a copy of the RTL whose receive update
ignores the three lengths that follow one of 1024 cycles or more: every
channel's phase spanned 30 or 31 blocks against the window of 4, and 138 receive
drops were counted.

Receive tails and outages
~~~~~~~~~~~~~~~~~~~~~~~~~

These cases check the receive rules for a loss of lock, counts of 0 and the
start after a core reset (specification, Receive output pacing). Each input
is given at 24 channels (Q = 40), with the far end's counts as listed.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - required
   * - outage at a high rate
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 2, GROUP_ROWS 14, AM_SPACING 24,
       channel 0 on all sub-slots of FG slots 0 to 3 (P = 64) at a count of
       40; once settled, the four receive lane clocks stop for 60
       multiframes and run again
     - no receive drop, and every block of the second multiframe in lock and
       later delivered in order
   * - burst below Q / 2
     - the same format, channel 0 on the 8 sub-slots of FG slot 0 (P = 16),
       one multiframe m at a count of 15 and 0 in all others
     - all 15 blocks delivered by the end of multiframe m + 2, to within one
       block at the draining rate
   * - channel that leaves the page
     - the same format, channel 0 on FG slots 0 and 1 (P = 32) at a count of
       20, then a page without it from multiframe m + 1
     - its last blocks delivered by the end of multiframe m + 3, to within
       one block at the draining rate
   * - single count of 0
     - FG_SLOTS 0x3, N_SUB 4, MF_FRAMES 2, GROUP_ROWS 5, AM_SPACING 32,
       channel 0 on the 4 sub-slots of FG slot 0 (P = 8) at a count of 3,
       once settled one multiframe at 0
     - at most 3 blocks in that multiframe, the departure phase within the
       window of 4 throughout, and no multiframe without departures after it
   * - two counts of 0
     - as above with two multiframes at 0
     - the queue drained in the second, and the output started again at
       Q / 2
   * - start after a core reset
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 4, GROUP_ROWS 13, AM_SPACING 24,
       four channels of 16 sub-slots at counts of 33 to 48 from the first
       multiframe
     - each channel's departure phase within its window from the 20th
       multiframe start in lock

Release 1.2 fails three of them. After the outage its first decoded
multiframe runs at about 1/64 of the rate and the queue overflows, the burst
never reaches the start gate and stays queued, and the single count of 0
releases the whole queue (about 20 blocks) and leaves the output waiting for
Q / 2 again.

Ring master
~~~~~~~~~~~

The ring master keeps to the figures of the register ring. It gives up on an
access after 2 x 1024 core cycles plus 32 ring cycles, because an access may
wait out an access that a reset abandoned before its own bus time-out of 1024
core cycles, and the ring cycles cover the synchronizers, a forwarded frame
that the response must wait for, and the response itself. The time-out is set
in time, so it holds whether or not the ring clock follows the core clock. In
ring reset the slave acts at the third ring edge after the fall (RTL
simulation never shows the late first flop), and ``ring_out`` must be idle
from then on. The master samples ``ring_out`` at each edge before that edge
takes effect, so it checks idle from its fourth sample in reset.

Where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench takes these readings where the specification leaves a choice open.

.. list-table::
   :header-rows: 1

   * - question
     - the bench expects
   * - page in use after a core reset
     - page A in both directions, empty like page B until software loads one
       and switches to it
   * - count carried in multiframe 0 after a core reset
     - whatever the overhead carries; only Cm = 0 in multiframe 0 is checked
   * - lane skew "up to 4 blocks either way"
     - the earliest and the latest lane differ by at most 4 blocks
   * - loss of block lock or marker lock on one lane
     - takes alignment, group lock and FG lock with it at once, so no block
       of a broken group stream is decoded
   * - loss of group lock
     - ends FG lock
   * - a data block with an invalid sync header at a data position
     - passed to the client as it is, or as an error block
   * - the receiver's channel overhead check
     - on bytes 2 to 6 only; the last good count is stored after its limit
       to P - 1
   * - an access in the first cycle after a reset ends
     - completes with its response; after a ring reset the first cycle in
       which the master may start a frame is the fifth after the rise
   * - reset in an access
     - a write whose request was not complete when the reset came (its first
       six bytes) is not done
   * - an empty queue in the receive direction
     - no empty-queue event at steady rate or across a count step
   * - the marker round at which the lanes are aligned once all four are
       marker-locked
     - the round that completes marker lock, or the next one
   * - receive pacing after a loss of lock
     - a channel whose queue ran empty starts again at Q / 2 with zero
       credits, and from its first departure on keeps its window with no drop
       and no empty read

Run time
~~~~~~~~

The eleven runs take 108 s together in the sign-off's bench check of the
whole run on flow run 20 and 96 s in a landing check of commit 00e315d on the
same machine (97 s in the bench check of commit a18ad59, which adds the
outage to the ``pacing`` run, three runs at a time), against a budget of 40 s (nine runs took 87 to 111 s in earlier
checks). The figure moves by about a third with the load of the machine, and
it stands as an open item (``bench_seconds`` in the pending list). The simulator runs the design at about 7.5 us of simulated time a
second, some 11,000 core cycles. A profile of the ``calendar`` run puts 98% of
the time into the design's evaluation and under 3% into the bench model. A
third of it is the simulator's dispatch of its triggers (its act and NBA
loops and trigger vectors), with one trigger for each of the 330 gated clocks
of the clock gates, and most of the rest is logic clocked by them. With the
clock gate replaced by a plain wire the same build runs at 14 to 18 us a
second, about twice as fast, which bounds what fewer gated clocks could give.
The simulator's options are the sign-off's own and cannot be set from the
bench.

The calendar, pages, errors and workload runs drive the ring clock from the
falling core edge, so that register accesses take fewer time steps. The
lanes, resets and wide runs keep the 5 ns ring clock but load their pages over
that fast ring, and the ring run keeps its own clock throughout.
``+ring_own_clock`` keeps the 5 ns clock in every run (the power run needs
it). A run writes only the calendar words and counts that differ from what the
page already holds.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - seconds
   * - ``workload``
     - 356,068
     - 33.6
   * - ``calendar``
     - 39,304
     - 3.6
   * - ``pages``
     - 45,658
     - 4.1
   * - ``errors``
     - 42,627
     - 4.2
   * - ``errors`` with ``+fg_slots=20212``
     - 42,627
     - 6
   * - ``lanes``
     - 42,867
     - 4.4
   * - ``resets``
     - 113,732
     - 9.8
   * - ``ring``
     - 103,293
     - 9.7
   * - ``wide``
     - 51,541
     - 5.0
   * - ``wide`` with ``+seed=3``
     - 51,540
     - 4.4
   * - ``pacing``
     - 31,972
     - 3.6
   * - ``rates``
     - 359,275
     - 39 to 50

The seconds are from the sign-off's bench check with four runs at a time, on
the frozen RTL, except those of the run with ``+fg_slots=20212``, which come
from the bench check of record 16, beside a mutants check on the same machine,
and those of the ``resets`` run, which come from the bench check of record 21
with three runs at a time (76 s for all nine runs), and those of the two
``wide`` runs, which come from single runs of the bench check's build with
forty settled multiframes (record 20), and those of the ``pacing`` run, which
come from the bench check of commit a18ad59 with three runs at a time. 
Those of the ``rates`` run come from
six seeds of a local build of the bench, four runs at a time beside other work
(runs record on the count loop at three client rates). With the 5 ns ring clock
for its page loads (``+ring_own_clock``) the same build ran the ``resets`` run in 247,090
cycles and 24.4 s.
They vary by about a tenth from one check to the next with the load of the
machine. The record of the bench run time in the runs folder gives the three
attempts and what each gained.

Known weaknesses
~~~~~~~~~~~~~~~~

- The runs take more than twice the 40 s budget (see run time above).
- Release 1.1's count rule (target 3Q/8 with the count in force in place of
  the reads) left a margin of 0 to 2 blocks against a full queue at 0.998 of
  capacity and 5 to 9 empty reads after a full start at 0.9 and 0.5 (record
  20). The rule of release 1.2 removes both in the ``wide`` and ``rates``
  runs. What it leaves: at 40 or more channels (Q of 24 or less) a channel of
  many sub-slots at high rate still drops or reads its queue empty (design
  review RC-1, RC-8 and RC-21, not run, since only 24 channels are built); in
  the review's loop sketch a channel of 32 sub-slots started against a full
  queue at 0.5 reads it empty twice (RC-15), a case that no bench run has; the
  empty reads of a channel saturate between two moves of its counts (127 at
  24 channels); and a client near P - 1 may drop up to 20 blocks
  while a full queue drains after its start or a step (specification,
  Modulator).
- The ``tx_stream`` ``rate`` run holds every queue full. The blocks that reach
  the banks are then those that the line takes, as with clients at capacity,
  but no unit run has a client at exactly capacity, which only the bench's
  workload run covers, at 24 channels. The path from the tail lookup through
  the staging room to the ``client_in_ready`` register (design review RC-35)
  has not been through synthesis or the layout flow. In transfers of two
  blocks the run shows only that all of the 600 blocks a kilocycle offered
  are taken, where the flow control of release 1.2 took 657.8 with its
  clients far behind, so a loss above 600 in that mix would not show.
- A lane that hunts for marker lock can lock on client blocks that match a
  marker, when two with the same lane number lie AM_SPACING lane blocks apart
  on it (specification, Receive line, and design review DR-15). By a reading
  of the RTL, the group and FG hunts can be taken in the same way by client
  blocks that match a group overhead, or an FG overhead of FG slot 0, at the
  distance that each hunt checks. The bench's clients send data blocks only,
  so no bench run has such blocks. A change of lane order or skew under block
  lock is found only at the third missing marker, and the ``lanes`` run stops
  the lanes before it reroutes them.
- After a core reset a channel's departure phase keeps its window only from
  the 20th multiframe start in lock, because a release under the word
  0xffffffff that the third start cuts short leaves the loop a fill error of
  up to Q / 2 (specification, Receive output pacing). The figure comes from
  runs of the receive update and NCO with a fill error of 15 blocks. A tail
  that has not drained when the receiver loses lock waits for the line to
  come back.
- A restart of the receive calendar at a frame start (at a lock, or where a
  loss of lock has left its look-ahead stale) has the first row's words
  about 13 core cycles later, while row 1 starts at least 19 positions after
  the frame start. This holds while row 0 comes at up to about 1.4
  positions a cycle, above the line's 1.06, but not at two positions a cycle
  for a whole row.
- The drain of a silent channel (specification, Modulator) starts only after
  a decision interval in which nothing was read, so after a stop the count
  must first reach 0 at two decisions in a row. Its bound and its freedom from
  empty reads come from the reference model, and the top-level runs have no
  client that stops or joins a page with blocks queued. A
  client that writes less than one block between decisions sets the drain
  state, so the loop bounds do not apply to it. The reference model still
  limits E to 15 where the specification and the RTL limit it to 4.
- The cycles at which a client_in write counts in a decision follow from the
  buffer's stated delays and were not measured on their own.
- The ``stop`` run at 72 channels passes whether or not the queue is drained
  after a quiet decision, because at Q = 12 the counts in force when the
  client stops already take the 4 blocks left. Only the 24-channel run, which
  leaves 15 blocks, depends on the drain.
- The ``cal_list`` run drives no lookups, so the scan that lists a transmit
  page's channels (specification, Calendar) never yields to a refill there,
  and in the whole block the scan only runs at N_SUB 1 and 8. The top-level
  bench accepts a switch one multiframe late when its request comes within
  8 x N_SUB + 64 core cycles of the last calendar write, and no run checks
  that a request meeting a scan is latched exactly one decision point later.
  No run has a channel that a page's count S names without an entry while the
  other page lists it, so the hold of such a channel's count at 0 is seen by
  no run.
- The ``tx_stream`` runs judge the transmit pins only. At AM_SPACING 16384 the
  looped receive side takes two marker periods to lock, longer than the runs.
  Only ``bare_counts`` waits for it, and it reads the lock bits of
  ``RX_STATUS`` but not the received channels, since its receive pages are
  empty.
- The client blocks that match a lane marker are checked in the line
  loopback, where the mapper is a model that places them in the group
  stream. No run sends them through ``client_in`` of the whole block, and no
  run sends client blocks that match a group or FG overhead.
- No run checks the loss bound of a step of a client's rate that comes after
  the decision point of its multiframe, and no loss of lock in a run leaves a
  queue below Q / 2 without running empty.
- ``client_out_valid`` may still be set for up to 6 core cycles after
  ``core_rst_n`` falls, because the specification gives no cycle at which the
  client output stops.
- The ``rates`` run fails on the frozen RTL (release 1.1) through the full
  start at 0.5 (24 empty reads) and the step down to 0.5 (413 or 414 empty
  reads from the third multiframe after the step to its bound and 127 after
  it), but its full start at 0.9 passes there. The line places a drop by the
  earliest skipped sequence numbers, which can move it one multiframe early at
  an edge, and the counters saturate at 255 between reads in the full starts
  (the line is exact there).
- The lane table and the clock report time the flow's own extraction of the
  layout, not sign-off's, and their transmit windows rest on the multicycle
  exceptions of the transmit lanes, which static timing takes as given.
- Gate-level runs from random starts pass on both netlists in the whole
  runs on flow runs 19 and 20. They used to fail because the far end counted a lane
  clock edge at time 0, before the reset had acted (record 17); the bench now
  counts lane words only after the power-up reset has lasted its minimum
  length. The RTL assertions now wait for the first reset of their unit, since
  from a random start the simulator can show a clock edge at time 0 before
  the reset; they used to stop the calendar run at time 0 with five of the
  first twelve simulator seeds.
- The hold report splits hold cells into needed, margin and spare by taking
  each group's delay off the slack at its pins, without the load that the
  group adds or removes, so the split is an estimate.
- The clock tree's own repair after the chain reorder moves flops between
  leaves, so a chain crosses leaves more often than the reorder left it (2,693
  links against 1,688 on flow run 17).
- Eight mutants of the sign-off's mutants check survive every run on the
  present sources (record 34), four of the 30 over all modules and four of
  the 20 in control logic, so the check passes at 26 of 30 and 16 of 20
  against bars of 26 and 14. The control survivors are 94 (the restart of
  the transmit calendar), 102 and 103 (the receive update's sweep and its
  head-of-queue block), which the ``pacing`` run's phase checks do not see,
  and 108 (the page given to the receive calendar's held look-ahead), which
  by a reading of the RTL acts only at N_SUB 1 with page B in use for
  receive, a format that no top-level run has; none of the four was traced
  further. Over all modules, a high bit of a modulator sum (mutant 0), the
  first flop of the core reset synchronizer in the ring clock (17), an
  arbiter mask without its reset (23) and the marker lock status of one lane
  (7) survive; they were not traced. No run gives a receive empty read that
  a later reset would have to clear, so an empty read counter without its
  reset is caught only where a check starts every flop at all ones.
- A count limited while a switch is announced is limited again by the
  settle sweep, which reaches the last channel N_CHANNELS + 11 core cycles
  after the first position of row 1 of the last FG frame. Below N_SUB 5 at
  72 channels (N_SUB 2 at 24) a channel that it does not reach keeps the
  larger limit in its word for one multiframe (specification, Receive count
  handling). No run has such a format with a switch that shrinks a channel,
  and no run reaches the limit at the recompute after the start.

Building and running
~~~~~~~~~~~~~~~~~~~~

The unit testbenches are built and run by ``tests/unit/run.sh``, which the
landing check runs (``make unit``): the memories and wrappers, the block buffer
in both directions at 64, 72 and 24 channels, the mapper into demapper loop
(random, start-up and saturation runs), the whole block at the transmit pins
at 24 and 72 channels (five runs each, see Unit testbenches below), the ring
slave at 64, 24 and 72 channels, the line loopback, the calendar pages, the
lists of the transmit calendar pages at 72 and 24 channels, the
modulator array, the receive demapper, and the receive path at 24 and 72
channels (seven runs each, see Receive path testbench), 43 runs in all. A
failing one passes the landing only while the pending list names it as
``unit:NAME``. On the present sources all 43 pass (the landing check of
commit 6ed72ed); the script took 20 minutes at four compiler threads in
record 34, most of it in the builds.

The bench builds with ``verilator --binary --timing --top-module fgm_tb
+incdir+tb``, the RTL, the macro models in ``tb/macros/``, the clock-gate cell
model of the ASAP7 platform and ``tb/fgm_tb.sv``, and runs from the project root
with ``+test=NAME +period_ns=0.6779``. ``+fg_slots=H``, ``+am_spacing=N`` and
``+group_rows=N`` replace the format of a run, and ``+lane_order=DDDD`` and
``+lane_delay=HHHH`` (transmit lane and delay in blocks for each receive lane)
replace the first loopback of the ``lanes`` run, to isolate a fault. The calendars are
regenerated with ``python3 model/make_cases.py``.

Receive path testbench
----------------------

The unit testbench ``rx_path_tb`` (``tests/unit/rx_path_tb.sv``) connects the
demapper, the receive buffer, the receive update, the NCO and the client
output as the top level does, and drives the positions, FG lock and the
announced page in place of the receive framer. It is built at 24 and 72
channels (``-GN_CHANNELS``) and each run is selected with ``+test=NAME``.

Its far end builds the group stream from the block and line formats: FG
overheads with their frame number, announced page and CRC, channel overheads
with their count and CRC, and at the other positions of a channel the data
blocks that the modulator places, each holding its channel and a sequence
number. Group blocks arrive at 1.0593 a core cycle, and markers and group
overheads take their place in the stream without giving a position. After the
lanes start, positions are given only after block lock (32 blocks a lane), two
marker rounds and two group overheads. FG lock then follows the framer: an FG
overhead of FG slot 0 with a good CRC and frame 0, then one of frame 1 a frame
later. The announced page is taken from every FG overhead of FG slot 0 with a
good CRC from the FG hunt on, as the framer holds it. A stop of the lanes ends
the positions at once and FG lock 18 cycles later.

The checks use only the outputs and the registers. Every block on
``client_out`` must be the next data block of its channel. Only the first
block after each lock may skip ahead, and any other skipped block, an idle or
error block, a drop or an empty read of the receive buffer fails the run. The
departure phase is sampled at each multiframe start of the line, as the top-level
bench does, and starts afresh at the first start after a channel has departed
again. ``RX_PAGE`` and ``RX_COUNTS`` are read on the core side of the register
ring. A run prints ``PASS`` as its last line when no check failed, and prints
what it measured before that.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - covers
   * - ``outage``
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 2, GROUP_ROWS 14, AM_SPACING 24.
       Channel 0 on all 8 sub-slots of FG slots 0 to 3 (P = 64) at a count of
       40. Once the output has settled, the lanes stop for 60 multiframes
       (21,351 cycles, with FG lock again 22,242 cycles after the stop). No
       drop and no empty read, and the departure phase within the window of
       4 before the stop and from the first multiframe start after the
       channel has departed again
     - case outage at a high rate (Receive tails and outages)
   * - ``burst``
     - The same format, channel 0 on the 8 sub-slots of FG slot 0 (P = 16).
       The far end carries Q / 2 - 2 for one multiframe and 0 in all others
       (15 at 24 channels, where the limit P - 1 applies, and 4 at 72). The
       blocks arrive in multiframe m, and every one must have left by the
       receiver's start of multiframe m + 3, plus one block at the draining
       rate and 12 cycles for the read
     - case burst below Q / 2 (Receive tails and outages)
   * - ``zero``
     - FG_SLOTS 0x3, N_SUB 4, MF_FRAMES 2, GROUP_ROWS 5, AM_SPACING 32.
       Channel 0 on the 4 sub-slots of FG slot 0 (P = 8) at a count of 3,
       and once the output has settled one multiframe at 0. At most 3 blocks
       in the multiframe that the 0 governs, at least one block in every
       multiframe after it, and the phase within the window of 4 throughout
     - case single count of 0 (Receive tails and outages)
   * - ``lock_page``
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 2, GROUP_ROWS 14, AM_SPACING 24.
       The far end runs on page B from its start with four channels of 16
       sub-slots, the receive page B holds the same entries and page A is
       empty, and the lanes come up after the core reset. Ten multiframes
       after FG lock ``RX_COUNTS`` must read 0, page B must be in use and
       every channel must deliver its blocks in order
     - Pages and switches at a first lock
   * - ``announce``
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 4, GROUP_ROWS 13, AM_SPACING 24.
       Three channels on page B (8 sub-slots, P = 32) and on page A in other
       sub-slots (one sub-slot, P - 1 = 3), at counts of Q / 2 or 8,
       whichever is higher, plus the channel number. Page B is in use. In one
       multiframe the FG overheads of frames 0 to 2 announce page A with a
       good CRC and that of frame 3 announces page B. Page B stays in use,
       ``RX_COUNTS`` reads 0, no block is skipped or replaced, there is no
       drop, and each channel's phase stays within the window of 4 from its
       start through six multiframes after the announcement
     - Pages and switches, Receive count handling
   * - ``announce_equal``
     - As ``announce``, with page A giving each channel 8 other sub-slots, so
       that P - 1 is 31 on both pages and the count limit cannot differ
     - Pages and switches
   * - ``shrink``
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 4, GROUP_ROWS 13, AM_SPACING 24.
       On page B channel 0 has all 8 sub-slots of FG slots 0 to 5 (P - 1 =
       191) at 0.9 of P - 1 (172), and channel 1 the other FG slots at half
       its P - 1. At 72 channels channel 0 has FG slots 0 and 1 (P - 1 = 63,
       count 57), because Q = 12 does not take the bursts of six FG slots.
       From far-end multiframe 24 page A gives channel 0 sub-slots 0 and 4 of
       FG slot 0 (P - 1 = 7), channel 2 the other six and channel 1 FG slots
       1 to 7. The far end announces page A in multiframe 27 and carries a
       count of 5 for channel 0 from there on, and in that multiframe count
       bits 0 and 1 of channel 0's overhead are flipped (syndrome 0x9c). The
       repeated count demaps 7 blocks where 5 are data, so up to 2 idle
       blocks of channel 0 are delivered without failing the run.
       ``RX_COUNTS`` must read one uncorrectable count, there must be no
       drop, no empty read and no output wait for Q / 2 with credits owed,
       and the phases of channels 0 and 1 must stay within floor(3 + 1.23 k)
       for the larger FG slot count k of their two pages (10 and 11, 5 and
       11 at 72 channels) from far-end multiframe 23 to 12 multiframes after
       the switch
     - Receive count handling

Release 1.2 fails every run. After the outage 4 blocks are dropped (32 at 72
channels) and the phase spans 27 blocks. None of the burst leaves, even 40
multiframes later. The single count of 0 releases 19 blocks (7 at 72
channels) in its multiframe and stops the output for the next 6 multiframes
(2). After the first lock ``RX_COUNTS`` reads 4 uncorrectable counts. The
announcement taken back gives 3 uncorrectable counts, 10 to 13 skipped blocks
a channel (3 to 10 at 72 channels) and idle blocks delivered as data in both
announce runs.

With the receive pacing and calendar changes and the count limit taken from
both pages while a switch is announced, all runs pass at both channel counts. After the outage the phase spans 0 to 4 blocks at 24
channels and 0 to 2 at 72. The burst's last block leaves 6 cycles before the
receiver's start of multiframe m + 3 (71 at 72 channels). In the multiframe of
count 0 no block leaves, and the phase stays within 0 to 1. After the
announcement taken back in the ``announce_equal`` run the phases span at
most 3 blocks (2 at 72 channels).

With the calendar change alone the ``announce`` run still failed at 24 and
72 channels. The lookups no longer missed and ``RX_COUNTS`` read 0, but the
counts of channels 1 and 2, whose overheads come after the FG overhead that
announces page A, reached the loop filter limited to 3, the P - 1 of page A.
Their next multiframe sent 4 blocks (3 at 72 channels) against counts of 21
and 22 (9 and 10), their phases spanned 22 and 23 blocks (7 and 9), and 3
blocks were dropped (4 at 72 channels).

The ``shrink`` run fails on release 1.2 without the fix. The
repeated count of 172 reaches the loop filter uncut, channel 0 sends 28
blocks in the first multiframe on page A, where 7 arrive, its queue falls
from 25 to 6 and runs empty with credits owed, and its phase spans -2 to 21
blocks against a window of 10 (-1 to 10 against 5 at 72 channels, with two
output waits). With the settle sweep it sends 12 blocks there, the queue
falls from 25 to 22, and the phase spans -2 to 7 blocks (-1 to 4 at 72
channels) with no output wait.
Unit testbenches
----------------

The unit testbenches in ``tests/unit`` drive one unit, or the whole block at a
channel count that the top-level testbench does not build, and judge it
against the specification. The runs below check the transmit stream, the
receive line and the register ring. Each prints what it measured. The whole
block at the transmit pins (``tx_stream_tb``) is built once for each channel
count and takes the run as ``+case=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it does and checks
     - channels
   * - ``tx_stream`` ``short``
     - The whole block with FG_SLOTS 0xff, N_SUB 1, MF_FRAMES 2, GROUP_ROWS
       1023, AM_SPACING 16384 and no traffic, so that a multiframe is four
       rows and the count decisions of every channel meet each multiframe
       start. A far end at the transmit pins aligns the lanes on the first
       marker round, checks every later marker round, and checks every group
       stream position against the format: group overheads, FG overheads with
       their frame number, announced page and CRC, channel overheads and idle
       blocks. It runs 20 multiframes with both pages empty, and then with
       channels 0 to 7 on page B and the last eight channels on page A, one
       sub-slot each, the most that both pages of this format can hold. The
       transmit lanes are looped to the receive lanes,
       but the receive side is not judged, because at this AM_SPACING it
       takes two marker periods (about 84 us) to lock
     - 24, 72
   * - ``tx_stream`` ``silent``
     - FG_SLOTS 0xff, N_SUB 8, MF_FRAMES 2, channel 1 on sub-slot 0 of FG
       slot 1 throughout. The client of channel 0 writes T + 3 blocks (18 at
       24 channels, 7 at 72) while channel 0 is on no page in use and then
       stops, and four multiframes later a switch takes a page with channel 0
       on sub-slots 0 to 3 of FG slot 0. Every block written must leave in
       order, with no error block, within ceil(Q / (P - 1)) + 4 multiframes
       of the start of the channel's first multiframe on the page (10 at 24
       channels, 6 at 72), measured in core cycles against the mean
       multiframe length. The far end also checks every channel overhead,
       and that each channel moves exactly the count carried in the
       multiframe before
     - 24, 72
   * - ``tx_stream`` ``stop``
     - The same format with channel 0 on four evenly spread sub-slots of FG
       slot 0 (P - 1 = 7). Its client writes a block every 97 core cycles,
       half of that rate, for 30 multiframes and stops. The 10 multiframes
       before the stop must carry no error block, and every block written
       must leave within ceil(Q / (P - 1)) + 6 multiframes of the last write
       (12 at 24 channels, 8 at 72). Every run also fails a block lost or
       sent out of order
     - 24, 72
   * - ``tx_stream`` ``bare_counts``
     - The format of ``short``. Once the looped receive side has locked
       (lanes aligned, group and FG lock in ``RX_STATUS``), page B is loaded
       with channels 0 to 7 on sub-slot 0 of the eight FG slots and S = 1
       written for every channel, and a switch takes it. The clients of
       channels 0 to 7 then write 12 blocks each, one every 400 core cycles.
       The group stream is checked as in ``short``, ``RX_STATUS`` is read
       over the ring for 150 multiframes after the switch and must show the
       lock at every read, and every block written must leave in order. No
       sweep of the count decisions may last more than 8 core cycles, one for
       each channel with positions
     - 24, 72
   * - ``tx_stream`` ``rate``
     - FG_SLOTS 0xff, N_SUB 480, MF_FRAMES 2, with the 3,840 sub-slots given
       to the channels in turn. The clients offer 0.6 blocks a cycle in all,
       shared by capacity, so the queues stay full and the flow control alone
       limits what client_in takes. Over two whole multiframes of transfers of
       one block, two in which every second transfer holds two blocks and two
       of transfers of two blocks, at least 418 blocks a kilocycle must be
       taken. The far end passes over a block only where the buffer dropped
       that block of that channel at a full queue, and fails any other loss or
       a block out of order. The staging assertion of each bank is on
     - 24, 72
   * - ``line_loopback``
     - After the first lock, six data positions of the group stream carry a
       control block of type 0x4b with a lane number 0 to 3 in byte 1 and the
       marker's bytes 2 to 7, half a multiframe apart and one position
       further each time, so that they fall on every lane. Block lock, marker
       lock, alignment, group lock and FG lock (the bits of ``RX_STATUS``)
       must hold throughout, and each block must arrive at its position. The
       transmit check that markers leave in whole rounds accepts a match on
       one lane while these blocks are in flight
     - the lanes have no channel parameter
   * - ``ring_slave``
     - With ``core_rst_n`` held low, a read of ``RX_STATUS`` made 60 ns after
       the fall and a calendar write must each be refused (0xc2 with data 0,
       0xc3 with the write data) within 1024 core cycles and 40 ring cycles
       of the request's first byte, without a register bus access. The write
       is not done, and the next accesses after the release are answered. In
       the register test the core write and the ``RX_STATUS`` read in core
       reset expect the same refusal, and in the sweep of accesses around
       the release of a core reset an access that the slave launches while
       it still sees the reset must be refused and every other one answered
     - 64, 24, 72
   * - ``cal_list``
     - The transmit calendar pages alone, reset in five formats (N_SUB and FG
       slots in use of 1 and 8, 8 and 8, 17 and 3, 480 and 8, 33 and 1).
       Random ring writes of the standby page carry channels in and out of
       range and invalid entries, and two writes in three are followed by a
       ring read of the active or the standby page. Bursts of five writes follow each other without a wait, so
       that a write meets a running scan, and words beyond N_SUB and in FG
       slots out of use are written too. Switches come every eight writes and
       after each burst. After each write, burst and switch the scan must end
       within (FG slots in use) x N_SUB + 8 cycles, and then the lists of both
       pages must equal a model of the pages
     - 72, 24

All of these runs pass. The ``silent`` run sends the 18 blocks of the
24-channel case within 5.7 multiframes of the switch (bound 10) and the 7 of
the 72-channel case within 2.7 (bound 6). The ``stop`` run empties the queue
6.8 multiframes after the last write at 24 channels (bound 12) and 1.3 at 72
(bound 8). The ``bare_counts`` run sends all 96 blocks at both channel counts,
with sweeps of 8 cycles, and the far end shows its lock at each of 64 reads.
The ``cal_list`` run makes 200 list checks, and its longest scan takes 3,840
cycles (N_SUB 480, eight FG slots).

Netlist checks
--------------

Three checks of the project's own cover what the sign-off command does not.
The equivalence check proves the routed netlist equal to the RTL with scan held
off. It leaves out the scan path, glitches and crossings, and the state before
reset; macros are compared at their pins. The four-state reset check runs the
synthesized netlist from unknown state through each reset alone and all
together, and requires every control output, every register with a reset, the
two state register files and calendar words 0 to 239 to be known afterwards.
It runs without line traffic, so ``client_out`` is never valid in it. The scan
shift check flushes a pattern through every chain of the routed netlist at zero
delay; shift timing is left to static timing. Each check was seen to fail on
its bad input (an inverter before the ``client_in_ready`` register, a modulator
clock gate held shut, a cut chain).

Changes to the RTL after the freeze (commit 5081d1c) are proved against the
frozen sources. ``make equivalence-rtl`` synthesizes the present sources as the
flow does and proves that netlist equal to both the frozen and the present
sources, so that the two are equal through it. A change made at the cause of a
failing run is meant to alter its modules, so that proof fails for it. For
such a change ``make equivalence-units UNITS="map_count blk_buffer"`` takes the
frozen sources with the files of the named modules replaced by their present
ones as the frozen side. The proof can then fail only where a module that is
not named differs from the freeze, and it says nothing about the named
modules themselves, which are left to the bench. A named module must keep its
ports and parameters, or the module above it must be named too. Both proofs
hold scan off and start from all four resets, as the proof of the routed
netlist does. The unit proof passed on the sources of commit 6c6bbea with
``map_count`` and ``blk_buffer`` named, in 2.6 minutes at four threads
(``CHECKS_THREADS``) held to three cores. It failed on a copy of the sources
whose transmit lanes send the idle block's low word with bit 0 inverted, and
passed on the same copy with ``ltx_lane`` named (``equivalence-units-case``,
14 to 17 minutes for both in two runs). Finding that difference took 8 and
10.5 of the 14 minutes that a proof may run, so a difference that lies deeper
can end with no answer, which fails the proof.

``make signoff`` runs these three checks on the final netlist together with
the layout checks of the project: the clock report and lane table at SS and FF,
the floorplan and scan check with the density of the free area, and the SLVT
share, all on the final layout. Each prints its figures and a verdict, all of
them run before the make fails on a miss, and the sign-off command runs after
them. The lane table was seen to fail on a transmit lane outside its window, a
figure that is not a number and a report cut short (``make check-cases``). On
the final layout of flow run 20 every own check passes (record on the whole
sign-off run of flow run 20), with the density of the free area at 73.8%
against 75%.

The transmit multicycle constraints compare each lane's data with the
forwarded clock's falling edge. The bench asserts, on every rising edge of each
forwarded clock, that the lane's data last changed at least a quarter period
earlier, so that the data changes at the falling edge only.
