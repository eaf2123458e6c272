#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# a copy of the sources whose client input is ready before the buffer's
# initialization is done: the same registers and boxes, another function
project, target = Path(sys.argv[1]), Path(sys.argv[2])
line = "client_in_ready <= buf_ready & init_done;"

shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
for name in ("rtl", "constraints"):
    shutil.copytree(project / name, target / name)
shutil.copy(project / "design.json", target / "design.json")

source = target / "rtl" / "cli_in.sv"
text = source.read_text()
if text.count(line) != 1:
    raise SystemExit(f"no single '{line}' in {source}")
source.write_text(text.replace(line, "client_in_ready <= buf_ready | init_done;"))
print(f"{target}: client_in_ready no longer waits for init_done")
