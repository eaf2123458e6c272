#!/usr/bin/env python3
"""Landing gate on the unit testbenches: a failing bench must stand in signoff/pending as unit:NAME."""
import re
import sys
from pathlib import Path

from flow_gate import read_pending

RESULT = re.compile(r"^([a-z0-9_]+): (pass|FAIL.*)$")
CLOSING = re.compile(r"^unit: (\d+) of (\d+) passed$")


def main():
    summary, pending_file = Path(sys.argv[1]), sys.argv[2]
    if not summary.exists():
        print(f"FAIL no unit summary {summary}")
        return 1
    results = {}
    closing = None
    for line in summary.read_text().splitlines():
        found = RESULT.match(line)
        if found:
            results[found.group(1)] = found.group(2) == "pass"
            continue
        found = CLOSING.match(line)
        if found:
            closing = (int(found.group(1)), int(found.group(2)))
    if closing is None:
        print(f"FAIL {summary} has no closing line, so the script did not finish")
        return 1
    if closing != (sum(results.values()), len(results)):
        print(f"FAIL {summary} closes on {closing[0]} of {closing[1]}, its lines give "
              f"{sum(results.values())} of {len(results)}")
        return 1

    pending = read_pending(pending_file)
    listed = {key.split(":", 1)[1] for key in pending if key.startswith("unit:")}
    failed = 0
    for name, passed in results.items():
        if not passed and name in listed:
            print(f"open {name} (listed as unit:{name})")
        elif not passed:
            print(f"FAIL {name} (not listed in {pending_file})")
            failed += 1
        elif name in listed:
            print(f"FAIL {name} passes: remove unit:{name} from {pending_file}")
            failed += 1
    for name in sorted(listed - set(results)):
        print(f"FAIL unit:{name} is listed but no such bench ran")
        failed += 1
    print("unit gate: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
