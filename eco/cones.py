#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
from collections import Counter, defaultdict

from prove import Prover

parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="synthesized netlist of the frozen layout")
parser.add_argument("patched", help="synthesized netlist of the patched sources")
parser.add_argument("tcl", help="cones for the layout, as Tcl data")
parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
parser.add_argument("--lib", action="append", default=[], help="cell Liberty, for the functions")
parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
parser.add_argument("--layout", help="netlist of the frozen layout, whose nets new cones may reuse")
parser.add_argument("--check", action="store_true",
                    help="the first netlist is the ECO layout's: report every pin that is not proved equal to the patched netlist's")
parser.add_argument("--budget", type=int, default=20000, help="conflicts that the SAT solver may spend on one proof")
args = parser.parse_args()

# pin directions of every master
directions = defaultdict(dict)
for path in args.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
if not directions:
    raise SystemExit("FAIL no LEF macros read")

# output functions of the cells, as Python expressions on their input pins
functions = defaultdict(dict)
codes = defaultdict(dict)
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if text == "0":
                    code = "0"
                elif text == "1":
                    code = "MASK"
                else:
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(code, f"{cell}.{pin}", "eval")
                codes[cell][pin] = code
if not functions:
    raise SystemExit("FAIL no Liberty functions read")
MASK = (1 << args.patterns) - 1

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\s*\d+\s*\])?"
reference = re.compile(NAME)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")
declaration = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
instance = re.compile(r"^(\w+)\s+(" + NAME + r")\s*\((.*)\)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind, _, high, low, names = match.groups()
            if kind in ("input", "output"):
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
            continue
        match = instance.match(statement)
        if not match:
            raise SystemExit(f"FAIL {path}: statement not understood: {statement[:120]}")
        master, name, pins = match.groups()
        if master not in directions:
            raise SystemExit(f"FAIL {path}: no LEF for {master}")
        nets = {}
        for pin, value in connection.findall(pins):
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(item) for item in reference.findall(value[1:-1])]
                for index, net in enumerate(reversed(bits)):
                    nets[f"{pin}[{index}]"] = net
            else:
                nets[pin] = clean(value)
        cells[clean(name)] = (master, nets)
    return ports, cells


def kind_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


def boundary(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")) or master.startswith("fake")


def pin_direction(master, pin):
    return directions[master].get(pin, directions[master].get(re.sub(r"\[\d+\]$", "", pin)))


def draw(leaf):
    return random.Random(leaf).getrandbits(args.patterns)


SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name, None)
        for name, (master, nets) in self.cells.items():
            for pin, net in nets.items():
                direction = pin_direction(master, pin)
                if direction is None:
                    raise SystemExit(f"FAIL {name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def boundary_cell(self, name):
        return boundary(self.cells[name][0])

    def input_pin(self, master, pin):
        return pin_direction(master, pin) != "OUTPUT"

    def function_code(self, master, pin):
        if pin not in codes[master]:
            raise SystemExit(f"FAIL no function for {master} pin {pin}")
        return codes[master][pin]

    # structure of a net's fan-in, by function and leaves (sizes, thresholds, buffers and inverter pairs left out),
    # and its values under random patterns at the leaves, which are drawn by leaf name alike in both netlists
    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = ("open", 0)
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[current] = ("port:" + source[1], draw("port:" + source[1]))
                stack.pop()
                continue
            _, name, pin = source
            master, nets = self.cells[name]
            kind = kind_of(master)
            if boundary(master):
                leaf = f"leaf:{name}:{pin}"
                self.memo[current] = (leaf, draw(leaf))
                stack.pop()
                continue
            ins = [(p, n) for p, n in nets.items() if pin_direction(master, p) != "OUTPUT"]
            missing = [n for _, n in ins if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if pin not in functions[master]:
                raise SystemExit(f"FAIL no function for {master} pin {pin}")
            value = eval(functions[master][pin], {"MASK": MASK}, {"v": {p: self.memo[n][1] for p, n in ins}}) & MASK
            if kind in ("TIELO", "TIEHI"):
                structure = kind
            elif kind.startswith(("BUF", "HB")):
                structure = self.memo[ins[0][1]][0]
            elif kind.startswith("INV"):
                inner = self.memo[ins[0][1]][0]
                structure = inner[1:] if inner.startswith("~") else "~" + inner
            else:
                if kind.startswith(SYMMETRIC):
                    parts = sorted(self.memo[n][0] for _, n in ins)
                else:
                    parts = [f"{p}={self.memo[n][0]}" for p, n in sorted(ins)]
                text = f"{kind}.{pin}(" + ",".join(parts) + ")"
                structure = hashlib.sha1(text.encode()).hexdigest()
            self.memo[current] = (structure, value)
        return self.memo[net]

    def signature(self, net):
        return self.evaluate(net)[0]

    def values(self, net):
        return self.evaluate(net)[1]

    # every pin whose cone is compared: inputs of registers, clock gates and macros, and output ports
    def endpoints(self):
        found = {}
        for name, (master, nets) in self.cells.items():
            if not boundary(master):
                continue
            for pin, net in nets.items():
                if pin_direction(master, pin) == "OUTPUT":
                    continue
                found[(name, pin)] = net
        for name, kind in self.ports.items():
            if kind == "output":
                found[("port", name)] = name
        return found


frozen = Netlist(args.frozen)
patched = Netlist(args.patched)

# The layout against the patched netlist: every pin of a register, clock gate or macro, and every output, first
# under random patterns and then by a SAT proof, with the layout's nets swept against the patched netlist's.
if args.check:
    layout_points = frozen.endpoints()
    prover = Prover(patched, MASK, args.budget)
    compared = 0
    differ = []
    for key, net in sorted(patched.endpoints().items()):
        if (key[0] == "port" and key[1].startswith("scan_out")) or key[1] in CLOCK_PINS:
            continue
        compared += 1
        if key not in layout_points:
            differ.append(f"FAIL {key[0]}/{key[1]} is not in the layout")
        elif frozen.values(layout_points[key]) != patched.values(net):
            differ.append(f"FAIL {key[0]}/{key[1]} differs from the patched netlist under random patterns")
        else:
            proof = prover.prove(frozen, layout_points[key], patched, net)
            if proof is not True:
                differ.append(f"FAIL {key[0]}/{key[1]} " + ("differs from the patched netlist" if proof is False
                                                              else "is not proved equal to the patched netlist"))
    summary = (f"agreement: {compared} pins compared under {args.patterns} random patterns and proved by SAT, "
               f"{len(differ)} differ or are not proved; {prover.summary()}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(differ + [summary]) + "\n")
    for line in differ[:20]:
        print(line)
    print(summary)
    raise SystemExit(1 if differ else 0)


old_points = frozen.endpoints()
new_points = patched.endpoints()

added = sorted(name for name, (master, _) in patched.cells.items() if boundary(master) and name not in frozen.cells)
removed = sorted(name for name, (master, _) in frozen.cells.items() if boundary(master) and name not in patched.cells)
for name in set(patched.cells) & set(frozen.cells):
    new_master, old_master = patched.cells[name][0], frozen.cells[name][0]
    if boundary(new_master) != boundary(old_master) or (boundary(new_master) and kind_of(new_master) != kind_of(old_master)):
        raise SystemExit(f"FAIL {name} is {old_master} in the frozen netlist and {new_master} in the patched one")

# A pin whose fan-in has the frozen structure keeps its cone. One whose structure differs keeps it only where
# its values agree under every random pattern and a SAT proof finds it equal to the frozen pin; a pin that the
# proof finds different, or cannot decide within its budget, is rebuilt.
prover = Prover(frozen, MASK, args.budget)
changed = []
clock_changes = []
restructured = set()
refuted = []
undecided = []
for key, net in sorted(new_points.items()):
    if key[0] == "port" and key[1].startswith("scan_out"):
        continue
    if key[0] in added:
        continue
    old_net = old_points.get(key)
    if old_net is not None and frozen.signature(old_net) == patched.signature(net):
        continue
    if old_net is not None and frozen.values(old_net) == patched.values(net):
        proof = prover.prove(patched, net, frozen, old_net)
        if proof is True:
            restructured.add(key)
            continue
        (refuted if proof is False else undecided).append(key)
    if key[1] in CLOCK_PINS:
        if patched.cells[key[0]][0].startswith("fake"):
            raise SystemExit(f"FAIL the clock of macro {key[0]} changes, which the ECO does not follow")
        clock_changes.append(key)
    else:
        changed.append(key)
for key in old_points:
    if key not in new_points and key[0] not in removed:
        raise SystemExit(f"FAIL pin {key[0]}/{key[1]} of the frozen netlist is not in the patched one")

# Every pin and net that a removed register reaches loses a leaf, whatever its values say, in the frozen
# netlist and in the frozen layout, whose repairs may have taken the register into other cones.
def fanout(netlist):
    pins = set()
    stack = [net for name in removed if name in netlist.cells for pin, net in netlist.cells[name][1].items()
             if pin_direction(netlist.cells[name][0], pin) == "OUTPUT"]
    nets = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.cells[name]
            if boundary(master):
                if pin not in ("SI", "SE"):
                    pins.add((name, pin))
            else:
                stack.extend(other for other_pin, other in connections.items() if pin_direction(master, other_pin) == "OUTPUT")
        if netlist.ports.get(net) == "output":
            pins.add(("port", net))
    return pins, nets


layout = Netlist(args.layout) if args.layout else None
reached, _ = fanout(frozen)
layout_tainted = set()
if layout:
    layout_reached, layout_tainted = fanout(layout)
    reached |= layout_reached
for key in sorted(reached):
    if key in new_points and key not in changed and key not in clock_changes and key[0] not in added:
        if key[1] in CLOCK_PINS:
            clock_changes.append(key)
        else:
            changed.append(key)
        restructured.discard(key)


# where a cone ends: a port, an output of a register, clock gate or macro, or a tie
def leaf_of(net):
    source = patched.driver.get(net)
    if source is None:
        raise SystemExit(f"FAIL net {net} of the patched netlist has no driver")
    if source[0] == "port":
        return ["port", source[1]]
    _, name, pin = source
    master = patched.cells[name][0]
    if boundary(master):
        return ["pin", name, pin]
    if kind_of(master) in ("TIELO", "TIEHI"):
        return ["tie", master]
    return None


# A net of the frozen layout serves a new cone where its values equal the new net's under the random patterns
# and a SAT proof finds the two equal. The layout's own netlist decides, not the synthesized one, because the
# repairs of the flow moved inverters across nets and so left some synthesized names on the complement.
reuse = {}
by_values = defaultdict(list)
reuse_refuted = 0
if layout:
    for net, (kind, name, pin) in layout.driver.items():
        master = layout.cells[name][0] if kind == "cell" else ""
        if kind != "cell" or boundary(master) or kind_of(master) in ("TIELO", "TIEHI") or net in layout_tainted:
            continue
        value = layout.values(net)
        if value not in (0, MASK) and len(by_values[value]) < 4:
            by_values[value].append((net, name, pin))


def proved_reuse(net):
    global reuse_refuted
    for candidate in by_values.get(patched.values(net), []):
        if prover.prove(patched, net, layout, candidate[0]) is True:
            return candidate
        reuse_refuted += 1
    return None

roots = [new_points[key] for key in changed]
for name in added:
    master, nets = patched.cells[name]
    for pin, net in nets.items():
        if pin_direction(master, pin) != "OUTPUT" and pin not in CLOCK_PINS:
            roots.append(net)

gates = {}
drivers = {}
stack = list(dict.fromkeys(roots))
while stack:
    net = stack.pop()
    if net in drivers:
        continue
    leaf = leaf_of(net)
    if leaf is not None:
        drivers[net] = leaf
        continue
    _, name, pin = patched.driver[net]
    drivers[net] = ["gate", name, pin]
    candidate = proved_reuse(net) if layout else None
    if candidate:
        reuse[net] = candidate
    if name in gates:
        continue
    master, nets = patched.cells[name]
    gates[name] = master
    for other_pin, other in nets.items():
        if pin_direction(master, other_pin) != "OUTPUT":
            stack.append(other)


def tcl(text):
    return "{" + text + "}"


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_of(name):
    master, nets = patched.cells[name]
    clock = nets.get("CLK")
    if clock is None:
        return ["none"]
    signature = patched.signature(clock)
    inverted = signature.startswith("~")
    signature = signature.lstrip("~")
    if signature.startswith("port:"):
        return ["port", signature[5:], int(inverted)]
    if signature.startswith("leaf:"):
        return ["gate", db_name(signature.split(":")[1]), int(inverted)]
    raise SystemExit(f"FAIL clock of {name} is not a port or a clock gate")


with open(args.tcl, "w") as out:
    out.write(f"# written by eco/cones.py from {args.frozen} and {args.patched}\n")
    out.write(f"set eco_prefix {args.prefix}\n")
    out.write("set eco_added {\n")
    for name in added:
        master, nets = patched.cells[name]
        pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in nets.items() if pin not in CLOCK_PINS)
        out.write(f"  {tcl(db_name(name))} {tcl(master)} {tcl(' '.join(map(str, clock_of(name))))} {tcl(pins)}\n")
    out.write("}\n")
    out.write("set eco_removed {\n")
    for name in removed:
        out.write(f"  {tcl(db_name(name))}\n")
    out.write("}\n")
    out.write("set eco_endpoints {\n")
    for key in changed:
        kind = "port" if key[0] == "port" else "pin"
        target = key[1] if kind == "port" else db_name(key[0])
        pin = "" if kind == "port" else key[1]
        out.write(f"  {kind} {tcl(target)} {tcl(pin)} {tcl(new_points[key])}\n")
    out.write("}\n")
    out.write("set eco_clock_changes {\n")
    for name, pin in clock_changes:
        out.write(f"  {tcl(db_name(name))} {tcl(' '.join(map(str, clock_of(name))))}\n")
    out.write("}\n")
    out.write("set eco_drivers {\n")
    for net, source in sorted(drivers.items()):
        if source[0] == "gate":
            source = ["gate", db_name(source[1]), source[2]]
        elif source[0] == "pin":
            source = ["pin", db_name(source[1]), source[2]]
        text = " ".join(tcl(item) for item in source)
        out.write(f"  {tcl(net)} {tcl(text)}\n")
    out.write("}\n")
    out.write("set eco_reuse {\n")
    for net, (old_net, old_name, old_pin) in sorted(reuse.items()):
        out.write(f"  {tcl(net)} {tcl(tcl(db_name(old_net)) + ' ' + tcl(db_name(old_name)) + ' ' + tcl(old_pin))}\n")
    out.write("}\n")
    out.write("set eco_gates {\n")
    for name, master in sorted(gates.items()):
        nets = patched.cells[name][1]
        pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in nets.items())
        out.write(f"  {tcl(db_name(name))} {tcl(master + ' ' + tcl(pins))}\n")
    out.write("}\n")

units = Counter(key[0].split(".")[0] if key[0] != "port" else "ports" for key in changed)
print(f"cones: {len(new_points)} pins compared, {len(changed)} changed, {len(clock_changes)} clock pins changed, "
      f"{len(restructured)} restructured and proved equal, {len(refuted)} with equal random-pattern values shown "
      f"to differ, {len(undecided)} undecided and rebuilt")
print(f"cones: registers {len(added)} added, {len(removed)} removed")
print(f"cones: {len(gates)} cells in the patched cones, {len(reuse)} of their nets proved equal to a net of the "
      f"frozen layout, {reuse_refuted} candidates with equal random-pattern values not proved")
print(f"cones: {prover.summary()}")
for key in refuted:
    print(f"refuted {key[0]}/{key[1]}")
for key in undecided:
    print(f"undecided {key[0]}/{key[1]}")
for unit, count in sorted(units.items()):
    print(f"changed in {unit}: {count}")
for key in changed:
    print(f"changed {key[0]}/{key[1]}")
for name in added:
    print(f"added {name}")
for name in removed:
    print(f"removed {name}")
