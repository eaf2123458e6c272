#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# a copy of the sources whose transmit lanes send the idle block's low word with
# its first bit inverted: one unit changed, the same registers
project, target = Path(sys.argv[1]), Path(sys.argv[2])
line = "launch <= BLOCK_IDLE[32:0];"

shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for name in ("rtl", "constraints"):
    shutil.copytree(project / name, target / name)
shutil.copy(project / "design.json", target / "design.json")

source = target / "rtl" / "ltx_lane.sv"
text = source.read_text()
if text.count(line) != 1:
    raise SystemExit(f"no single '{line}' in {source}")
source.write_text(text.replace(line, "launch <= BLOCK_IDLE[32:0] ^ 33'd1;"))
print(f"{target}: the idle low word leaves ltx_lane with bit 0 inverted")
