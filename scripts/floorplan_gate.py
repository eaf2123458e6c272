#!/usr/bin/env python3
"""Landing gate on the floorplan check: each finding must stand in signoff/pending under its key."""
import re
import sys
from pathlib import Path

from flow_gate import read_pending

# findings that a pending row may hold open, by the start of their line; every other finding fails
KEYS = [
    ("FAIL starting utilization ", "floorplan_start"),
    ("FAIL density in the free area ", "floorplan_density"),
]


def main():
    log, pending_file = Path(sys.argv[1]), sys.argv[2]
    if not log.exists():
        print(f"FAIL no floorplan check log {log}")
        return 1
    lines = log.read_text().splitlines()
    closing = [line for line in lines if re.match(r"^floorplan check: ", line)]
    if not closing:
        print(f"FAIL {log} has no closing line, so the check did not finish")
        return 1

    pending = read_pending(pending_file)
    found = set()
    failed = 0
    for line in lines:
        if not line.startswith("FAIL"):
            continue
        key = next((key for start, key in KEYS if line.startswith(start)), None)
        if key is None:
            print(f"{line} (no pending key can hold it)")
            failed += 1
        elif key in pending:
            found.add(key)
            print(f"open: {line[5:]} (listed as {key})")
        else:
            print(f"{line} (not listed as {key} in {pending_file})")
            failed += 1
    for start, key in KEYS:
        if key in pending and key not in found:
            print(f"note: {key} is listed, and this layout meets it")
    print("floorplan gate: " + ("FAIL" if failed else "open, listed in pending" if found else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
