Fine-grain sub-slot mapper interface
====================================

The block has one receive line and one transmit line of four lanes each, a client
port in each direction, a register ring and the scan ports. All signals are
active high unless the name ends in ``_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - east
     - core clock, 1.475 GHz
   * - ``core_rst_n``, ``rx_rst_n``, ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - resets of the core, the receive lanes and the transmit lanes
   * - ``rx_laneN_clk`` (N = 0 to 3)
     - in
     - 1
     - 
     - west
     - forwarded clock of receive lane N, 781.25 MHz
   * - ``rx_laneN_data``
     - in
     - 33
     - ``rx_laneN_clk``
     - west
     - lane word, valid from 480 ps before to 480 ps after each rising edge
   * - ``tx_line_clk``
     - in
     - 1
     - 
     - west
     - transmit line clock, 781.25 MHz
   * - ``tx_laneN_clk``
     - out
     - 1
     - 
     - west
     - forwarded clock of transmit lane N, rising edge midway between data changes
   * - ``tx_laneN_data``
     - out
     - 33
     - ``tx_laneN_clk``
     - west
     - lane word, switching within 90 ps of the midpoint between forwarded rising
       edges
   * - ``client_in_data0``, ``client_in_data1``
     - in
     - 66
     - ``core_clk``
     - west
     - client blocks, block 0 ahead of block 1. Blocks carry the sync header
       01 or 10, and other headers are not allowed.
   * - ``client_in_chan0``, ``client_in_chan1``
     - in
     - 7
     - ``core_clk``
     - west
     - channel of each block
   * - ``client_in_valid``
     - in
     - 2
     - ``core_clk``
     - west
     - bit i marks a block on ``client_in_data{i}``
   * - ``client_in_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the block takes a transfer at each rising edge where valid and ready are
       both 1
   * - ``client_out_data0``, ``client_out_data1``
     - out
     - 66
     - ``core_clk``
     - west
     - client blocks, block 0 ahead of block 1. Both blocks of a cycle may be
       of one channel.
   * - ``client_out_chan0``, ``client_out_chan1``
     - out
     - 7
     - ``core_clk``
     - west
     - channel of each block
   * - ``client_out_valid``
     - out
     - 2
     - ``core_clk``
     - west
     - bit i marks a block on ``client_out_data{i}``
   * - ``ring_clk``
     - in
     - 1
     - 
     - east
     - register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - ring reset
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8
     - ``ring_clk``
     - east
     - ring bytes
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - east
     - scan shift enable and scan mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - every clock
     - east
     - scan chains

``client_in_ready`` is a register that loads the room in the transmit staging
queues in every core cycle. It is high in a cycle only when staging can take a
transfer of two blocks in that cycle and another in the next, on top of the
writes in flight (specification, Buffers). With eight FG slots at capacity,
``client_in`` takes at least 418 blocks a kilocycle in transfers of one block,
of two, or of both.

The client ports carry no back-pressure on the output side. A block on
``client_in`` with a channel number of ``N_CHANNELS`` or more is discarded.
Every other block is carried as it is, whatever its content, and a block that
matches a lane marker, a group overhead or an FG overhead does not disturb a
far end in lock. It can delay a far end that is hunting for marker lock, or
make a hunting far end take marker, group or FG lock on such blocks (see the
specification, Receive line).

The client output pins are registers that load in every core cycle. While bit
i of ``client_out_valid`` is 0, ``client_out_data{i}`` and
``client_out_chan{i}`` carry no block, but they hold defined values:

- ``client_out_data{i}`` shows either the error block or the last block read
  from one of the four receive banks. That is the last block delivered from
  that bank, where the k-th block of a channel delivered since the core reset
  (counting from 0) lies in bank k mod 4 (see the specification, Buffers). A
  block therefore never shows before it is delivered. After a core reset a
  bank's value is undefined until its first block after the reset has been
  delivered.
- ``client_out_chan{i}`` shows the channel of a read that the output pacing
  has requested, which is below ``N_CHANNELS`` once 48 blocks have been
  delivered since the core reset. The read requests pass a 48-entry queue that
  no reset clears, and before that its unused entries are undefined.

Registers
---------

Registers are 32 bits wide and are reached over the register ring (see the
specification, Register ring). Addresses 0x0000 to 0x00ff are answered in the
ring clock domain, all others by the core through the request and acknowledge
crossing. A refused access gets a response with the refused flag and changes
nothing. Fields not listed read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - read
     - [31:8] 0x46474d, [7:0] ``N_CHANNELS``
   * - 0x0001
     - STATUS
     - read
     - [0] the core is in reset, [1] a ring byte was dropped (clears on read)
   * - 0x0002
     - FG_SLOTS
     - read, write in core reset
     - [19:0] fine-grain slot mask, at most eight bits set
   * - 0x0003
     - FG_FRAME
     - read, write in core reset
     - [8:0] N_SUB, 1 to 480; [18:16] log2 of MF_FRAMES, 1 to 5
   * - 0x0004
     - GROUP
     - read, write in core reset
     - [9:0] GROUP_ROWS, 1 to 1023; [30:16] AM_SPACING, 16 to 16384
   * - 0x1000
     - TX_PAGE
     - read, write
     - read: [0] switch pending, [1] active page, [2] a standby write was
       refused, [3] a request was refused (bits 2 and 3 clear on read);
       write 1 to bit 0 to request a switch
   * - 0x1001
     - RX_PAGE
     - read
     - [0] switch announced and not yet taken, [1] active page, [2] a standby
       write was refused (clears on read)
   * - 0x1002
     - RX_STATUS
     - read
     - [3:0] block lock of the ports ``rx_lane0_data`` to
       ``rx_lane3_data``, [7:4] marker lock of the lanes by the lane number
       in their markers, [8] lanes aligned, [9] group lock, [10] FG lock
   * - 0x1003
     - RX_COUNTS
     - read, clears
     - [15:0] corrected counts, [31:16] uncorrectable counts, both saturating.
       An uncorrectable count repeats the channel's last good count, limited
       to P - 1 of the multiframe that it governs (specification, Receive
       count handling)
   * - 0x1004
     - TX_BUFFER
     - read clears, write
     - read: [15:0] parity errors, saturating; write 1 to bit 0 to invert the
       parity of the next block written
   * - 0x1005
     - RX_BUFFER
     - read clears, write
     - as TX_BUFFER, for the receive buffer
   * - 0x2000 + d x 0x800 + p x 0x400 + w x 4 + k
     - CALENDAR
     - read; write when p = 0
     - direction d (0 transmit, 1 receive), page p (0 standby, 1 active), word
       w (0 to 239), part k (0 to 3): bits [8j+7:8j] are entry 4k + j of the
       word, [7] valid and [6:0] channel
   * - 0x3000 + d x 0x100 + p x 0x80 + c
     - SUBSLOTS
     - read; write when p = 0
     - [11:0] sub-slot count S of channel c on that page
   * - 0x4000 + d x 0x80 + c
     - QUEUE_COUNTERS
     - read, clears
     - [7:0] blocks dropped at a full queue, [15:8] data positions or reads
       that met an empty queue, both saturating

Addresses outside these ranges are refused, and so are a word of 240 or more, a
channel of ``N_CHANNELS`` or more, a write to a register whose access is read
(ID, STATUS, RX_PAGE, RX_STATUS, RX_COUNTS and QUEUE_COUNTERS), a write to an
active page or its counts, a format write outside core reset and an
out-of-range format value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - the ring and the position stream on one calendar page
     - lookups go first; the ring access waits for a free cycle of that macro
       and always completes
   * - a ring write to the standby page or its counts while a switch is pending
     - refused and flagged; the page is unchanged
   * - a switch request while a switch is pending
     - refused and flagged; the pending switch goes ahead
   * - a transmit switch request while the standby page's channels are
       being listed after a calendar write
     - the request is latched at the first decision point after the list is
       complete, k x N_SUB core cycles after the write with k FG slots in
       use, and later by one cycle for each ring access to that page meanwhile
       (see the specification, Calendar and Pages and switches)
   * - a client write to a full queue
     - dropped and counted for its channel; the queue is unchanged
   * - a data position on an empty queue
     - an error block is sent in its place and counted for its channel
   * - two reads of different channels in one bank in one cycle
     - the second waits one cycle; the order of positions is kept
   * - two line writes in one bank in one cycle
     - the second is staged and written in the next free cycle of the bank;
       it becomes readable only when every earlier entry of its queue is
       written
   * - a client write and a mapper read in one transmit bank
     - the read goes first; the write waits in staging
   * - two client blocks of one channel in one cycle
     - block 0 is queued ahead of block 1
   * - a ring access open at the fall of either reset
     - no response, unless its first byte leaves within two or three ring
       cycles of the fall (see the specification, Resets); a write that had
       crossed to the core before the reset is done, otherwise it is not; the
       first access after the reset works
   * - a core register access made while the core is in reset
     - refused by the ring slave, without reaching the core (see the
       specification, Resets)
   * - a client transfer while the core is in reset
     - not possible: ``client_in_ready`` is 0 in reset and for 128 cycles after
