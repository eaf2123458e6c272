The design as the mutants check reads it
========================================

The sign-off's mutants check simulates the design as Yosys reads and flattens
it (read_slang, then written back as Verilog) and first runs every bench run
with no mutant on. On the RTL of commit bebfefe every run passes with the
check's own simulator options and macro models. On the design as read, seven
of the eight runs fail early in the transmit direction, and only the ring run
passes. The cause is in the simulator's reading of one select in the written
Verilog. The RTL and Yosys agree, so the design is left as it is.

Cause
-----

The calendar pages unit merges a 32-bit ring write into the 128-bit calendar
line before it writes the line back::

    merged_line = access_line;
    merged_line[32*access_part +: 32] = access_wdata;

Yosys reads the second line as a mask and a shift of the word by
``32*access_part``, and writes the shift as an indexed select of the 32-bit
word with a negative base::

    assign _14535_ = - { _06633_, 5'h00 };
    assign _14536_ = _44341_[$signed(_14535_) +: 128];

IEEE 1800 gives the bits of a part-select that lie inside the vector their
value and the others x, so bits ``32*access_part`` to ``32*access_part + 31``
must hold the word. Verilator 5.046 cuts the 34-bit index to the 5 bits that a
32-bit vector needs, so the bases -32, -64 and -96 all read as 0. The word then
always lands in bits 31:0, where the mask removes it, and every ring write to
parts 1 to 3 of a calendar line stores zeros in that part. The check's bench
build flags both places, one for each calendar (transmit and receive)::

    %Warning-SELRANGE: mutated.v:30731:27: Extracting 128 bits from only 32 bit number
    %Warning-SELRANGE: mutated.v:39678:27: Extracting 128 bits from only 32 bit number

The runs program their pages over the ring, so the sub-slots held in parts 1
to 3 become idle entries and the far end finds idle blocks at data positions::

    ERROR 6455969 ns cycle 9524: channel 5 data position (count 26, fg slot 1 sub-slot 5 frame 0) holds idle block

The ring run carries no traffic and writes calendar words at part 0 only, so it
passes on both.

Evidence
--------

Both designs were built with the check's simulator command and models, with a
print of every SRAM write up to 20 us. The SRAM writes of both designs agree
until the second ring write to the standby transmit page, at 405 ns (core cycle
597). The receive calendar differs in the same way from 1272 ns, and the
transmit buffer banks agree until 6428 ns, when the missing entries reach the
mapper::

    rtl      405 ns  u_map.u_cal.g_page[1].u_ram.u_macro write addr 00 data 00000000000000008583858385838583
    as read  405 ns  u_map.u_cal.g_page[1].u_ram.u_macro write addr 00 data 00000000000000000000000085838583
    rtl      452 ns  u_map.u_cal.g_page[1].u_ram.u_macro write addr 00 data 85838583858385838583858385838583
    as read  452 ns  u_map.u_cal.g_page[1].u_ram.u_macro write addr 00 data 00000000000000000000000085838583

The same reading, with only the two selects written as a left shift of the
word zero-extended to 128 bits, passes every run, and its SRAM writes match
the RTL's in the five runs compared.

Smallest case
-------------

This module, read with ``read_slang`` and ``proc``, mapped with ``bwmuxmap``
and written with ``write_verilog -noattr``, gives the same select::

    module merge_part (
      input  logic [127:0] line,
      input  logic [1:0]   part,
      input  logic [31:0]  word,
      output logic [127:0] merged
    );

      always_comb begin
        merged = line;
        merged[32*part +: 32] = word;
      end

    endmodule

With ``line`` at all 1 nibbles and ``word`` at ``a5a51234``, the RTL in
Verilator, the written Verilog in Icarus Verilog and Yosys's ``eval`` of the
written Verilog all give the expected line. Verilator 5.046 on the written
Verilog does not:

==== ==================================== ====================================
Part Expected                             Written Verilog in Verilator
==== ==================================== ====================================
0    ``111111111111111111111111a5a51234`` ``111111111111111111111111a5a51234``
1    ``1111111111111111a5a5123411111111`` ``11111111111111110000000011111111``
2    ``11111111a5a512341111111111111111`` ``11111111000000001111111111111111``
3    ``a5a51234111111111111111111111111`` ``00000000111111111111111111111111``
==== ==================================== ====================================

Results
-------

Runs with the check's simulator command (seed 1, no mutant on):

======== =============== ============== ============================
Run      RTL             Design as read As read, selects as shifts
======== =============== ============== ============================
workload pass (36 s)     fail           pass (37 s)
calendar pass (5 s)      fail           pass (4 s)
pages    pass (5 s)      fail           pass (5 s)
errors   pass (5 s)      fail           pass (5 s)
lanes    pass (6 s)      fail           pass (5 s)
resets   pass (22 s)     fail           pass (26 s)
ring     pass (10 s)     pass           pass (12 s)
wide     pass (3 s)      fail           pass (2 s)
======== =============== ============== ============================

The mutants check will fail until the simulator reads the negative base as
IEEE 1800 does, or the check writes the shift in another form. The kit's clock
gate model and the check's own have the same function (a latch open while the
clock is low, on the enable or the test enable), and the reading with the two
shifts passes with the check's models, so the models take no part. Gate-level
simulation runs on mapped cells, which hold no such select. It was not run
here, and no mutant was run.
