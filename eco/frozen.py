#!/usr/bin/env python3
import argparse
import hashlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("start", help="final DEF of the frozen layout")
parser.add_argument("final", help="final DEF of the ECO")
parser.add_argument("changes", help="cells that the patch stage removed and registers that it added")
parser.add_argument("toml", help="the [frozen] exceptions and goals for sign-off")
args = parser.parse_args()


# the lines of one section of a DEF, between its heading and its END
def section(path, heading):
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if not inside:
                inside = line.startswith(heading + " ")
                continue
            if line.startswith("END " + heading):
                return
            yield line


# each signal net's pins and wiring, as one digest
def nets(path):
    found = {}
    name = None
    digest = None
    for line in section(path, "NETS"):
        words = line.split()
        if words and words[0] == "-" and name is None:
            name = words[1]
            digest = hashlib.sha1()
        if name is not None:
            digest.update(" ".join(words).encode())
            if line.rstrip().endswith(";"):
                found[name] = digest.hexdigest()
                name = None
    if not found:
        raise SystemExit(f"FAIL no nets in {path}")
    return found


# the cells of a DEF, by name
def components(path):
    found = set()
    for line in section(path, "COMPONENTS"):
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            found.add(words[1].replace("\\", ""))
    if not found:
        raise SystemExit(f"FAIL no components in {path}")
    return found


before = nets(args.start)
after = nets(args.final)
rerouted = sum(1 for name, digest in after.items() if before.get(name) != digest)
gone = sum(1 for name in before if name not in after)

removed = []
added = []
with open(args.changes) as changes:
    for line in changes:
        kind, name = line.split(None, 1)
        name = name.strip().replace("\\", "")
        if kind == "removed":
            removed.append(name)
        elif kind in ("register", "clocked"):
            added.append(name)
        elif kind != "added":
            raise SystemExit(f"FAIL {args.changes}: {line.strip()}")
registers = sum(1 for line in open(args.changes) if line.split()[0] == "register")

# the counts for the goals come from the two layouts, so that the cells that the route stage adds (buffers of
# its repair, delay cells for hold, buffers that take new loads off frozen paths) count too; fill is left out
start_cells = components(args.start)
final_cells = components(args.final)
fill = re.compile(r"^(FILLER|TAP|DECAP|PHY)")
cells_added = sum(1 for name in final_cells - start_cells if not fill.match(name))
cells_gone = sorted(name for name in start_cells - final_cells if not fill.match(name))
if sorted(removed) != cells_gone:
    raise SystemExit(f"FAIL {len(cells_gone)} cells of the frozen layout are gone from the final one, "
                     f"where the patch stage removed {len(removed)}")


def quoted(names):
    return "[" + ", ".join('"' + name.replace('"', '\\"') + '"' for name in names) + "]"


with open(args.toml, "w") as out:
    out.write(f"# written by eco/frozen.py from {args.changes}, {args.start} and {args.final}\n")
    out.write("[frozen]\n")
    out.write(f"except = {quoted(removed + added)}\n")
    out.write('reason = "the ECO removes the cells of the old cones that nothing reads any more, and puts its new registers, '
              'and any whose clock the patch changes, on clock leaves of nearby frozen registers"\n\n')
    for figure, value in (("cells_added", cells_added), ("cells_removed", len(removed)), ("nets_rerouted", rerouted + gone)):
        out.write(f'[[goal]]\nfigure = "{figure}"\nmax = {value}\n\n')

print(f"frozen: {cells_added} cells added, {len(removed)} removed, {registers} of the added are registers, "
      f"{len(added) - registers} frozen registers on another clock")
print(f"frozen: {rerouted} nets with other pins or wires, {gone} nets gone, of {len(before)} in the frozen layout")
