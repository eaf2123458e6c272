Control mutants that survive: what each changes at the ports
============================================================

The mutants check on the bench of commit a500dc0 (check run m2, record 16)
catches 13 of 20 mutants in control logic, against a bar of 14. This record is
the third attempt on that miss, after the calendar merge (record 13) and the
ninth bench run (record 16). It asks, for each of the seven survivors, whether
any output of the block changes in any bench run. A test can only catch a
mutant that changes an output.

Method
------

Each survivor was written into a copy of the RTL of commit 02fba18 by hand, as
the check's list describes it (the transmit or receive instance only, where the
list names one). The copies and the unmutated RTL were built as the bench
check builds the bench, with a probe that writes every output port of the
block (client output valid, channels and data, client input ready, the four
transmit lanes' data and the ring output) at each core clock edge where one of
them changes. All nine bench runs were made on each build, and each trace was
compared with the unmutated trace of the same run. The builds, probe and traces
were local and are not kept. A second local probe of the unmutated RTL counted
the events that the mutated lines act on, in each run from seed 1.

Results
-------

Every mutated build passes all nine runs, as in the check (mutant 97 with the
RTL assertions switched off, as the check reads the design).

====== ======================================== ==================================================
Mutant Change                                   Effect at the ports, nine runs
====== ======================================== ==================================================
94     transmit calendar cache never restarts   none: every output identical at every cycle; the
                                                transmit cache restarted 0 times in any run
97     receive bank 3 read on every second-slot only client output data while its valid bit is
       read                                     low; with the RTL assertions on, the buffer's
                                                assertion ``a_read_after_write`` stops the
                                                workload run
98     ``sweep_left[0]`` stuck at 1             none: every output identical at every cycle
102    head guard of stage 2 inverted           none: every output identical at every cycle
107    receive empty-queue counter cleared      none: every output identical at every cycle; no
       every cycle                              receive read met an empty queue in any run
96     sweep stays on channel 0                 delivery cycles of client output shifted, by up to
                                                70 core cycles in the ``calendar`` run, in seven
                                                runs; the same blocks in the same order, apart
                                                from which blocks a reset loses (``resets``) and
                                                one more block delivered before a run ends
108    sweep guard ignores stage 1 valid and op as mutant 96, in four runs
====== ======================================== ==================================================

Reading of the RTL behind the table:

- 107: receive output is granted only to a channel with readable blocks, and
  the grant logic counts the reads in flight, so by this reading a receive
  read never meets an empty queue (0 in every run). The receive empty-queue
  counter then never counts, in the RTL as in the mutant. This reading was not
  proven.
- 94: the transmit frames advance without a gap from the first frame after
  reset, so a transmit frame start always finds the cache on the expected row
  and page (read from the RTL, not proven).
- 98, 102: the sweep's recompute of a channel rewrites the frequency word from
  the stored count and loop terms; running it again changes nothing. Two counts
  of one channel never come within the four pipeline stages of each other,
  since a channel carries one count a multiframe, so the inverted guard never
  lets a hazard through.
- 96, 108: the measured multiframe length moves by a few core cycles from one
  multiframe to the next as the line and core clocks beat (18,164 to 18,169
  core cycles between the divider's results in the ``workload`` run), and the
  sweep applies each new reciprocal to every channel. Without it,
  a channel keeps the old one until its next count, and its NCO gives credits a
  few core cycles earlier or later.

Outcome
-------

No test was added. Five survivors change no output that the specification
defines in any of the nine runs (97 only changes data under a low valid bit), and the other two change
only the cycle at which a block leaves, by less than one block interval of its
channel. A test that sees them needs a reference of the NCO and loop filter exact
to the core cycle, and the specification defines the loop filter only as a
proportional-integral filter on the count and the fill. Control logic stays at
13 of 20 (65%, at least 70), listed as ``fgm:mutants`` with this record as its
third attempt.
