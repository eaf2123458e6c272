#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TOLERANCE_PS = 3.0
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_")
MACROS = ("fakeram7_256x34", "fakeram_256x128", "fakeregfile_128x64")
WRAPPER_PORTS = re.compile(r"^(rx_lane\d_clk|rx_lane\d_data|core_clk|client_out_data\d)(\[\d+\])?$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_def(path):
    design = {"pins": {}, "components": 0, "physical": 0, "macros": []}
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] in ("PINS", "COMPONENTS") and len(words) == 3:
                section = words[0]
                design[section.lower() + "_count"] = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = set()
                elif "LAYER" in words:
                    design["pins"][pin].add(words[words.index("LAYER") + 1])
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"] += 1
                master = words[2]
                if PHYSICAL_CELLS.match(master):
                    design["physical"] += 1
                elif master in MACROS:
                    at = words.index("(")
                    design["macros"].append((words[1], master, int(words[at + 1]), int(words[at + 2]), words[at + 4]))
    return design


def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None, "macro": None}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and lef["macro"] is None:
                lef["macro"] = words[1]
            elif words[0] == "SIZE" and lef["size"] is None:
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                lef["pins"][pin] = set()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
                if pin is not None:
                    lef["pins"][pin].add(layer)
                elif in_obs:
                    lef["obs"].setdefault(layer, [])
            elif words[0] == "RECT" and in_obs:
                lef["obs"][layer].append(tuple(float(value) for value in words[1:5]))
    return lef


def macro_layers(path):
    layers = set()
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*LAYER\s+(M\d+)", line)
            if match:
                layers.add(match.group(1))
    return layers


def check_files(views):
    names = ["fgm.gds", "fgm.lef", "fgm.v", "fgm_pg.v"]
    names += [f"fgm_{mode}.sdc" for mode in MODES]
    names += [f"fgm_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    for name in names:
        path = views / name
        if not path.is_file():
            fail(f"{name}: missing")
        elif path.stat().st_size == 0:
            fail(f"{name}: empty")
    if not failures:
        with open(views / "fgm.gds", "rb") as gds:
            if gds.read(4) != b"\x00\x06\x00\x02":
                fail("fgm.gds: no GDSII header")


def check_lef(views, design, platform):
    lef = read_lef(views / "fgm.lef")
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    outline = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    if lef["macro"] != "fgm":
        fail(f"fgm.lef: macro {lef['macro']}, not fgm")
    if lef["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(lef["size"], outline)):
        fail(f"fgm.lef: size {lef['size']} against the die {outline}")
    else:
        passed(f"fgm.lef: outline {outline[0]} by {outline[1]} um")

    if len(lef["pins"]) != design["pins_count"]:
        fail(f"fgm.lef: {len(lef['pins'])} pins against {design['pins_count']} in the layout")
    else:
        passed(f"fgm.lef: {len(lef['pins'])} pins")
    wrong = [name for name, layers in design["pins"].items() if lef["pins"].get(name) != layers]
    if wrong:
        fail(f"fgm.lef: {len(wrong)} pins missing or on other layers than in the layout, first {wrong[0]}")

    covered = 0
    for name, master, x, y, orient in design["macros"]:
        width, height = read_lef(platform / "lef" / f"{master}.lef")["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        for layer in sorted(macro_layers(platform / "lef" / f"{master}.lef")):
            if not any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3]
                       for r in lef["obs"].get(layer, [])):
                fail(f"fgm.lef: macro {name} is not covered on {layer}")
                break
        else:
            covered += 1
    if design["macros"] and covered == len(design["macros"]):
        passed(f"fgm.lef: {covered} macros covered")
    elif not design["macros"]:
        fail("layout: no macro found")


def count_instances(path):
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                count += 1
    return count


def check_netlists(views, design):
    expected = {"fgm_pg.v": design["components"], "fgm.v": design["components"] - design["physical"]}
    for name, count in expected.items():
        found = count_instances(views / name)
        if found != count:
            fail(f"{name}: {found} instances against {count} in the layout")
        else:
            passed(f"{name}: {found} instances")
    with open(views / "fgm.v") as netlist:
        if ".VDD(" in netlist.read():
            fail("fgm.v: has supply connections")
    with open(views / "fgm_pg.v") as netlist:
        if ".VDD(" not in netlist.read(1 << 24):
            fail("fgm_pg.v: no supply connections")


def check_spef(views):
    for corner in CORNERS:
        path = views / f"fgm_{corner}.spef"
        with open(path) as spef:
            head = spef.read(4096)
            spef.seek(max(0, path.stat().st_size - 4096))
            tail = spef.read()
        if '*DESIGN "fgm"' not in head:
            fail(f"fgm_{corner}.spef: not the parasitics of fgm")
        elif "*END" not in tail:
            fail(f"fgm_{corner}.spef: cut short")
        else:
            passed(f"fgm_{corner}.spef: complete")


def check_sdc(views):
    scan_enable = {"func": "0", "shift": "1"}
    for mode in MODES:
        text = (views / f"fgm_{mode}.sdc").read_text()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        case = re.search(r"^set_case_analysis (\d) \[get_ports \{scan_en\}\]", text, re.M)
        if "core_clk" not in clocks:
            fail(f"fgm_{mode}.sdc: no core_clk")
        elif not case or case.group(1) != scan_enable[mode]:
            fail(f"fgm_{mode}.sdc: scan_en not held at {scan_enable[mode]}")
        else:
            passed(f"fgm_{mode}.sdc: {len(clocks)} clocks, scan_en at {scan_enable[mode]}")


def port_widths(lef_pins):
    widths = {}
    for name in lef_pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths.setdefault(name, 0)
    return widths


def wrapper(widths):
    ports = sorted(name for name in widths if WRAPPER_PORTS.match(name))
    declarations = []
    for name in ports:
        direction = "output" if name.startswith("client_out") else "input"
        bus = f"[{widths[name] - 1}:0] " if widths[name] else ""
        declarations.append(f"  {direction} {bus}{name}")
    connections = ", ".join(f".{name}({name})" for name in ports)
    return ("module views_top (\n" + ",\n".join(declarations) + "\n);\n"
            f"  fgm u_block ({connections});\nendmodule\n")


# the block's own constraints on the ports that the wrapper keeps; reference pins inside the block stay out.
# The global derates stay in, because the model's delay arcs carry none while its checks carry the block's.
def wrapper_constraints(sdc_text):
    kept = []
    for line in sdc_text.splitlines():
        if line.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock")):
            if re.search(r"(core_clk|rx_lane\d_clk)\b", line) and "tx_" not in line:
                kept.append(line)
        elif line.startswith("set_timing_derate") and "get_lib_cells" not in line:
            kept.append(line)
        elif line.startswith("set_input_delay") and "rx_lane" in line and "-reference_pin" not in line:
            kept.append(line)
        elif line.startswith("set_load") and "client_out_data" in line:
            kept.append(line)
    return "\n".join(kept) + "\n"


def nominal_voltage(path):
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    return None


def check_liberty(views, flow, platform, work):
    lef = read_lef(views / "fgm.lef")
    (work / "views_top.v").write_text(wrapper(port_widths(lef["pins"])))
    (work / "views_top.sdc").write_text(wrapper_constraints((views / "fgm_func.sdc").read_text()))
    for corner in CORNERS:
        liberty = views / f"fgm_{corner}.lib"
        cells = platform / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
        voltage = nominal_voltage(liberty)
        if voltage is None or abs(voltage - nominal_voltage(cells)) > 1e-6:
            fail(f"fgm_{corner}.lib: nominal voltage {voltage} is not the {corner} corner's")
            continue

        script = work / f"{corner}.tcl"
        script.write_text(f"""read_liberty {liberty}
read_verilog {work}/views_top.v
link_design views_top
report_edges -from [get_pins u_block/rx_lane0_clk] -to [get_pins {{u_block/rx_lane0_data[0]}}]
report_edges -from [get_pins u_block/core_clk] -to [get_pins {{u_block/client_out_data0[0]}}]
read_sdc {work}/views_top.sdc
set_output_delay 0 -clock core_clk [get_ports client_out_data*]
foreach lane {{0 1 2 3}} {{
  foreach {{check delay}} {{setup max hold min}} {{
    set path [lindex [find_timing_paths -from [get_ports rx_lane${{lane}}_data*] -path_delay $delay] 0]
    puts [format "figure %s_slack rx_lane%d_data %.2f" $check $lane [get_property $path slack]]
  }}
}}
foreach bus {{client_out_data0 client_out_data1}} {{
  foreach delay {{max min}} {{
    set arrivals {{}}
    foreach path [find_timing_paths -to [get_ports $bus*] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {{
      lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }}
    puts [format "figure %s_arrival %s %.2f" $delay $bus [tcl::mathfunc::$delay {{*}}$arrivals]]
  }}
}}
""")
        run = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
        (work / f"{corner}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or "Error" in run.stdout + run.stderr:
            fail(f"fgm_{corner}.lib: OpenSTA stopped (see {work / corner}.log)")
            continue
        for arc in ("setup", "hold", "Clk to Q"):
            if arc not in run.stdout:
                fail(f"fgm_{corner}.lib: no {arc} arc")

        model = {tuple(line.split()[1:3]): float(line.split()[3])
                 for line in run.stdout.splitlines() if line.startswith("figure ")}
        flat_file = flow / f"views_{corner}.timing"
        if not flat_file.is_file():
            fail(f"{flat_file.name}: missing")
            continue
        flat = {tuple(line.split()[0:2]): float(line.split()[2]) for line in flat_file.read_text().splitlines()}
        worst = 0.0
        misses = len(failures)
        for key, value in flat.items():
            if key not in model:
                fail(f"fgm_{corner}.lib: no {key[0]} for {key[1]}")
                continue
            difference = model[key] - value
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_PS:
                fail(f"fgm_{corner}.lib: {key[0]} of {key[1]} {model[key]:.2f} ps against {value:.2f} flat")
        if len(failures) == misses:
            passed(f"fgm_{corner}.lib: {len(flat)} port figures within {worst:.2f} ps of flat timing")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: check_views.py VIEWS_DIR FLOW_BUILD [FINAL_STAGE]")
        return 2
    views = Path(sys.argv[1])
    flow = Path(sys.argv[2])
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    check_files(views)
    if failures:
        print(f"views check: FAIL ({len(failures)})")
        return 1
    final_stage = sys.argv[3] if len(sys.argv) == 4 else "6_final"
    design = read_def(flow / f"{final_stage}.def")
    check_lef(views, design, platform)
    check_netlists(views, design)
    check_spef(views)
    check_sdc(views)
    with tempfile.TemporaryDirectory(prefix="views_", dir=flow) as work:
        check_liberty(views, flow, platform, Path(work))
    if failures:
        print(f"views check: FAIL ({len(failures)})")
        return 1
    print("views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
