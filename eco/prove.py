# Proofs of equal nets for eco/cones.py. Each netlist's cells become clauses (Tseitin) in one incremental SAT
# solver, with the cones' leaves (ports, and the outputs of registers, clock gates and macros) shared by name.
# Nets of the netlists under comparison are swept against a reference netlist on the way up: a net whose
# random-pattern values match a reference net is proved equal to it and then shares its literal, so that the
# proof of a pin only has to reason about the cells where the two netlists really differ.
import ast

from pysat.solvers import Solver

TRUE = 1
FALSE = -1


class Prover:
    def __init__(self, reference, mask, budget=20000):
        self.reference = reference
        self.mask = mask
        self.budget = budget
        self.solver = Solver(name="cadical195")
        self.top = 1
        self.solver.add_clause([TRUE])
        self.leaves = {}
        self.ands = {}
        self.literals = {}
        self.trees = {}
        self.index = None
        self.calls = 0
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def new(self):
        self.top += 1
        return self.top

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    def AND(self, a, b):
        if a == FALSE or b == FALSE or a == -b:
            return FALSE
        if a == TRUE or a == b:
            return b
        if b == TRUE:
            return a
        key = (min(a, b), max(a, b))
        if key not in self.ands:
            v = self.new()
            self.solver.add_clause([-v, a])
            self.solver.add_clause([-v, b])
            self.solver.add_clause([v, -a, -b])
            self.ands[key] = v
        return self.ands[key]

    def XOR(self, a, b):
        if a in (TRUE, FALSE):
            return -b if a == TRUE else b
        if b in (TRUE, FALSE):
            return -a if b == TRUE else a
        if a == b:
            return FALSE
        if a == -b:
            return TRUE
        # as two levels of AND, so that equal structures share their literals
        return -self.AND(-self.AND(a, -b), -self.AND(-a, b))

    # the cell function's expression, as written by cones.py for its simulation
    def tree(self, master, pin, code):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = ast.parse(code, mode="eval").body
        return self.trees[key]

    def expression(self, node, pins):
        if isinstance(node, ast.BinOp):
            left = self.expression(node.left, pins)
            right = self.expression(node.right, pins)
            if isinstance(node.op, ast.BitAnd):
                return self.AND(left, right)
            if isinstance(node.op, ast.BitOr):
                return -self.AND(-left, -right)
            if isinstance(node.op, ast.BitXor):
                return self.XOR(left, right)
        elif isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.expression(node.operand, pins)
        elif isinstance(node, ast.Subscript):
            return pins[node.slice.value]
        elif isinstance(node, ast.Name) and node.id == "MASK":
            return TRUE
        elif isinstance(node, ast.Constant) and node.value == 0:
            return FALSE
        raise SystemExit(f"FAIL cell function not understood: {ast.dump(node)}")

    # one reference net for each value and its complement
    def build_index(self):
        self.index = {}
        netlist = self.reference
        for net, source in netlist.driver.items():
            if source[0] != "cell" or netlist.boundary_cell(source[1]):
                continue
            value = netlist.values(net)
            if value in (0, self.mask):
                continue
            self.index.setdefault(value, (net, 1))
            self.index.setdefault(value ^ self.mask, (net, -1))

    def literal(self, netlist, net, sweep=True):
        memo = self.literals.setdefault(id(netlist), {})
        sweep = sweep and netlist is not self.reference
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                memo[current] = FALSE
                stack.pop()
                continue
            if source[0] == "port":
                memo[current] = self.leaf("port:" + source[1])
                stack.pop()
                continue
            _, name, pin = source
            master, nets = netlist.cells[name]
            if netlist.boundary_cell(name):
                memo[current] = self.leaf(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            ins = [(p, n) for p, n in nets.items() if netlist.input_pin(master, p)]
            missing = [n for _, n in ins if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            value = self.expression(self.tree(master, pin, netlist.function_code(master, pin)),
                                    {p: memo[n] for p, n in ins})
            if sweep:
                value = self.merge(netlist, current, value)
            memo[current] = value
        return memo[net]

    def merge(self, netlist, net, value):
        if self.index is None:
            self.build_index()
        found = self.index.get(netlist.values(net))
        if found is None:
            return value
        other = self.literal(self.reference, found[0]) * found[1]
        if other == value or self.equal(value, other) is not True:
            return value
        return other

    # True where a and b are equal under every input, False where they differ, None where the budget ran out
    def equal(self, a, b):
        if a == b:
            return True
        if a == -b:
            return False
        difference = self.XOR(a, b)
        if difference == FALSE:
            return True
        self.calls += 1
        self.solver.conf_budget(self.budget)
        result = self.solver.solve_limited(assumptions=[difference])
        if result is False:
            self.proved += 1
            self.solver.add_clause([-difference])
            return True
        if result is True:
            self.refuted += 1
            return False
        self.undecided += 1
        return None

    def prove(self, first, first_net, second, second_net):
        return self.equal(self.literal(first, first_net), self.literal(second, second_net))

    def summary(self):
        return (f"{self.calls} SAT calls: {self.proved} proved equal, {self.refuted} shown to differ, "
                f"{self.undecided} undecided within {self.budget} conflicts")
