#!/usr/bin/env python3
import re
import sys

# the staged-count gate of one modulator channel is held shut, as it was before
# its enable took the reset: the registers behind it never see a clock in reset
source, target = sys.argv[1], sys.argv[2]
gate = r"\u_map.u_sdm.g_staged.g_channel[5].u_gate.u_icg"

text = open(source).read()
start = text.find(gate + " ")
if start < 0:
    raise SystemExit(f"no clock gate {gate} in {source}")
end = text.find(");", start)
cell = text[start:end]
shut, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b0)", cell)
if count != 1:
    raise SystemExit(f"{gate} has no single enable pin")
open(target, "w").write(text[:start] + shut + text[end:])
print(f"{target}: {gate} held shut")
