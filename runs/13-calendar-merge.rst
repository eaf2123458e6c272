Calendar line merge in constant selects
=======================================

The mutants check simulates the design as Yosys reads it, and its simulator
cut the negative base of the select that the reader wrote for the ring write
into a calendar line (record on the design as the mutants check reads it). The
merge in the calendar pages unit now builds each 32-bit part of the line with
its own constant select, taking the ring word where ``access_part`` names the
part and the read line elsewhere. The read side, which picks one part of the
line for the ring response, was left as it was, because the reader writes it
with a base that cannot go negative.

Read with the reader commands that the check logs and written back as Verilog,
the frozen RTL holds two negated offsets (``- { access_part, 5'h00 }``) in each
calendar, of which one feeds the mask shift and one the indexed select of the
word, and the simulator's lint of that Verilog gives the two warnings of that
record::

    %Warning-SELRANGE: frozen.v:32328:27: Extracting 128 bits from only 32 bit number
    %Warning-SELRANGE: frozen.v:41275:27: Extracting 128 bits from only 32 bit number

The new RTL gives neither a negated base nor a warning. Every one of the 28
indexed selects that are left has a base that starts with a zero bit.

Proof
-----

``make equivalence-rtl`` synthesizes the new sources as the flow does and
proves that netlist against both sources, frozen (commit 5081d1c) and new, in
3 minutes at four threads::

    candidate: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    golden: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    rtl equivalence: exit 0

Both proofs hold scan off, start from all four resets and leave the control
rule off, as the proof of the routed netlist does. ``equivalence-rtl-case``
fails as it must on a copy of the sources whose client input is ready before
the buffer's initialization::

    golden: Verdict: NOT-EQUIVALENT (exit 1)
    equivalence-rtl-case: caught

A first bad input, the ring word written into the mirrored part, ended with
no answer at the end of the 840 s budget (exit 2), since the difference lies
behind a ring transaction many cycles deep. It was replaced by the case above.

The synthesized netlist of the new sources is the same file, byte for byte, as
that of the frozen RTL in flow run 14, so the layout of flow run 14 stands for
the new RTL and ``make equivalence`` still finds the flow's netlist up to date.

Bench
-----

Sign-off's bench check on the new RTL passed every item (17 of 17), with the
eight runs taking 81 s in all.
