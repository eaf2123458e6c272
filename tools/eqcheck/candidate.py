#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
removed = set(sys.argv[3:])

physical = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
port_item = re.compile(r"^\s*(\w+)\s*[,)]")
port_decl = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+(\w+)\s*;\s*$")

dropped = 0
in_header = True
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if in_header:
            match = port_item.match(line)
            if match and match.group(1) in removed:
                if line.rstrip().endswith(");"):
                    raise SystemExit(f"the last port {match.group(1)} cannot be cut")
                continue
            if line.rstrip().endswith(");"):
                in_header = False
            out.write(line)
            continue

        # a cut port stays as a wire, so its drivers keep a net
        match = port_decl.match(line)
        if match and match.group(3) in removed:
            out.write(f"{match.group(1)}wire{match.group(2) or ''} {match.group(3)};\n")
            continue
        if physical.match(line):
            dropped += 1
            continue
        out.write(line)

print(f"{target}: {dropped} fill, tap and decap cells left out, ports cut: {' '.join(sorted(removed)) or 'none'}")
