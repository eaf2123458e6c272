#!/usr/bin/env python3
import re
import sys

# registers that the source gives a reset keep the reset in their synthesized
# name ($_SDFF..., $_SDFFE..., or $_DFF_PP0_ for an asynchronous clear)
netlist, target = sys.argv[1], sys.argv[2]

instance = re.compile(r"^\s*(DFF\w*ASAP7\w*)\s+\\(\S+\$_(?:SDFFE?_\w+|DFF_[PN][PN][01])_)\s")
names = []
with open(netlist) as source:
    for line in source:
        match = instance.match(line)
        if match:
            names.append(match.group(2))

if not names:
    raise SystemExit(f"no reset registers found in {netlist}")

with open(target, "w") as out:
    out.write(f"localparam int RESET_REGISTERS = {len(names)};\n\n")
    out.write("function automatic int unknown_registers(int report);\n")
    out.write("  int count = 0;\n")
    for name in names:
        out.write(f"  if ($isunknown(dut.\\{name} .QN)) begin\n")
        out.write(f"    if (count < report) $display(\"xcheck: register {name} is unknown\");\n")
        out.write("    count++;\n")
        out.write("  end\n")
    out.write("  return count;\n")
    out.write("endfunction\n")
print(f"{target}: {len(names)} registers with a reset")
