Fine-grain sub-slot mapper specification
========================================

Design
------

The block ``fgm`` maps client channels into 10 Mb/s sub-slots of one 100 Gb/s
group and demaps the receive direction. The group is a stream of 66-bit blocks
carried on four 33-bit source-synchronous lanes at 781.25 MHz, so 1.5625 G block
positions pass each way every second. The core runs at 1.475 GHz (677.9 ps) and
handles up to two positions a cycle in each direction. A full group averages
2 x 781.25 / 1475 = 1.0593 positions a core cycle.

The block is one flat level with top module ``fgm`` in ASAP7 and holds 22 SRAM
macros. The channel count is the parameter ``N_CHANNELS`` (default 24, accepted
range 24 to 72). Channel numbers are 7 bits wide. Four copies of the block sit on
the chip, one for each 100 Gb/s line group.

Block format
------------

Every block has 66 bits. Bits [1:0] are the sync header, 2'b01 for a data block
and 2'b10 for a control block. Payload byte i occupies bits [9+8i:2+8i], and byte
0 of a control block is its type. The lane carries bits [32:0] of a block in one
line cycle and bits [65:33] in the next.

.. list-table:: Blocks made by the block itself
   :header-rows: 1

   * - block
     - sync
     - byte 0
     - byte 1
     - bytes 2 to 7
   * - idle
     - 10
     - 0x1e
     - 0x00
     - 0x00
   * - error
     - 10
     - 0x1e
     - 0xfe
     - 0xfe
   * - lane alignment marker
     - 10
     - 0x4b
     - lane number (0 to 3)
     - 0xa5, 0x5a, 0xc3, 0x3c, 0x96, 0x69
   * - group overhead
     - 10
     - 0x4b
     - 0x10
     - 0xa5, 0x5a, 0xc3, 0x3c, 0x96, 0x69
   * - FG overhead
     - 10
     - 0x4b
     - 0x20 + FG slot index
     - see below
   * - channel overhead
     - 10
     - 0x4b
     - 0x30
     - see below

FG overhead: byte 2 is {page, 2'b00, frame[4:0]}, where frame is the frame
number within the multiframe and page is the calendar page (0 or 1) that the
next multiframe uses. Byte 3 is the CRC-8 of bytes 1 and 2 (byte 1 first).
Bytes 4 to 7 are 0xc3, 0x3c, 0x96, 0x69.

Channel overhead: byte 2 is {1'b0, channel[6:0]}, bytes 3 to 5 hold count[17:0]
(byte 3 = count[7:0], byte 4 = count[15:8], byte 5 = {6'b0, count[17:16]}),
byte 6 is the CRC-8 of the 25-bit message {count[17:0], channel[6:0]}, and byte
7 is 0x69.

The CRC-8 has the polynomial x^8 + x^2 + x + 1, starts from zero, takes the
message most significant bit first and is not inverted. The factor x + 1 of the
polynomial makes every single-bit error of the 33-bit channel codeword
(message and CRC) give a distinct syndrome of odd weight, and every double error
a non-zero syndrome of even weight. The receiver therefore corrects a single
error and detects a double one.

Line format
-----------

Group block n travels on lane n mod 4. On each lane every AM_SPACING-th lane
block, counting from the first after reset, is that lane's alignment marker, so
group blocks 4 x j x AM_SPACING to 4 x j x AM_SPACING + 3 are the four markers.
All other group blocks form the group stream.

The four lanes run in step. Group blocks 4k to 4k + 3 leave the pins in the same
two line cycles, so the four markers of a round leave together. A round for which
any lane has no block yet is sent as an idle block on every lane. After a
transmit reset the lanes restart on the round in which the framer stopped, and a
lane whose block of that round was lost sends an idle block in its place, or its
marker in a marker round. The idle rounds sent before that round are not lane
blocks, so the markers keep their places on the framer's count.

The group stream is a sequence of group frames. A group frame is one group
overhead block followed by GROUP_ROWS rows of 20 positions. Within a row the
position index is the slot (0 to 19). Rows are counted continuously across group
frames, and the structures below count rows, never blocks.

Up to eight slots are fine-grain (FG) slots, chosen by the register FG_SLOTS and
indexed 0 to 7 in slot order. The other slots carry idle blocks. All FG slots
share one frame structure: an FG frame is N_SUB + 1 rows, and row 0 of every FG
frame carries an FG overhead block in each FG slot. Row r (1 to N_SUB) carries
sub-slot r - 1 of each FG slot. A multiframe is MF_FRAMES FG frames, numbered 0
to MF_FRAMES - 1. Row 0 of the first group frame after reset is row 0 of FG frame
0 of multiframe 0.

.. list-table:: Format registers
   :header-rows: 1

   * - register
     - default
     - range
   * - FG_SLOTS
     - 0x000ff (slots 0 to 7)
     - at most eight bits of 20
   * - N_SUB
     - 480
     - 1 to 480
   * - MF_FRAMES
     - 32
     - 2, 4, 8, 16 or 32
   * - GROUP_ROWS
     - 1023
     - 1 to 1023
   * - AM_SPACING
     - 16384
     - 16 to 16384

The format registers shorten the format for test. They can be written only while
the core is in reset, and the core copies them when its reset ends.

Calendar
--------

Each direction has two calendar pages, A (0) and B (1). One is active, the other
standby. A page holds one 8-bit entry for each (FG slot, sub-slot): bit 7 is
valid and bits 6:0 the channel. Entries are stored 16 to a 128-bit word, word
30 x FG slot + sub-slot / 16, entry sub-slot mod 16 at bits [8e+7:8e]. An
entry whose channel is N_CHANNELS or more is stored as written, and its
positions carry idle blocks in transmit and are ignored in receive. With each
page, software writes each channel's sub-slot count S (the number of valid
entries of that channel on the page).

A page should follow the calendar rule: in each FG slot that it uses, a
channel's sub-slots are spread evenly over the frame, so that any two of its
sub-slots in that FG slot are floor(N_SUB/k) or ceil(N_SUB/k) apart when it has
k of them there. A page that breaks the rule is accepted, and the overflows and
underflows that follow are counted. A count S that differs from the page's
entries is taken as written. Both pages of both directions are cleared after
core reset (240 core cycles); ring accesses to the calendar and the position
generator wait until the clear is done.

A channel is listed on a transmit page when the page holds a valid entry of
it in a sub-slot below N_SUB of an FG slot in use. Each transmit page keeps
its list, which is empty after core reset. After every accepted ring write of
the transmit standby page, that page's entries in those sub-slots are read
again, one a core cycle, and its list is rebuilt. This scan uses only the
cycles in which neither a refill nor a ring access reads or writes that page,
and a write during the scan starts it again. With k FG slots in use it
therefore takes k x N_SUB core cycles (3,840 at most) plus one cycle for each
ring access to the page meanwhile. The active page is never written, so its
list holds until the page returns to standby. A channel that a page does not
list has no positions on it, whatever its count S there.

Modulator
---------

A channel with S sub-slots on a page has P = MF_FRAMES x S positions in a
multiframe. Its first position in the multiframe (in position order) carries its
channel overhead. Of the other P - 1 positions, exactly Cm carry data blocks and
the rest idle blocks. Both ends decide with the same modulator: the accumulator
starts at zero at each multiframe start, and at each later position of the
channel acc = acc + Cm, and the position carries data when acc >= P - 1, which
then subtracts P - 1.

The count carried in multiframe m is the Cm of multiframe m + 1. It is worked out
against the page and P that multiframe m + 1 uses, and is at most that P - 1. A
channel that has no position in multiframe m carries no count, so its Cm in
multiframe m + 1 is 0. This covers the first multiframe after reset and the
first multiframe on a page that adds the channel. A channel whose count S is 0
on the page in use has no overhead and no data, and its entries carry idle
blocks.

The transmit count follows the client's rate and holds the queue's readable
fill near the target T = floor(3Q / 8) (15 blocks at Q = 40). It is decided for
every channel at row 0 of the last FG frame of multiframe m - 1 from the terms
below, and governs multiframe m + 1.

.. list-table:: Terms of the transmit count decision
   :header-rows: 1

   * - term
     - meaning
   * - F
     - the queue's readable fill at the decision
   * - F'
     - the fill at the channel's previous decision
   * - C
     - the count in force in the multiframe of the decision
   * - C'
     - the count that was in force at the previous decision
   * - D
     - the channel's blocks dropped at a full queue since the previous decision
   * - U
     - the channel's data positions that met an empty queue since then,
       counted up to 2^b - 1, with b = ceil(log2(4 x N_CHANNELS + 16)) (127
       at 24 channels, 511 at 72), between two moves of the channel's
       counts, which take place at each decision and, between decisions,
       when the channel has a drop
   * - E
     - what the clamp cut from the sum at the previous decision, at most 4
   * - G
     - the count decided at the previous decision, kept up to 2047
   * - W
     - the drain state left by the previous decision

The count is::

    R = C - floor((C - C') / MF_FRAMES)

    S = R + F - F' + D - U + floor((F - T) / 4) + E

    Cnext = clamp(S, 0, P(m+1) - 1)

with every division rounding toward minus infinity. The decision then keeps
E = min(S - (P(m+1) - 1), 4) for the next one where S exceeds P(m+1) - 1 and
P(m+1) - 1 is above 0, and E = 0 otherwise. F', C', E, G, W and D - U are kept
per channel and are 0 after reset. D - U is signed and exact within +-131,071,
which exceeds every P - 1 + Q + T/4, so a client that starts against a full
queue has a count of at least its rate from its second decision. A drop or empty
read that the buffer reports at least two core cycles before the decision counts
in that decision, a later one in the next.

A decision is quiet when C = 0, C' = 0, F = F' and D - U = 0, so that nothing
was read, written, dropped or found empty since the previous one. W is set by a
quiet decision and stays set at each later decision with F <= F' and D - U = 0.
Every other decision clears it. While W is set the queue is drained instead::

    Cnext = clamp(F - C - G, 0, P(m+1) - 1)

and E = 0. The reads still due before multiframe m + 1 are at most C + G, so the
drain never meets an empty queue. Without it a silent client would leave up to
T + 3 blocks in its queue, where the fill term is 0 or below, for as long as it
stays silent. A client that writes in every interval between decisions never
sets W, so the loop below is unchanged for it.

The decisions visit, in channel order and one a core cycle, only the channels
that page A or page B lists (Calendar) with a sub-slot count S that is not 0
there. P(m+1) of a channel that the page of multiframe m + 1 does not list is
taken as 0, so its count is 0 even where S is not. A channel that is not
visited has no position in the multiframe of the decision or in the next two,
its count in force is 0 and the count decided at its last visit was 0. It
keeps F', C', E, G and W of that visit, and the count for the next multiframe,
and its drops and empty reads keep adding to D - U. When it is next visited, on
joining a page, its terms therefore cover the whole time since its last visit.

The decision point is the core cycle g in which the position generator issues
the first pair of row 0 of the last FG frame. The generator issues a pair only
while fewer than 16 pairs are in flight to the line, so g can come 30 core
cycles or more after the generator has reached that row. The k-th visited channel (k
from 0) reads its fill, its counts and its drops in core cycle g + 3 + k, and
its count is written in cycle g + 9 + k. A block that client_in takes at least
4 core cycles before the channel's cycle counts in that decision as a drop when
its queue is full, and at least 6 core cycles before as part of F otherwise,
when no write of its bank is staged. A drop written 45 core cycles after the
generator reached row 0 thus counts in the decision of channel 14 of 24 (k =
14) when g came 32 or more cycles after that.

The position generator waits at a multiframe start until the decisions are
done, so the group stream keeps its form only while the last decision ends
before the generator arrives there. Paced by the line, the generator takes
about 1.9 core cycles a pair and arrives about 19 x (N_SUB + 1) core cycles
after the decision point. A page lists at most 8 x N_SUB channels (8 FG slots
of N_SUB sub-slots), so at most 16 x N_SUB channels are visited, whatever
counts S the pages hold. Because 16 x N_SUB + 9 stays below 19 x (N_SUB + 1)
in every format, the generator never waits.

R is the number of data positions since the previous decision: the last FG
frame of the previous multiframe at C' and the rest of this one at C. With the
blocks read (R - U), dropped (D) and gained in the queue (F - F'), the first
terms of S give the blocks that the client offered since the previous decision,
and the fill term steers F toward T. A client that runs just below P - 1 needs
the count at P - 1 in most multiframes, where the clamp cuts the upward swings
of the sampled fill while the downward ones pass. E gives a cut swing back at
the next decision, so the fill settles at T - 2 to T + 3 instead of rising by
the average cut. E is limited to 4 because a longer carry winds up while a
full queue drains or a page holds the channel below its client's rate, and then
holds the count at P - 1 after the fill has come down. Release 1.1 used
Cnext = clamp(C + F - F' + D + floor((F - T) / 4), 0, P(m+1) - 1), which
overstates the rate by (C - C') / MF_FRAMES while the count rises and leaves
the settled fill above T (design review RC-15 to RC-19).

The loop's behaviour follows from the rule. A client's rate r and a rate step
delta are in blocks a multiframe, Q - T is the room above the target, and d =
(P - 1) - r is the rate at which a full queue drains while the count is held at
P - 1.

.. list-table:: Transmit count loop, derived bounds
   :header-rows: 1

   * - case
     - bound
   * - settling after a start or a step
     - N = 14 + ceil((Q - T) / d) multiframes: the two multiframes of delay,
       at most (Q - T) / d multiframes held at P - 1, and 11 multiframes for
       the linear part of the loop to bring the fill within a block of its
       band (113 at 0.998 of capacity on one channel of all 64 sub-slots of
       the ``wide`` format, 14 plus one or two at 0.9 and 0.5)
   * - settled loop
     - no drop and no empty read while T + 3 plus the writes accepted but not
       yet readable (up to 6) plus the writes of the channel's longest stretch
       without data positions stay within Q, and T - 2 covers the reads of the
       channel's longest burst of positions
   * - start against a full queue
     - drops only until the end of the multiframe that the first count at
       or above the client's rate governs, at most the writes of the channel's
       longest stretch without data positions within that multiframe, and no
       empty read; for a client within (Q - T) / 4 of P - 1 up to 20 more
       drops before the settle bound (see below)
   * - client that stops
     - its queue is empty within ceil(Q / (P - 1)) + 6 multiframes of its
       last write, and a channel that joins a page sends the blocks that its
       queue holds within ceil(Q / (P - 1)) + 4 multiframes of its first
       multiframe on the page, with no empty read from the drain
   * - step of the client's rate
     - at most ceil((2 + 1 / MF_FRAMES) x abs(delta)) blocks lost (drops on a
       step up, empty reads on a step down), all within the multiframe of the
       step and the four after it (the three after it for a step before the
       decision point of its multiframe), because a step inside a decision
       interval is measured in full only by the second decision after it,
       whose count governs the multiframe two later; a step up to within
       (Q - T) / 4 of P - 1 may then drop up to 20 more blocks before the
       settle bound (see below); a step within the room of the settled loop
       loses nothing

A client within (Q - T) / 4 of P - 1 holds its count at P - 1 while a full
queue drains, and the queue then falls by only d blocks a multiframe. Until
its fill is below Q less the writes of the channel's longest stretch without
data positions (at most 14) and the 6 writes not yet readable, such a stretch
can still meet a full queue, so up to 20 blocks can be dropped in that time,
at most (14 + 6) / d multiframes, which lies within the settle bound.

At 24 channels (Q = 40) these hold on every format of the bench. At 40 or more
channels (Q of 24 or less) a channel with many sub-slots at high rate has too
little room above T for its stretch around the FG overhead row (design review
RC-1, RC-8 and RC-21).

Pages and switches
------------------

The ring writes the standby page and reads either page. A switch of the transmit
page is asked for through TX_PAGE. A request is latched at row 0 of the last FG
frame of a multiframe m - 1 (the decision point) once the scan of the standby
page's list has ended (Calendar), so the decisions for multiframe m + 1 visit
the channels of the new page. A request that meets a scan waits for the first
decision point after it. The FG overheads of multiframe m then announce the
standby page, and the transmitter takes it at the start of multiframe m + 1.
From the request until the switch is taken, writes to the transmit standby page
and its sub-slot counts are refused, and so is a second request; each refusal is
flagged in TX_PAGE. The receive direction switches at the start of a multiframe
to the page that the FG overheads of the previous multiframe announced (the
value of the last FG overhead of FG slot 0 with a good CRC). It takes a page
only at a multiframe start in FG lock. The first one after a lock follows the
same rule, since the announcements are taken from the frame 0 overhead that
the FG hunt finds onwards. The receive calendar reads the words of a
multiframe's first rows only after the FG overhead of the last FG frame before
it has been taken, so every lookup of FG frame 0 uses the page taken, whatever
the earlier FG frames announced. While a receive switch is announced and not
yet taken, writes to the receive standby page and its counts are refused.

Receive count handling
----------------------

At each channel overhead the receiver computes the syndrome. A zero syndrome
takes the count as sent; a single-bit syndrome corrects it and counts a
corrected count; any other syndrome, or a channel field that differs from the
calendar's channel, is uncorrectable: the channel's last good count is repeated
and an uncorrectable count is counted. A channel overhead whose sync header,
type byte or tag byte is not that of a channel overhead is uncorrectable.
Every count, received, corrected or repeated, is then limited to P - 1 of the
multiframe that it governs before it reaches the modulator or the loop filter.
The modulator limits the count at the multiframe start. The loop filter takes
the count at once, while the page is settled only by the last FG overhead of
the multiframe. It first takes P - 1 of the page announced in the channel
overhead's own FG frame, or the larger P - 1 of the two pages while that page
is not the one in use, and a count limited while a switch is announced is
marked. Once the last FG overhead of the multiframe has been taken, and the
recompute of the multiframe start has ended, the update visits every channel
again and limits each marked count to P - 1 of the announced page, now
settled, before it works out the channel's word again. The word loaded at the
next multiframe start therefore carries the limited count. This settle sweep
reaches the last channel N_CHANNELS + 11 cycles after the first position of
row 1 of the last FG frame, and the rows of that frame last at least 18.9 x
N_SUB cycles. When the recompute of the start has ended before the last FG
frame, every channel is therefore reached in time from N_SUB 5 at 72 channels
and from N_SUB 2 at 24 channels.
A marked count that the sweep has not reached by the start is limited to
P - 1 of the page in use by the recompute of that start, and the word in
force for that multiframe keeps the larger limit. The
receiver decodes a channel's data positions only from the
multiframe after its first good channel overhead since multiframe lock.

Buffers
-------

Each direction has four banks of 256 words of 68 bits (a block and two parity
bits), each bank two 256x34 macros. Each channel owns a queue of
Q = 4 x floor(256 / N_CHANNELS) blocks (16 at 64 channels, 12 at 72). Entry k
of channel c lies in bank k mod 4 at bank address c x Q / 4 + k / 4, so two
blocks of one channel in one cycle never meet in a bank.

In transmit, the mapper's reads win over client writes, which wait in a
four-entry staging queue for each bank. The client_in_ready register loads the
staging room of the cycle before, so a transfer can arrive in the present cycle
and another in the next, each of up to two blocks. A write is charged to every
bank until its tail entry has been looked up, and from then on only to its own
bank (the low two bits of the entry). client_in_ready is high in the next cycle
only when every bank can hold its staged words, the writes charged to it and
two more blocks, or four more while client_in_ready is high in the present
cycle. The 16 entries of the commit order are held to the same rule, so staging
never overflows and no client block is lost in it. With eight FG slots of N_SUB
480 spread evenly over the channels and the clients offering more than the line
carries, client_in takes 497.5 blocks a kilocycle in transfers of one block,
653.4 in transfers of one and two blocks in turn and all of the 600 offered in
transfers of two blocks at 24 channels (498.0, 665.1 and 600.1 at 72 channels),
above the 0.42 blocks a cycle that eight FG slots carry (unit bench run
``tx_stream`` ``rate``). Two reads of different channels that meet in one bank
take two cycles, and the position generator's pacing absorbs the slip. In
receive, line writes win; the second of two line writes that meet in a bank is
staged, and output reads wait.

A queue's readable fill advances only over entries committed in order (in the
order in which the buffer accepted the writes), so no read can reach a staged
word. In receive, a line write that would overflow its bank's staging is
dropped and counted as a drop. Parity injection applies to the next block that
the buffer accepts. A read is answered 8 core cycles after its request when no
read meets another in a bank, later otherwise, and always in request order; a
written block becomes readable 6 cycles after the write reaches the buffer. A write to a full queue is dropped and counted for
its channel, and never overwrites. A data position that meets an empty queue
carries an error block and is counted. A parity error at a read gives an error
block and is counted.

Receive output pacing
---------------------

Each channel has a 32-bit NCO that adds its frequency word every core cycle; a
carry gives the channel one output credit. Up to two channels with credits and
readable blocks are served a cycle, in rotating order. The frequency word for
multiframe m + 1 is worked out from the count carried in multiframe m and from
the queue fill by a proportional-integral loop filter on the receive state RAM,
and is loaded at the start of multiframe m + 1, the multiframe that the count
governs. Without contention a captured count reaches the written-back state in
at most 8 core cycles. A channel starts output, with zero credits, once its
queue first holds Q / 2 blocks, or one block while a draining word is in force
(see below); if its queue runs empty with credits owed, its credits are cleared
and it waits for Q / 2 blocks again.

The frequency word is the channel's rate in blocks a multiframe (the count plus
the loop's terms, with 6 fraction bits) times 2^32 / T, where T is the length of
the last multiframe in core cycles, counted between the receive multiframe
starts. A length is taken only if it ran entirely in FG lock and is at least
64 and below 2^20 - 1 cycles. A core reset or a loss of FG lock disarms the
count, and the next multiframe start only arms it again, so the first length
taken after either is that of the first multiframe in lock. After a core reset
it is taken at the second multiframe start in lock, and the words that carry it
are loaded at the third. A channel with a non-zero rate gets the word
0xffffffff from its first count until then, so that word is in force from the
second multiframe start in lock to the third, which is the first multiframe
that is decoded. A channel that starts in it releases its blocks as they
become readable.

After a loss of lock no length is taken at the multiframe start that ends the
outage, and the words stay those of the last normal length. The first
multiframe in lock runs on the words worked out from the counts before the
loss. No data is decoded in it, because decoding starts only in the multiframe
after a channel's first good overhead since lock. The counts that it carries
are worked out with the last normal length, so the first decoded multiframe
runs at the channels' rates, and the next multiframe start takes the first
length measured in lock. While the line is down the words in force keep
draining the queues, and a queue that runs empty clears its credits and waits
for Q / 2 blocks again.

A count of 0 goes through the loop like any other count, and the word is then
the loop's terms alone. A channel's tail drains once its count has been 0 for
two multiframes in a row. This is known at a count of 0 whose channel's
previous count was also 0 or that follows a whole multiframe without a count
of the channel, and, for a channel that carries no count at all, at the
recompute after the first multiframe start that ends a whole multiframe
without one. The draining word takes the highest fill since the channel's
last count as its rate, with the loop's terms cleared, and the loop waits for
Q / 2 blocks again. A channel whose last blocks arrive in multiframe m
therefore sends them within multiframe m + 2, or m + 3 if it has no position
in multiframe m + 1, to within one block at the draining rate, as long as the
receiver stays in FG lock. This also holds for a burst of fewer than Q / 2
blocks, because the draining word opens the start gate. While the receiver is
out of lock no multiframe start comes, and a tail that has not drained waits
for the line.

At each multiframe start that ends a length, a serial divider forms 1 / T in
s + 21 core cycles, where s is 20 less the bit length of T (11 at T = 346).
The update then works out the word of every channel again from its stored count
and loop terms, one channel a cycle, except that a channel whose stored count is
0 keeps its word unless it drains. Counts go first, and a channel's recompute
waits while a count of that channel is in the four stages before its state is
written back. Every word therefore carries the new length s + 21 + N_CHANNELS +
8 + k cycles after the multiframe start, where k is the number of counts taken
in that time (at most one a channel). This is 64 + k cycles at 24 channels and
T = 346. In the shortest format (N_SUB = 1 and MF_FRAMES = 2, 80 positions or at
least 75.5 cycles, and at most 8 channels) it is at most 66 + 8 = 74 cycles. A count taken after the divider's
result uses the new length directly. The words loaded at the start of
multiframe m + 1 therefore carry the length of multiframe m in every format.

The departure phase of a channel is the number of its blocks that have left
client_out less the sum of the counts carried for the multiframes that have
passed on the line, sampled at each multiframe start. While the channel's
output runs with no drop, no empty read and no drain of its tail, this phase
stays within a window whose width follows from the loop's design. The window
applies from the first multiframe start after the output has started at Q / 2
blocks with the words of a measured length in force, and a single multiframe
of count 0 lies within it. After a drain it applies again from the first
multiframe start after the output has started again. After a loss of lock it
applies again only from the first multiframe start after the output has
started again at Q / 2 blocks: a queue that the outage leaves below Q / 2
without running empty keeps its output running while the loop refills it, and
its phase can then move by more than the window.

.. list-table:: Departure phase window, channel of one FG slot
   :header-rows: 1

   * - term
     - blocks
     - source
   * - NCO word (2^-32 block a cycle) and reciprocal (2^-19 relative)
     - below 0.03
     - over a multiframe of at most 2^20 cycles, at C of at most 15,359 (one
       FG slot at the default format)
   * - paced multiframe against the measured one
     - 0.37 a multiframe
     - C / T at most one block in 20 / 1.0593 = 18.9 cycles, times a length change
       of up to 7 cycles (one cycle of beat at each end, one group overhead
       and one marker round); a 200 ppm step of the line clock adds 0.07
       cycles at T = 346
   * - loop response
     - 0.6 either way
     - the proportional (1/2) and integral (1/8) terms take back 5/8 of a
       phase error in the next multiframe, so 0.37 a multiframe leaves at most
       0.37 / (5/8)
   * - fill range middle against the mean
     - 1
     - the loop samples the middle of the lowest and highest fill since the
       last count, half a block either way
   * - sampling
     - 2
     - one block in flight at each end
   * - window
     - 4
     - 4.2, and the phase is a whole number

A channel of k FG slots can have k times the count C and the rate C / T, so
the reciprocal, paced-multiframe and loop-response terms grow k-fold, while
the fill and sampling terms do not. Its window is floor(3 + 1.23 k) blocks
(9 at five FG slots, 12 at eight).

After a core reset a channel that starts under the word 0xffffffff releases
its queue in a few cycles. If the queue runs empty before the third multiframe
start in lock, the channel waits for Q / 2 blocks again and starts with
measured words, which moves its phase once by the blocks of that refill. If
the third start comes while the release is still under way, the output runs
on with fewer than Q / 2 blocks queued, after the phase has gained up to Q / 2
blocks. The loop then takes the queue back to Q / 2. Because a count samples
the fill range since the previous count, the loop enters its start phase at
the count of the third multiframe in lock and first corrects at the count of
the fifth, in force from the sixth multiframe start. The proportional and
integral terms take the fill error back with an overshoot of about 0.7 times
the error, so the phase falls by up to 1.7 times the error, and it comes within
2 blocks of its final value 14 multiframes after the first correction for an
error of 15 blocks at Q = 40. For such a channel the window therefore applies
from the 20th multiframe start in lock after a core reset, the 17th after the
words carry a measured length.

Receive line
------------

Each lane's 33-bit words are captured at the pins on the rising edge of the
lane's forwarded clock and cross to the core clock through an 8-word FIFO.
Block lock of a lane takes 32 consecutive blocks with a valid sync header at
one word alignment, and is lost after 4 consecutive invalid headers. Marker
lock of a lane takes two markers AM_SPACING lane blocks apart with the same
lane number, and is lost after three consecutive missing markers. A locked lane
checks only its expected marker positions, where a block other than a marker
with the lane's number counts as missing. Client blocks can match a marker, so
a match anywhere else is group stream data and is passed on like any other
block. The lane number in the marker reorders the lanes. A lane that delivers
no word for 16 core cycles loses block lock.
Once all four lanes are marker-locked, the lanes are aligned on their markers,
for up to 4 blocks between the earliest and the latest lane, and the group
stream is rebuilt in order without the markers. Each lane's deskew buffer holds
6 blocks. A loss of alignment ends group lock, and with it FG lock, at once.

A change of lane order or skew that keeps block lock on every lane is found
through missing markers. A lane whose markers have moved, or that now carries
another lane's markers, finds no marker of its own at its expected positions
from the change on. It loses marker lock at the third of them and locks again
on the next two of its markers, and the blocks received until the loss, up to
three marker periods, are decoded in the old order. A line that reroutes its
lanes must therefore first stop them long enough for every lane to lose block
lock.

A hunting lane takes the first block that matches a marker, with any lane
number, as its candidate and checks the block AM_SPACING lane blocks later.
A client block taken as the candidate delays marker lock by one marker period.
The lane locks on client blocks when two that match a marker with the same
lane number lie AM_SPACING lane blocks apart on it (4 x (AM_SPACING - 1) group
stream blocks apart) and the first of them is the first match that the hunt
sees. Such a lock holds while the client repeats the block at that distance,
and is lost after three missing markers once it stops.

Group lock takes two group overheads at the expected distance and is lost after
three consecutive missing ones. Once in group lock, FG lock hunts for an FG
overhead of FG slot 0 with a good CRC and frame number 0, takes lock at the next
one N_SUB + 1 rows later with frame number 1 (mod MF_FRAMES), and is lost after
three consecutive FG overheads of FG slot 0 that are missing or out of order.
The receive direction decodes positions only while in FG lock.

Client blocks can also match a group overhead or an FG overhead of FG slot 0.
While the receiver hunts, two that match group overheads one group frame
apart, or FG overheads of frames 0 and 1 in FG slot 0 N_SUB + 1 rows apart,
take group or FG lock at a false place. Such a lock is lost after three
consecutive missing overheads; meanwhile channel overheads count as
uncorrectable and blocks decoded may be wrong. A receiver in lock checks only
the expected positions, so such blocks do not disturb it.

Register ring
-------------

The ring carries bytes on ring_in and ring_out, one per ring_clk cycle. Idle is
0x00. A frame is 8 bytes:

.. list-table:: Ring frame
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - 0x80 read, 0x81 write
     - 0xc0 read done, 0xc1 write done, +0x02 when refused
   * - 1
     - hop count
     - hop count as received
   * - 2, 3
     - address[15:8], address[7:0]
     - the same
   * - 4 to 7
     - write data[31:24] to data[7:0]
     - read data, or the write data

Each slave forwards every byte with two ring cycles of delay, because the hop
count must be seen before byte 0 is passed on, so the next device samples a
byte two ring_clk edges after this slave sampled it. A request with hop count
0 is taken by the slave, which sends idle in its place and then sends its
response as soon as the access is done. A request with a non-zero hop count is
forwarded with its hop count less one. Responses pass unchanged. The ring master
keeps at most one request outstanding on the ring and starts no frame from the
fall of ``ring_rst_n`` until 5 ring cycles after its rise. A response waits for
a frame that is being forwarded to end. A frame whose first byte arrives while
the slave sends its response is dropped whole, and so is a request with hop
count 0 that arrives while an access is open; either sets STATUS bit 1. The hop
byte of a response is 0, a refused read returns data 0, and a write response
echoes the write data. Ring-side addresses 0x0005 to 0x00ff are refused. A core
access that no unit answers within 1024 core cycles of its request is refused,
and a core access made while the core is in reset is refused by the slave
itself (see Resets).

Resets
------

The resets core_rst_n, rx_rst_n (all four receive lanes), tx_rst_n and
ring_rst_n are active low and asserted asynchronously. Each is synchronized in
every clock it reaches and then passes two more flops, so that logic sees it
assert and release on its own clock edge. The core acts on core_rst_n at the third
rising edge of core_clk after its fall, and client_in_ready is low from that
edge. At power-up, where the reset is low from the start, the synchronizer
first clears at an edge, and the core acts at the fourth edge at the latest. Control state has a synchronous reset;
data stores have none. Both sides of an asynchronous FIFO and both halves of the
ring handshake are held in reset while either side's reset is asserted.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - core_rst_n
     - all core logic, the receive and transmit lane FIFOs, the ring handshake;
       then both state RAMs are cleared over 128 core cycles with
       client_in_ready low
     - 50 ns
   * - rx_rst_n
     - the receive lanes, their FIFOs, deskew and framer; the demapper sees
       loss of lock
     - 20 ns
   * - tx_rst_n
     - the transmit lanes and their FIFOs; the framer and mapper stall until it
       ends, so the far end relocks at the next markers
     - 20 ns
   * - ring_rst_n
     - the ring slave and the ring handshake; the format registers return to
       their defaults, which the core takes only at its next reset. A ring
       reset that falls less than 64 core cycles before core_rst_n is
       released leaves the core either format, or a mix of the two where the
       defaults are loaded at the core_clk edge of its last copy
     - 50 ns (10 ring cycles)

A transmit reset loses the blocks held in the transmit lane FIFOs and any block
written to them while it is asserted. Every other block waits in the transmit
buffer or the mapper and is sent in order once the stall ends. The far end loses
what it receives before it has relocked on two markers and regained group and FG
lock, and then decodes each channel from the multiframe after that channel's
first good channel overhead. A loss of lock keeps the receive page and the last
announced page, and only a core reset returns the receive direction to page A.

No port accepts a transfer while the logic behind it is in reset. The ring
slave sees core_rst_n and ring_rst_n through their ring_clk synchronizers and
acts on a reset at the third rising ring_clk edge after its fall, or at the
fourth when the first synchronizer flop resolves late. A ring access that is
open at the fall of ring_rst_n, or a core register access open at the fall of
core_rst_n, gets a response only if the first byte of that response leaves
ring_out at an earlier edge, which is the second edge after the fall at the
latest (the third with a late flop). No response to it starts later. In a core
reset such a response is sent whole. A ring reset cuts it short, because
ring_out is idle from the edge at which the slave acts, so the ring master must
discard a frame that is not complete when ring_rst_n falls. The ring-side
registers keep answering through a core reset. A write whose request had
reached the register bus before the reset took effect is done, otherwise it is
not. After either reset the first access works, and a core access may wait up
to 1024 core cycles while an access abandoned by the reset still holds the
bus. The format registers may be written only while STATUS bit 0 reads 1, and
the response to the last format write must arrive at least 64 core cycles
before ``core_rst_n`` is released, because the core copies them in every cycle
of its reset.

The slave takes a request at the edge that samples its hop count. A core
register request taken at or after the edge at which the slave acts on
core_rst_n is refused by the slave itself once its last byte has arrived, if
the slave still sees the reset then, and never reaches the core. Its response
waits only for a frame being forwarded to end, as any response does, and does
not depend on the core clock. A request taken before that edge counts as open
at the fall, even when its first byte came after the fall. A request taken in
the reset whose last byte arrives after the slave has seen the release is done
as usual.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - port
     - 677.9 ps
     - primary
   * - ``rx_lane0_clk`` to ``rx_lane3_clk``
     - ports
     - 1280 ps
     - asynchronous to every other clock
   * - ``tx_line_clk``
     - port
     - 1280 ps
     - asynchronous to ``core_clk`` and ``ring_clk``
   * - ``tx_lane0_clk`` to ``tx_lane3_clk``
     - output ports
     - 1280 ps
     - generated from ``tx_line_clk``, inverted
   * - ``ring_clk``
     - port
     - 5000 ps
     - asynchronous

The line clocks (``rx_lane0_clk`` to ``rx_lane3_clk`` and ``tx_line_clk``) are
within 100 ppm of their period, and may drift or step anywhere within that
range while the block runs. The multiframe length that the receive pacing
measures follows them (Receive output pacing).

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns
with ``scan_en`` and ``scan_mode`` at 1. Setup uncertainty is 3% of each period
and hold uncertainty 8 ps, with 5% on-chip variation on cells and nets and 10% on
the macros, whose views are typical only.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - each ``rx_laneN_clk`` to ``core_clk``
     - 8-word asynchronous FIFO with Gray pointers
   * - ``core_clk`` to ``tx_line_clk``, one for each lane
     - 8-block asynchronous FIFO with Gray pointers
   * - ``ring_clk`` and ``core_clk``
     - toggle request and acknowledge, address and data held until
       acknowledged
   * - format registers to ``core_clk``
     - copied while the core is in reset, static afterwards
   * - every reset into every clock it reaches
     - reset synchronizer and two plain flops

Every crossing path is bounded to one core period (678 ps) without clock
latency, so that the Gray pointers and held data settle within a cycle of the
receiving clock.

Budgets
-------

A core stage has 677.9 ps less 20.3 ps of uncertainty and the 5% derates. A
macro read takes 218 ps clock to output, 240 ps with the 10% derate, and its
data goes straight into a register within 30 um of the macro. The macros need
50 ps of hold, 55 ps with the derate, so each macro input carries about five
hold buffers, placed in the channel in front of the macro.

The client ports have 270 ps outside the block each way, measured against the
mean clock arrival at the port registers, which leaves about 380 ps inside. The
receive data is valid from 480 ps before to 480 ps after the forwarded edge at
the pins, which is an input delay of 800 ps at most and 480 ps at least against
that clock at its pin. Each transmit data pin must switch within 90 ps of the
midpoint between forwarded rising edges. After 38.4 ps of setup uncertainty
this leaves 51.6 ps late and 82 ps early. The launch flop's clock to output and
the port buffer put the data 79 ps late at SS if the forwarded clock is a bare
inverter, so the forwarded-clock path carries a delay matched to the launch
flop, and each lane's margin is read at SS and FF. The ring ports have 2.5 ns
outside each way at 5 ns.

The hold repair at the clock tree and at the global route aims 5 ps above the
hold requirement at both corners. The margin covers what is lost between the
repair's view and the view that signs off, and what the chip may read worse.

.. list-table:: Hold margin of the repair
   :header-rows: 1

   * - loss
     - ps
     - source
   * - global-route estimate to extracted wires, registers at FF
     - 1.5
     - flow run 14: aimed at 10, worst register path 8.5 after extraction
   * - flow's one-corner timing to sign-off
     - 0.5
     - flow run 14: +2.8 ps at FF in the flow, +2.3 ps at sign-off
   * - block views to flat timing at the chip
     - 3.0
     - tolerance of the views' check (Integration notes, Checks of the views)
   * - margin
     - 5.0
     -

A register pin that still misses hold at FF on extracted wires is mended by
the ECO stage. The scan chains are stitched by location at placement and
again after the clock tree, leaf by leaf, so that a chain link meets the skew
between two leaves only where its chain moves on to the next leaf.

Floorplan
---------

The core is W x H with H = 1.8 W and its long side on the west edge, where the
PCS neighbor abuts. It is sized for a starting utilization of 63%:
W x H = (cell area + 12,181 um2 of macros) / 0.63. At 11,000 um2 of cells this
is 143 x 257 um.

A west strip of about 20 um holds the port registers, each lane's capture or
launch flops and its forwarded-clock driver within a few um of its pins. The
transmit band runs along the north edge and the receive band along the south
edge, each 84 um tall: four banks as two stacks of two (a bank is two 256x34
macros, 8.9 x 42 um each, facing one channel, 30 x 42 um in all, so a stack of
two is 30 x 84 um and the pair of stacks 60 x 84 um), then the two calendar pages
(16.7 x 84 um each) facing one channel (44 x 84 um), then the state register
file (8.4 x 33.6 um), 132 um in all from the west strip. The core logic fills
the middle band, about 89 um tall, and the ring slave sits at the middle of the
east edge, which also takes ``core_clk``.

Macros sit flush with the core edge with their pins toward the logic. The
channels in front of the pins are sized for the pins and their hold buffers and
carry soft blockages at their mouths only, because M5 to M7 pass over the
macros. At least 18,800 um2 (the core less the macros and their channels) stays
free for cells, so the placed density starts near 60%.

The west edge carries 570 signal pins in four quadrants, north to south.
Quadrant q holds a quarter of each client data bus, then lane q's receive and
transmit pins with each forwarded clock in the middle of its data, then the rest
of its client bits. The channel, valid and ready bits and ``tx_line_clk`` stand
at the middle of the edge. Pins are on M4 on the west and east edges. Signal
routing stays on M1 to M7. The power grid has M1 rails, straps on M5 and M6 and
a mesh on M8 and M9, which carry the block's supply pins.

Clock trees
-----------

``core_clk`` enters at the middle of the east edge and runs as a buffered trunk
to the middle band, then as a tree with at most 60 ps of skew and at most 380 ps
of insertion delay. Each macro clock pin has a leaf buffer of its own (see Leaf
loads below). Each
``rx_laneN_clk`` drives a local tree in its quadrant with at most 60 ps of spread
over the lane's 33 capture flops and at most 380 ps of insertion.
``tx_line_clk`` runs along the west strip to four quadrant leaves. In each lane
one leaf net clocks the 33 launch flops and the forwarded-clock driver. Clock
gates sit on the per-channel flop arrays that change once a multiframe.
``ring_clk`` has a tree of its own.

Leaf loads
~~~~~~~~~~

The clock slew limit is 60 ps at every register and macro clock pin. The tree
is built to meet it at SS, so that TT keeps about a third in hand. A leaf is a
BUFx8 (LVT). At SS its output transition is 42 ps into 23 fF and rises by
1.5 ps for each further fF, so 60 ps allows about 34 fF, wire included.

.. list-table:: Leaf load at SS
   :header-rows: 1

   * - Load
     - Capacitance
   * - Register clock pin (DFFHQNx1, SDFHx1)
     - 0.46 fF
   * - Clock wire on M5
     - 0.17 fF/um
   * - Macro clock pin (clk, rclk, wclk)
     - 25 fF

A cluster of at most 24 registers within 40 um carries 11 fF of pins and at
most 11 fF of wire (65 um), so its leaf stays under 45 ps at SS, and the rest
of the 34 fF is kept for the wire's resistance. The routed leaves of flow run
15 carry 3.8 fF of wire on average and 10.8 fF at most. A single
macro clock pin on such a leaf would raise it to about 48 fF and 78 ps.
Therefore every macro clock pin is taken off the tree before it is built and
gets a BUFx8 of its own beside the pin (25 fF and a few um of wire, about
40 ps). Its input joins the net that feeds the nearest register leaf, and with
a similar load it adds about the same delay as that leaf, so the macro is
clocked at the depth of the registers around it.

Size
----

The plan estimated 80,000 cells at 64 channels. Every channel costs about
1,400 cells on top of some 113,000 that do not depend on the channel count, so
no accepted count comes near the estimate, and the block is built at 24
channels, the lowest.

.. list-table::
   :header-rows: 1

   * - design
     - channels
     - cells
   * - plan estimate
     - 64
     - 80,000
   * - first trial synthesis
     - 64
     - 204,007
   * - first trial synthesis
     - 24
     - 146,592
   * - frozen RTL, synthesized (flow run 14)
     - 24
     - 117,140
   * - frozen RTL, final layout (flow run 14)
     - 24
     - 138,711 with scan, clock trees, repair and hold buffers, fill and tap
       cells left out

Only 24 channels are laid out and signed off. Other channel counts are accepted
by the RTL but neither laid out nor signed off. Above 24 the queue of each
channel shrinks (Q = 4 x floor(256 / N_CHANNELS)), and the design review case
RC-1 (one channel owning every sub-slot overflows its queue across the FG
overhead row) stands at 40 or more channels, where Q is 24 or less. Counts from
25 to 39 have not been run against it.
