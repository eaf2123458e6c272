#!/usr/bin/env python3
import re
import sys

# the scan input of the last flop of one chain is tied low, as if the stitch
# had left that flop out: the chain still has all its flops, but it is cut
netlist, report, target, chain = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

last = None
with open(report) as lines:
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "chain" and words[1] == chain:
            last = words[5].replace("\\", "")
if last is None:
    raise SystemExit(f"no chain {chain} in {report}")

text = open(netlist).read()
start = text.find("\\" + last + " ")
if start < 0:
    raise SystemExit(f"no flop {last} in {netlist}")
end = text.find(");", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    raise SystemExit(f"{last} has no single scan input")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"{target}: chain {chain} cut at the scan input of {last}")
