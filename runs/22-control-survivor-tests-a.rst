Control survivors 97, 94 and 107: a test, a reading and an undecided proof
==========================================================================

The mutants check catches 13 of 20 mutants in control logic against a bar of
14 (record 16). Record 18 traced the seven survivors at the ports in the nine
runs and added no test. This record takes three of them: 97, which changes
client output data under a low valid bit, and 94 and 107, which change no
output in any run.

Each mutant was written by hand into a copy of the RTL of commit 6c6bbea, in
the instance that the check's list names only, and the bench was built
against it with the bench check's own build command. The builds and logs were
local and are not kept.

Mutant 97: receive bank 3 read on every second-slot read
--------------------------------------------------------

The read enable of receive bank 3 ORs in the second read of a pair whatever
its bank. The extra read loads bank 3's read data register with the word at
the second read's address in bank 3, which is the entry three or fewer places
behind it in another channel's queue, often a block that has not been
delivered yet. The register feeds the response path in every cycle, and the
output pins are loaded in every cycle, so the block shows on a client output
lane whose valid bit is low, whenever the response stage's stale bank is 3.

The interface reference did not say what an idle lane shows. It now states
what the design does: an idle lane's data is the error block or the last
block read from one of the four receive banks, which is the last block
delivered from that bank, so that a block never shows before it is delivered.
Its channel is that of a requested read, below ``N_CHANNELS`` once 48 blocks
have left since the core reset. A bank's value is undefined after a core
reset until it has delivered a block.

The bench checks this with a monitor (``tb/output_hold.sv``) that reads only
the pins. It counts each channel's deliveries since the core reset, places
delivery k of a channel in bank k mod 4 as the specification's Buffers
section does, and keeps the last block of each bank. An idle lane is checked
once all four banks are known. No run was added.

Mutant 94: the transmit calendar cache never restarts
-----------------------------------------------------

The cache holds the calendar rows just ahead of the position generator, and a
frame start that finds it on another frame, row or page starts it afresh
from row 1 of the new frame: it clears the rows, refills both word banks from
the active page (sixteen reads) and holds the generator until the first row is
in. Read from the RTL, the restart is reached only in a format with no FG
slot:

- With at least one FG slot every row 1 to N_SUB of every frame has a lookup,
  and the generator does not start a lookup row before the cache has that row.
  Each lookup of the next row moves the cache on, and the row after the last
  one of a frame is row 1 of the next frame. Its page is the page that the
  following multiframe uses, which is fixed from the start of the current
  multiframe on, and the cache moves past the last row of a multiframe only
  after that start. So the cache expects exactly the frame, row and page of
  every frame start (after a core reset the page clear leaves it on row 1 of
  frame 0 of page A, the first frame). A switch request, a refused request, a
  transmit reset (a stall of the generator) and a core reset change none of
  this.
- With ``FG_SLOTS`` 0, which the register takes (at most eight bits set),
  nothing looks a row up, the cache stays where it started, and every frame
  start with another frame number restarts it.

In that format the restart has two effects: the generator stops for the refill
(about a dozen core cycles a frame), and ring accesses to the active transmit
page wait for the refill's reads. The generator runs ahead of the lanes by up
to 16 pairs in its queue and the lane FIFOs, so the lanes carry the same
blocks. A local run (not kept) of both designs in the ``wide`` format with
``FG_SLOTS`` 0 made 300 ring reads of the active transmit page, 37 to 47 core
cycles apart, with the ring clock following the core clock. Both passed the
far end's checks of markers, group overheads and idle slots. The reads took::

    core cycles   unmutated   mutant 94
    35            272         299
    36 to 43      27          0
    107 (first)   1           1

A digest of the ports every 2000 cycles differed from the first ring read
on, so the lanes alone were not compared cycle by cycle.

The specification gives no latency for a ring access to a calendar page
("waits for a free cycle of that macro"), so the shorter wait of the mutant is
not an outcome that a test may require. No test was added, and mutant 94
stays a survivor. The reading above is not a proof.

Mutant 107: the receive empty-read counter cleared every cycle
--------------------------------------------------------------

The receive field [15:8] of QUEUE_COUNTERS counts output reads that met an
empty queue. The output pacing asks for a channel only while the queue's
readable fill exceeds the reads it has in flight, and it counts a read in
flight from its grant until one cycle after the block leaves, so by this
reading no receive read meets an empty queue, and the field never counts in
the RTL or in the mutant. A test from the ports cannot tell them apart.

The proof is on the smallest unit that holds the grant and the buffer: the
output pacing (``dmp_nco``) and the receive buffer (``blk_buffer`` with
writes winning, 24 channels), joined as the top level joins them, with every
other input free (line writes, frequency words, multiframe starts, register
accesses, the reset after the first cycle). The macros' read data is free and
the clock gates pass every edge, so the gated registers may load any value at
any cycle; both only widen what the unit can do. The RTL is read without its
own concurrent assertions. The files are ``tests/formal/`` and ``make
formal`` runs them with the formal tool on smtbmc and z3.

The claim ``a_no_empty_read`` (no live read leaves the pop stage without a
pop) is put to k-induction of depth 3 together with these invariants, each an
assertion of the same proof:

- the request queue and the commit-order queue hold at most their depth, and
  their write pointers follow from the read pointers and the count;
- the requests held by the buffer equal the reads in its pipeline and queue,
  and while ``rd_room`` is high at most 14 are held, so the queue never
  overflows;
- each channel's reads in flight in the pacing equal its reads at every stage
  from the buffer's input to the return count;
- each channel's readable count covers the reads that have not yet been taken
  off it, plus one for a grant (two for a grant into a channel picked the
  cycle before);
- each channel's allocated count equals its readable entries, its entries
  waiting to commit and its entries read and not released, and with the
  writes in flight it stays within Q = 40.

In the same setup the cover ``c_read`` (a read that finds a block) is reached
at step 23 from reset (smtbmc with z3, 25 minutes), so the unit is not
vacuous and its claim can fail::

    summary:   reached cover statement rx_read_grant.c_read at rx_read_grant.sv:169.7-169.40 step 23
    DONE (PASS, rc=0)

The base case of the induction (depth 3) passed. The induction step had not
finished after 40 minutes on z3 (it was trying the two-step window when it
was stopped), so the proof is undecided, and
by the project's rules that is not a proof: the receive field is not stated as
always 0, and mutant 107 stays a survivor without a proof to cite.

Results
-------

The bench with the idle output check passes all nine runs on the unmutated RTL
(seed 1), and five runs from random starts (``+verilator+rand+reset+2
+verilator+seed+7``, assertions off: ``resets`` and ``errors`` with seed 2,
``calendar`` and ``lanes`` with seed 3, ``pages`` with seed 2). Idle lanes
were checked for data in 43,726 (``calendar``) to 129,825 (``workload``)
cycles of each run, and not at all in ``ring``, which delivers no block. On
mutant 97, with the RTL assertions off as the mutants check reads the design,
seven runs fail on the new check alone::

    ERROR 13087248 ns cycle 19306: client_out_data1 shows client block of channel 18 seq 115
    under a low valid bit, which is no bank's last block read (client block of channel 7 seq 112,
    client block of channel 15 seq 112, client block of channel 1 seq 110, client block of channel 13 seq 110)

============================ =========== ==================== ============
run                          unmutated   mutant 97, first     errors
                                         failing cycle
============================ =========== ==================== ============
``workload``                 pass        276,050              23,175
``calendar``                 pass        19,306               3,562
``pages``                    pass        11,838               963
``errors``                   pass        14,577               1,122
``errors +fg_slots=20212``   pass        14,577               677
``lanes``                    pass        11,611               4,309
``resets``                   pass        75,656               4,296
``ring``                     pass        pass                 0
``wide``                     pass        pass                 0
============================ =========== ==================== ============

The check adds no run. The ``calendar`` run took 4.0 to 5.2 s without it and
3.8 to 5.9 s with it, in five alternating pairs on a loaded machine, so its
cost is below what the load moves.

Open
----

- The mutants check was not run, so the count of 14 of 20 in control logic is
  expected, not measured.
- Mutant 94 stays a survivor. Its reading is not proven, and the lanes of the
  no-FG-slot run were compared through the far end's checks only.
- The induction of mutant 107's claim is undecided. A run of the same unit
  with the ABC PDR engine (not the project's proof engine) had proven 3 of
  the properties and not finished after 20 minutes, and was stopped. Next
  steps: run ``make formal`` on a machine with time to spare, and if a step
  fails, its counterexample names the invariant that needs strengthening.
- The interface reference still gives the receive field [15:8] of
  QUEUE_COUNTERS as counting reads that met an empty queue; it says that the
  field always reads 0 only once the proof is decided.
