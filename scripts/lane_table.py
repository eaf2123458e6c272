#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = {"ss": "SS (0.63 V, 100 C)", "ff": "FF (0.77 V, 0 C)"}
LANES = range(4)
PIN_WINDOW = 90.0

number = r"(-?[0-9]+\.[0-9]+)"
patterns = {
    "corner": re.compile(r"^corner (ss|ff)$"),
    "core": re.compile(rf"^core_clk registers ([0-9]+) latency {number} to {number} skew {number}$"),
    "sink": re.compile(rf"^  {number} \S+$"),
    "macros": re.compile(rf"^core_clk macros ([0-9]+) latency {number} to {number}, register mean {number}$"),
    "rx_head": re.compile(r"^lane clock_spread_ps insertion_ps setup_slack_ps hold_slack_ps$"),
    "rx": re.compile(rf"^rx([0-3]) {number} {number} {number} {number}$"),
    "tx_head": re.compile(r"^lane late_skew_ps early_skew_ps window_ps$"),
    "tx": re.compile(rf"^tx([0-3]) {number} {number} {number}\.\.{number}$"),
}


class Unreadable(Exception):
    pass


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    report = {"rx": {}, "tx": {}}
    for count, line in enumerate(lines, 1):
        for kind, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unreadable(f"{path} line {count}: {line!r}")
        values = match.groups()
        if kind == "corner":
            report["corner"] = values[0]
        elif kind == "core":
            report["core"] = (int(values[0]), *map(float, values[1:]))
        elif kind == "macros":
            report["macros"] = (int(values[0]), *map(float, values[1:]))
        elif kind in ("rx", "tx"):
            report[kind][int(values[0])] = tuple(map(float, values[1:]))
    if report.get("corner") != corner:
        raise Unreadable(f"{path}: corner {report.get('corner')}, expected {corner}")
    for key in ("core", "macros"):
        if key not in report:
            raise Unreadable(f"{path}: no core_clk {'registers' if key == 'core' else 'macros'} line")
    for side in ("rx", "tx"):
        missing = [lane for lane in LANES if lane not in report[side]]
        if missing:
            raise Unreadable(f"{path}: no figures for {side} lane {', '.join(map(str, missing))}")
    return report


def read_limits(path):
    text = open(path).read()
    limits = {}
    for name in ("core_skew_limit", "insertion_limit"):
        match = re.search(rf"^set {name} ([0-9.]+)$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no {name}")
        limits[name] = float(match.group(1))
    return limits


def judge(reports, limits):
    skew_limit, insertion_limit = limits["core_skew_limit"], limits["insertion_limit"]
    misses = []
    for corner, report in reports.items():
        _, low, high, skew = report["core"]
        if skew > skew_limit or high > insertion_limit:
            misses.append(f"core_clk at {corner}: skew {skew:.1f}, insertion {high:.1f} ps")
        for lane, (spread, insertion, setup, hold) in report["rx"].items():
            if spread > skew_limit or insertion > insertion_limit or setup < 0 or hold < 0:
                misses.append(f"rx lane {lane} at {corner}: spread {spread:.1f}, insertion {insertion:.1f}, "
                              f"setup {setup:.1f}, hold {hold:.1f} ps")
        for lane, (late, early, early_limit, late_limit) in report["tx"].items():
            if late > late_limit or early < early_limit:
                misses.append(f"tx lane {lane} at {corner}: data from {early:+.1f} to {late:+.1f} ps, "
                              f"allowed {early_limit:+.1f} to {late_limit:+.1f}")
    return misses


# each lane figure of a later layout against the same figure of the frozen one, by no more than the tolerance;
# the core clock's skew and insertion, which new registers on its leaves move, keep their own targets
def compare(reports, frozen, tolerance):
    misses = []
    for corner, report in reports.items():
        before = frozen[corner]
        checks = []
        for lane in LANES:
            for name, index, sign in (("spread", 0, 1), ("insertion", 1, 1), ("setup slack", 2, -1), ("hold slack", 3, -1)):
                checks.append((f"rx lane {lane} {name}", report["rx"][lane][index], before["rx"][lane][index], sign))
            checks.append((f"tx lane {lane} latest change", report["tx"][lane][0], before["tx"][lane][0], 1))
            checks.append((f"tx lane {lane} earliest change", report["tx"][lane][1], before["tx"][lane][1], -1))
        for name, value, reference, sign in checks:
            if sign * (value - reference) > tolerance:
                misses.append(f"{name} at {corner}: {value:.1f} ps, frozen layout {reference:.1f} ps")
    return misses


def table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def verdict(ok):
    return "in budget" if ok else "**out of budget**"


def write_page(path, reports, limits, run, commit):
    skew_limit, insertion_limit = limits["core_skew_limit"], limits["insertion_limit"]
    early_limit, late_limit = reports["ss"]["tx"][0][2:]
    setup_uncertainty = PIN_WINDOW - late_limit
    hold_uncertainty = early_limit + PIN_WINDOW
    lines = [
        "Lane table",
        "==========",
        "",
        "This page is generated by ``scripts/lane_table.py`` (``make lane-table``) from the clock report",
        f"of the final layout of {run} (commit {commit}). Changes belong in the generator or the",
        "layout, not in this page.",
        "",
        "Each corner is timed in a session that loads only that corner's cell libraries, on the",
        "parasitics extracted from the routed layout, with the functional constraints and their",
        "5% on-chip variation. The figures rest on:",
        "",
        "- the pin timing of the line ports as the constraints give it: receive data valid from",
        "  480 ps before to 480 ps after the forwarded rising edge at the pins (input delay 800 ps",
        "  at most and 480 ps at least against the lane clock at its pin), and transmit data",
        f"  within {PIN_WINDOW:.0f} ps of the forwarded clock's falling edge at its pin;",
        "- the macros' views, which are typical only and carry 10% on-chip variation, wherever a",
        "  path or a clock latency crosses a macro (the core clock's macro pins here; the line",
        "  lanes' own paths cross none);",
        f"- the corner voltages and temperatures {CORNERS['ss']} and {CORNERS['ff']}.",
        "",
        "Core clock",
        "----------",
        "",
        f"The tree must hold its registers within {skew_limit:.0f} ps of each other at an insertion of at",
        f"most {insertion_limit:.0f} ps. Latencies are from the ``core_clk`` pin.",
        "",
    ]
    rows = []
    for corner, report in reports.items():
        registers, low, high, skew = report["core"]
        macros, macro_low, macro_high, mean = report["macros"]
        rows.append([corner.upper(), f"{registers:,}", f"{low:.1f} to {high:.1f}", f"{skew:.1f}",
                     f"{macro_low:.1f} to {macro_high:.1f} ({macros} macros)",
                     verdict(skew <= skew_limit and high <= insertion_limit)])
    lines += table(["corner", "registers", "latency (ps)", "skew (ps)", "macro clock pins (ps)", "verdict"],
                   rows, [10, 12, 18, 12, 28, 20])
    lines += [
        "Receive lanes",
        "-------------",
        "",
        "Each lane's forwarded clock is measured at the clock pins of the flops that capture its",
        f"33 data pins. The spread must stay within {skew_limit:.0f} ps and the insertion within",
        f"{insertion_limit:.0f} ps, and the capture setup and hold slacks must not be negative.",
        "",
    ]
    rows = []
    for lane in LANES:
        for corner, report in reports.items():
            spread, insertion, setup, hold = report["rx"][lane]
            ok = spread <= skew_limit and insertion <= insertion_limit and setup >= 0 and hold >= 0
            rows.append([f"``rx_lane{lane}``", corner.upper(), f"{spread:.1f}", f"{insertion:.1f}",
                         f"{setup:+.1f}", f"{hold:+.1f}", verdict(ok)])
    lines += table(["lane", "corner", "clock spread (ps)", "insertion (ps)", "setup slack (ps)",
                    "hold slack (ps)", "verdict"], rows, [12, 8, 14, 14, 14, 14, 18])
    lines += [
        "Transmit lanes",
        "--------------",
        "",
        "The earliest and the latest change of a lane's 33 data pins are given against the falling",
        f"edge of its forwarded clock at its own pin. The margins are to the -{PIN_WINDOW:.0f} ps and",
        f"+{PIN_WINDOW:.0f} ps of the pin window. They must cover the hold uncertainty of",
        f"{hold_uncertainty:.1f} ps and the setup uncertainty of {setup_uncertainty:.1f} ps, so the data must",
        f"change between {early_limit:+.1f} ps and {late_limit:+.1f} ps of the edge.",
        "",
    ]
    rows = []
    for lane in LANES:
        for corner, report in reports.items():
            late, early, early_limit, late_limit = report["tx"][lane]
            rows.append([f"``tx_lane{lane}``", corner.upper(), f"{early:+.1f}", f"{late:+.1f}",
                         f"{early + PIN_WINDOW:.1f}", f"{PIN_WINDOW - late:.1f}",
                         verdict(early >= early_limit and late <= late_limit)])
    lines += table(["lane", "corner", "earliest change (ps)", "latest change (ps)", "margin to -90 ps",
                    "margin to +90 ps", "verdict"], rows, [12, 8, 14, 14, 14, 14, 18])
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("ss")
    parser.add_argument("ff")
    parser.add_argument("page")
    parser.add_argument("--frozen", nargs=2, metavar=("SS", "FF"), help="reports of the frozen layout to hold the lanes to")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps that a figure may lose against the frozen layout")
    args = parser.parse_args()

    try:
        limits = read_limits(args.settings)
        reports = {"ss": read_report(args.ss, "ss"), "ff": read_report(args.ff, "ff")}
        if args.frozen:
            frozen = {"ss": read_report(args.frozen[0], "ss"), "ff": read_report(args.frozen[1], "ff")}
    except Unreadable as error:
        print(f"FAIL {error}")
        print("lane table: not written")
        return 1

    for corner, report in reports.items():
        _, low, high, skew = report["core"]
        print(f"{corner} core_clk skew {skew:.1f} insertion {high:.1f}")
        for lane in LANES:
            print(f"{corner} rx{lane} spread %.1f insertion %.1f setup %+.1f hold %+.1f" % report["rx"][lane])
            late, early = report["tx"][lane][:2]
            print(f"{corner} tx{lane} from {early:+.1f} to {late:+.1f}")

    write_page(args.page, reports, limits, args.run, args.commit)
    misses = judge(reports, limits)
    if args.frozen:
        misses += compare(reports, frozen, args.tolerance)
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"lane table: {len(misses)} out of budget" if misses else "lane table: pass")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
