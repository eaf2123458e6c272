#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("include")
args = parser.parse_args()

# cells of the netlist, with each net's readers
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = {}
readers = {}
with open(args.netlist) as source:
    text = source.read()
for item in text[text.index(");") + 2:].split(";"):
    match = statement.match(item)
    if not match or match.group(1) in ("input", "output", "wire", "assign", "inout"):
        continue
    master, name, pins = match.groups()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    name = name.lstrip("\\")
    connections = dict(pin.findall(pins))
    cells[name] = (master, connections)
    for port, net in connections.items():
        readers.setdefault(net, []).append((name, port))

# chains as the layout reported them
chains = {}
with open(args.report) as report:
    for line in report:
        words = line.split()
        if len(words) == 6 and words[0] == "chain":
            chains[int(words[1])] = {
                "clock": words[2],
                "length": int(words[3]),
                "first": words[4].replace("\\", ""),
                "last": words[5].replace("\\", ""),
            }
if not chains:
    raise SystemExit(f"FAIL no chains in {args.report}")


BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


# next stage of a chain: the scan inputs and scan outputs that a net reaches
# through buffers and inverters, each with its inversion
def reached(net):
    found = []
    pending = [(net, 0)]
    while pending:
        net, inverts = pending.pop()
        if net.startswith("scan_out["):
            found.append((net, inverts))
        for cell, port in readers.get(net, []):
            master, connections = cells[cell]
            if port == "SI":
                found.append((cell, inverts))
            elif port == "A" and master.startswith(BUFFERS + INVERTERS) and "Y" in connections:
                pending.append((connections["Y"], inverts ^ master.startswith(INVERTERS)))
    return found


# half periods: scan_in changes at 0.2 of a cycle, rising edges fall on odd
# half periods and falling edges on even ones, scan_out is sampled at 0.8
def capture(time, falling):
    edge = int(time) + 1
    if (edge % 2 == 0) != falling:
        edge += 1
    return edge


problems = []
results = {}
for index in sorted(chains):
    chain = chains[index]
    label = f"chain {index} {chain['clock']}"
    flops = []
    inverts = 0
    time = 0.2
    net = f"scan_in[{index}]"
    end = None
    while end is None:
        found = reached(net)
        if len(found) != 1:
            end = f"{net} reaches {len(found)} scan inputs or outputs"
            break
        target, inverted = found[0]
        inverts ^= inverted
        if target == f"scan_out[{index}]":
            end = "port"
            break
        if target.startswith("scan_out["):
            end = f"{net} reaches {target}"
            break
        master, connections = cells[target]
        if not master.startswith("SDF") or target in flops:
            end = f"{target} ({master}) is no scan flop or is met twice"
            break
        flops.append(target)
        inverts ^= 1
        time = capture(time, master.startswith("SDFL"))
        net = connections.get("QN", "")

    latency = 0
    while 2 * latency + 0.8 < time:
        latency += 1
    results[index] = {"inverts": inverts if end == "port" else -1, "latency": latency}

    if end != "port":
        problems.append(f"FAIL {label}: traced from scan_in over {len(flops)} flops, then {end}")
    elif len(flops) != chain["length"]:
        problems.append(f"FAIL {label}: {len(flops)} flops between the ports, {chain['length']} reported")
    elif flops[0] != chain["first"] or flops[-1] != chain["last"]:
        problems.append(f"FAIL {label}: ends {flops[0]} and {flops[-1]}, reported {chain['first']} and {chain['last']}")
    else:
        print(f"{label}: {len(flops)} flops, {'inverting' if inverts else 'not inverting'}, {latency} shifts")

scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
chained = sum(chain["length"] for chain in chains.values())
if scan_flops != chained:
    problems.append(f"FAIL {scan_flops} scan flops in the netlist, {chained} in the chains")

# settings of the shift simulation, in chain order; a broken chain keeps its
# reported length and may come out either way
count = max(chains) + 1
with open(args.include, "w") as out:
    latencies = [results[index]["latency"] if index in results and results[index]["inverts"] >= 0
                 else chains.get(index, {}).get("length", 0) for index in range(count)]
    inverts = [results.get(index, {}).get("inverts", -1) for index in range(count)]
    out.write(f"localparam int CHAINS = {count};\n")
    out.write(f"localparam int CHAIN_SHIFTS [CHAINS] = '{{{', '.join(map(str, latencies))}}};\n")
    out.write(f"localparam int CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")

for problem in problems:
    print(problem)
print(f"scan chain trace: {len(chains) - len([p for p in problems if p.startswith('FAIL chain')])} of {len(chains)} chains match the report")
raise SystemExit(1 if problems else 0)
