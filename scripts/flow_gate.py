#!/usr/bin/env python3
"""Landing gate on the flow's last stage: every miss must stand in signoff/pending."""
import sys
from pathlib import Path

# figure in the gate file, the bound it must keep, and the pending key that can hold a miss;
# unconstrained endpoints and constraints that match nothing are judged by the early sign-off
RULES = [
    ("illegal_macros", "zero", "flow_illegal_macros"),
    ("unconnected_supply_pins", "zero", "flow_unconnected_supply_pins"),
    ("unrouted_nets", "zero", "flow_unrouted_nets"),
    ("drc_violations", "zero", "flow_drc_violations"),
    ("setup_wns_ss_ps", "not_negative", "flow_setup_wns_ss"),
    ("hold_wns_ss_ps", "not_negative", "flow_hold_wns_ss"),
    ("hold_wns_ff_ps", "not_negative", "flow_hold_wns_ff"),
]


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    build, pending_file = Path(sys.argv[1]), sys.argv[2]
    # an ECO names its own gate file and the start of its pending keys
    gate = build / (sys.argv[3] if len(sys.argv) > 3 else "5_route.gate")
    prefix = sys.argv[4] if len(sys.argv) > 4 else "flow"
    if not gate.exists():
        print(f"FAIL no gate file {gate}")
        return 1
    figures = {}
    for number, line in enumerate(gate.read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            print(f"FAIL unreadable line {number} of {gate}: {line}")
            return 1
        try:
            figures[parts[0]] = float(parts[1])
        except ValueError:
            print(f"FAIL unreadable figure on line {number} of {gate}: {line}")
            return 1
    pending = read_pending(pending_file)
    failed = 0
    for name, bound, key in RULES:
        key = prefix + key[len("flow"):]
        if name not in figures:
            print(f"FAIL {name}: missing from {gate}")
            failed += 1
            continue
        value = figures[name]
        miss = value != 0 if bound == "zero" else value < 0
        if miss and key in pending:
            print(f"open {name} {value:g} (listed as {key})")
        elif miss:
            print(f"FAIL {name} {value:g} (not listed in {pending_file})")
            failed += 1
        elif key in pending:
            print(f"FAIL pending row {key} lists a figure that passes ({value:g}); remove the row")
            failed += 1
        else:
            print(f"pass {name} {value:g}")
    print("flow gate:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
