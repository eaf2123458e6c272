Control survivors in the loop filter's sweep: a test at a line clock step
========================================================================

Four of the seven control survivors of the mutants check (record 18) sit in
the receive loop filter's update. At each receive multiframe start the update
measures the length of the multiframe just ended, a serial divider forms its
reciprocal, and a sweep works out every channel's frequency word again from
its stored count and loop terms, one channel a cycle behind the counts. Its
guards hold a recompute, or a queued count, back while a count of the same
channel is in the four stages before its state is written back.

====== =================================== ==========================================
Mutant Change                              What the logic exists for
====== =================================== ==========================================
96     sweep stays on channel 0            a new length reaches every channel's word
98     ``sweep_left[0]`` stuck at 1, so    the sweep ends after N_CHANNELS recomputes
       the sweep never ends
102    head guard of stage 2 inverted      a queued count waits for a count of its
                                           channel in stage 2
108    sweep guard ignores stage 1 valid   a recompute waits for a count of its
       and op                              channel in stage 1
====== =================================== ==========================================

Outcome written down
--------------------

The specification (Receive output pacing) now gives how soon a new length
reaches every word, s + 21 + N_CHANNELS + 8 + k core cycles after the
multiframe start (64 + k at 24 channels and 346 cycles a multiframe), so that
the length of multiframe m paces multiframe m + 1 in every format. It also
defines a channel's departure phase (its departures at ``client_out`` less
the counts carried, summed at each multiframe start on the line) and derives
a window of 4 blocks for a channel of one FG slot from the NCO and reciprocal
resolution, the length change between the measured and the paced multiframe,
the proportional and integral terms and the sampling. Clocks and modes now
states the line clocks' tolerance of 100 ppm.

The test
--------

Run ``pacing`` (one new run, ``tb/run_pacing.sv``) takes the format of the
``wide`` run (N_SUB 8, two frames, 346 core cycles a multiframe), the
smallest that gives eight channels of one FG slot, with the new calendar
``pacing``: FG slot f belongs to channel (f + 1) mod 8, so that all eight
channel overheads fall in row 1, before the divider's result, and channel 0's
comes right after channel 7's and can share a cycle with it. The line clock
runs at 100 ppm below its period, the clients at 99.8% of capacity, and after
ten multiframes of phase accounting the line clock steps to 100 ppm above its
period for ten more. Every channel's phase must stay inside the window, and
the epoch's drops and empty reads are checked as in the other runs::

    line clock stepped from 1.279872 to 1.280128 ns: multiframe 345.88 core cycles before, 347.00 after
    channel 5 departure phase -2 to 0 blocks over 19 multiframes

The run takes 23,320 core cycles and 2.0 to 2.7 s alone on one thread. With
the new bench all ten runs pass from seed 1 on the unmutated RTL (local build,
three runs at a time, 2.0 s for ``pacing`` against 32.7 s for ``workload``).

Results
-------

Each mutant was written by hand into a copy of the RTL of commit 6c6bbea and
built as the bench check builds the bench. The ``pacing`` run was made from
seeds 1 and 2 with the RTL assertions off, as the mutants check reads the
design. To see that the window check can fail at all, the same run was made on
a copy whose normalizing shift is one short (``4'd12 - recip_shift``), which
doubles every frequency word.

=============== ====== ====== ====================================
RTL             Seed 1 Seed 2 Phase range, widest channel (blocks)
=============== ====== ====== ====================================
unmutated       pass   pass   -2 to 0
96              pass   pass   -2 to 0
98              pass   pass   -2 to 0
102             pass   pass   -2 to 0
108             pass   pass   -1 to 1
shift one short fail   fail   -6 to 13 (the narrowest 17 wide)
=============== ====== ====== ====================================

On the copy with the shift one short the window check alone fails, on all
eight channels and with no other error::

    ERROR 9337445 ns cycle 13774: channel 0 departure phase spans -5 to 13 blocks, window 4

All four stay survivors. Why the run cannot see them:

- 96 and 108: a local trace of every departure, in a first version of the
  run (the line clock at its period, then stepped by 200 ppm, twelve
  multiframes each side, seed 1), shows mutant 96 moving departures of
  channels 0 to 7 by up to 19 core cycles, less than their block interval of
  23 cycles, and by as much before the step as after it. The sweep only
  brings forward by one multiframe a length that a channel's next count would
  bring anyway. The
  step changes the length by 200 ppm, 0.07 cycles of 346, while one
  multiframe differs from the next by up to 7 cycles (the beat of the clocks,
  a group overhead and a marker round). A stale length moves a channel of one
  FG slot by at most 15 x 7 / 346 = 0.3 blocks a multiframe, which the window
  must allow because the unmutated RTL does the same with the length before.
  Even at the workload format (18,165 cycles, up to 7,679 blocks a multiframe
  for a channel of eight FG slots) the step gives 3.6 cycles, 1.5 blocks.
  Mutant 108 stops the sweep until the next count, so in this run, where all
  counts come before the divider, it acts like 96 on every channel. A test
  would need a reference of the loop exact to the core cycle, which the
  specification does not define.
- 98: an endless sweep writes each word again with the value it already
  holds. The recompute differs from a count's word only when the integrator
  is pinned at its limit of 2^19 / 64 = 8,192 blocks a multiframe; a fill
  error of at most Q / 2 = 20 blocks adds 2.5 blocks a multiframe to it, so
  it would take 3,277 multiframes of one-sided error, which a loop that keeps
  its fill between 0 and Q never gives.
- 102: the hazard that the guard covers is two counts of one channel within
  four cycles. A channel carries one count a multiframe, and even across a
  page switch that moves its overhead its counts are at least one FG frame
  and the FG overhead row apart (3 rows, 30 cycles or more), against four
  stages and a queue of at most eight. The update has no ring access, and
  ``RX_COUNTS`` holds the corrected and uncorrectable totals of the demapper,
  not the update's state. What the inverted guard does reach is an idle or
  recompute stage 2 whose stale channel equals the queue head, which holds a
  count back one cycle; the next cycle stage 2 holds the count issued with the
  pair, so the wait never lasts longer. A lasting stall needs a count during
  the 128-cycle state clear after a core reset, and none can arrive then
  because the reset also clears both calendar pages. A count one cycle late
  still lands at least one FG frame before the multiframe start that loads
  its word, and widens the fill range by one cycle, at most one block of fill
  or 0.6 blocks of rate for one multiframe, inside the window.

========================== ============ ============
Figure                     Before       After
========================== ============ ============
bench runs                 9            10
control mutants caught     13 of 20     13 of 20 (this run alone catches none of
                                        96, 98, 102, 108)
bench run time, one thread -            + 2.0 to 2.7 s
========================== ============ ============

The mutants check itself was not run. The pairs (7, 0) in row 1 depend on
how the receive FIFOs deliver the positions, and whether mutant 102's one-cycle
wait happened in the run was not probed; in the first version of the run its
departures matched the unmutated RTL at every cycle (seed 1).
