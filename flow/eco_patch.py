# Usage: eco_patch.py RELEASED.v PATCHED.v TOP PATCH.tcl EXCLUDED_PORTS LIB...
#
# Writes the gates of every cone that differs between the released netlist and
# the patched one as a Tcl patch for flow/functional_eco.tcl. Cones are told
# apart by random simulation of both netlists, with the same bits on every
# register output and input port, and by a SAT solver where a cone reads new
# logic. Gate and net names do not matter.

import fnmatch
import gzip
import hashlib
import os
import re
import subprocess
import sys


# LIBERTY
def read_library(paths):
    """Pin directions and output functions of every cell, and which cells hold state"""
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    directions[cell] = {}
                    functions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
                if match:
                    sequential.add(cell)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    return BusDirections(directions), functions, sequential


class BusDirections(dict):
    """Pin directions by cell, where a bus pin's bit takes the bus's direction"""
    def __getitem__(self, cell):
        return BitDirections(dict.__getitem__(self, cell))


class BitDirections(dict):
    def get(self, pin, default=None):
        if pin in self:
            return dict.__getitem__(self, pin)
        return dict.get(self, re.sub(r"\[\d+\]$", "", pin), default)


def python_expression(function):
    """A Liberty function as a Python expression over integers used as bit vectors"""
    if "^" in function:
        raise SystemExit(f"function {function}: XOR is not handled")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b(\w+)\b", r"pins['\1']", expression)
    return compile(expression, function, "eval")


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"{path}: module {top} not found")
    body = module.group(1)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        aliases[normal(left)] = normal(right)
    body = re.sub(r"\bassign\s+[^;]*;", "", body)
    widths = {}
    for high, low, names in re.findall(r"\b(?:input|output|inout|wire)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", body):
        for name in names.split(","):
            widths[normal(name)] = (int(high), int(low))
    cells = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", pins.strip()):
            net = net.strip()
            # A bus pin takes a concatenation, MSB first, or a whole bus
            if net.startswith("{"):
                bits = [normal(bit) for bit in net.strip("{}").split(",")]
            elif normal(net) in widths:
                high, low = widths[normal(net)]
                step = -1 if high >= low else 1
                bits = [f"{normal(net)}[{bit}]" for bit in range(high, low + step, step)]
            else:
                connections[pin] = normal(net)
                continue
            for index, bit in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[normal(name)] = (master, connections)
    return ports, cells, aliases


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


# Every leaf gets the same random bits in both netlists, from its name and
# the round. Sixteen rounds of 4096 even patterns find a change that only one
# address of a register map shows. Each round adds 1024 patterns in which a
# leaf is one with probability 1/16 and 1024 with 15/16, so that a wide OR or
# AND, such as a seed's zero test, toggles and its released net can be taken.
EVEN = 4096
BIASED = 1024
WIDTH = EVEN + 2 * BIASED
ROUNDS = 16
MASK = (1 << WIDTH) - 1
current_round = [0]
counterexamples = []


def random_bits(seed, count):
    bits = b""
    block = 0
    while len(bits) * 8 < count:
        bits += hashlib.sha256(seed + block.to_bytes(4, "little")).digest()
        block += 1
    return int.from_bytes(bits, "little") & ((1 << count) - 1)


def leaf_bits(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] == "1'b1" else 0
    seed = repr((current_round[0], leaf)).encode()
    if current_round[0] == "solver":
        # The solver's counterexamples in the low bits, random bits above
        bits = random_bits(seed, WIDTH)
        for index, pattern in enumerate(counterexamples):
            if leaf in pattern:
                bits = bits & ~(1 << index) | pattern[leaf] << index
        return bits
    draws = [random_bits(seed + bytes([draw]), BIASED) for draw in range(1, 9)]
    sparse = draws[0] & draws[1] & draws[2] & draws[3]
    dense = draws[4] | draws[5] | draws[6] | draws[7]
    return random_bits(seed, EVEN) | sparse << EVEN | dense << (EVEN + BIASED)


class Netlist:
    def __init__(self, path, top, library, renames=None):
        self.ports, self.cells, self.aliases = read_netlist(path, top)
        for old, new in (renames or {}).items():
            if old not in self.cells:
                raise SystemExit(f"{path}: bound spare {old} is missing")
            self.cells[new] = self.cells.pop(old)
        self.directions, self.functions, self.sequential = library
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.directions:
                raise SystemExit(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if not net:
                    continue
                direction = self.directions[master].get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction != "input":
                    raise SystemExit(f"{path}: pin {pin} of {master} has no direction")
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        self.values = {}
        self.compiled = {}

    def rename(self, old, new):
        self.cells[new] = self.cells.pop(old)
        for net, (cell, pin) in list(self.driver.items()):
            if cell == old:
                self.driver[net] = (new, pin)

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return master in self.sequential or master.startswith("TIE") \
            or not any(d == "input" for d in self.directions[master].values()) \
            or not self.functions[master]

    def is_register(self, name):
        return self.is_leaf_cell(name) and not self.cells[name][0].startswith("TIE")

    def leaf(self, net):
        """The leaf that drives a net, or None for a combinational gate"""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        if cell == "":
            return ("port", pin)
        master = self.cells[cell][0]
        if master.startswith("TIEHI"):
            return ("const", "1'b1")
        if master.startswith("TIELO"):
            return ("const", "1'b0")
        if self.is_leaf_cell(cell):
            return ("register", cell, pin)
        return None

    def value(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf_bits(leaf)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_expression(self.functions[master][pin])
            bound = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {"pins": bound}) & MASK
            stack.pop()
        return self.values[net]

    def points(self):
        """Every register or macro input and output port, with the net on it"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_register(name):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "input" and pin != "CLK" and net:
                    found[("pin", name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[("port", port)] = port
        return found


# MITER
# Both cones in CNF, one variable a net and the leaves shared, with their
# outputs required to differ. z3 finds it satisfiable where they can differ.
def differs(first, first_net, second, second_net, path, model=None):
    variables = {}
    clauses = []

    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    def encode(netlist, net, tag):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        stack = [net]
        done = set()
        while stack:
            current = stack.pop()
            if current in done:
                continue
            done.add(current)
            leaf = netlist.leaf(current)
            if leaf is not None:
                own = variable((tag, current))
                if leaf[0] == "const":
                    clauses.append([own if leaf[1] == "1'b1" else -own])
                    continue
                shared = variable(("leaf", leaf))
                clauses.append([-shared, own])
                clauses.append([shared, -own])
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = sorted((p, n) for p, n in pins.items() if netlist.directions[master].get(p) == "input")
            code = python_expression(netlist.functions[master][pin])
            output = variable((tag, current))
            input_variables = [variable((tag, n)) for _, n in inputs]
            for row in range(1 << len(inputs)):
                bound = {p: (row >> index) & 1 for index, (p, _) in enumerate(inputs)}
                value = eval(code, {"pins": bound}) & 1
                clause = [-v if (row >> index) & 1 else v for index, v in enumerate(input_variables)]
                clause.append(output if value else -output)
                clauses.append(clause)
            stack.extend(n for _, n in inputs)
        return variable((tag, net))

    left = encode(first, first_net, "first")
    right = encode(second, second_net, "second")
    miter = variable("miter")
    clauses += [[-miter, left, right], [-miter, -left, -right], [miter, -left, right], [miter, left, -right], [miter]]
    with open(path, "w") as out:
        out.write(f"p cnf {len(variables)} {len(clauses)}\n")
        out.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
    answer = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True).stdout.splitlines()
    verdict = [line for line in answer if line in ("s SATISFIABLE", "s UNSATISFIABLE")]
    if len(verdict) != 1:
        raise SystemExit(f"z3 gave no answer on {path}")
    if model is not None and verdict[0] == "s SATISFIABLE":
        leaves = {number: key[1] for key, number in variables.items() if isinstance(key, tuple) and key[0] == "leaf"}
        for line in answer:
            if line.startswith("v "):
                for literal in map(int, line.split()[1:]):
                    if abs(literal) in leaves:
                        model[leaves[abs(literal)]] = int(literal > 0)
    return verdict[0] == "s SATISFIABLE"


def ones(value):
    return bin(value).count("1")


def free_spares(netlist, bound=()):
    """The released spare cells (spare_g<N>_*), each checked to be free: every
    input of a gate and each flop's D on a tie cell of its group, no output
    read but a flop's scan output on its way to the next scan input. Spares
    that an earlier metal-only ECO bound are logic like any other."""
    groups = {}
    for name in netlist.cells:
        match = re.match(r"spare_g(\d+)_", name)
        if match and name not in bound:
            groups.setdefault(match.group(1), []).append(name)
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net and netlist.directions[master].get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    for port, kind in netlist.ports.items():
        if kind == "output":
            loads.setdefault(port, []).append(("", port))

    def scan_only(net):
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in loads.get(current, []):
                if cell == "" and pin.startswith("scan_out"):
                    continue
                master = netlist.cells[cell][0] if cell else ""
                if pin == "SI" and master.startswith("SDF") or pin == "D" and cell.startswith("scan_lockup_"):
                    continue
                if re.match(r"(BUF|HB)", master) and pin == "A":
                    stack.append(netlist.cells[cell][1].get("Y"))
                    continue
                return False
        return True

    spares = set()
    for group, names in sorted(groups.items()):
        ties = set()
        for name in names:
            master, pins = netlist.cells[name]
            if master.startswith("TIE"):
                ties.update(net for net in pins.values() if net)
        for name in names:
            master, pins = netlist.cells[name]
            if master.startswith("TIE"):
                readers = [cell for net in pins.values() if net for cell, _ in loads.get(net, [])]
                if any(not cell.startswith(f"spare_g{group}_") for cell in readers):
                    raise SystemExit(f"spare tie cell {name} drives a cell outside its group")
                spares.add(name)
                continue
            flop = master.startswith("SDF")
            for pin, net in pins.items():
                direction = netlist.directions[master].get(pin)
                if direction == "input" and not (flop and pin in ("SI", "SE", "CLK")) and net not in ties:
                    raise SystemExit(f"spare {name} is in use: its pin {pin} is on {net}, not on a tie cell of its group")
                if direction == "output" and net and loads.get(net) and not (flop and scan_only(net)):
                    raise SystemExit(f"spare {name} is in use: its output {pin} drives {net}")
            spares.add(name)
    return spares


def read_bound(path):
    """Spares bound by an earlier metal-only ECO, a line each: the spare and
    the register that it holds, or '-' for a gate"""
    bound, renames = set(), {}
    if path:
        for line in open(path):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"{path}: line not understood: {line.strip()}")
            bound.add(fields[0])
            if fields[1] != "-":
                renames[fields[0]] = fields[1]
    return bound, renames


def driven_netlist(released, patched, net, function):
    """The released netlist with the loads of one net moved to a copy of a
    patched net's cone, for the solver, or None where that cone reads a new
    register"""
    merged = Netlist.__new__(Netlist)
    merged.ports, merged.aliases = released.ports, released.aliases
    merged.directions, merged.functions, merged.sequential = released.directions, released.functions, released.sequential
    merged.values, merged.compiled = {}, released.compiled
    merged.cells = {}
    for name, (master, pins) in released.cells.items():
        if net in pins.values() and not any(n == net and released.directions[master].get(p) == "output"
                                            for p, n in pins.items()):
            pins = {p: (f"driven:{function}" if n == net else n) for p, n in pins.items()}
        merged.cells[name] = (master, pins)
    merged.driver = dict(released.driver)

    def mapped(patched_net):
        leaf = patched.leaf(patched_net)
        if leaf is None:
            return f"driven:{patched_net}"
        if leaf[0] == "register":
            if leaf[1] not in released.cells:
                return None
            return released.cells[leaf[1]][1].get(leaf[2])
        if leaf[0] in ("port", "const"):
            return leaf[1]
        return None

    root = mapped(function)
    if root is None:
        return None
    if root != f"driven:{function}":
        for name, (master, pins) in merged.cells.items():
            if f"driven:{function}" in pins.values():
                merged.cells[name] = (master, {p: (root if n == f"driven:{function}" else n) for p, n in pins.items()})
        return merged
    seen, stack = set(), [function]
    while stack:
        current = stack.pop()
        if current in seen or patched.leaf(current) is not None:
            continue
        seen.add(current)
        cell, _ = patched.driver[current]
        master, pins = patched.cells[cell]
        copied = {}
        for pin, pin_net in pins.items():
            if not pin_net:
                continue
            if patched.directions[master].get(pin) == "output":
                copied[pin] = f"driven:{pin_net}"
                merged.driver[f"driven:{pin_net}"] = (f"driven:{cell}", pin)
            else:
                copied[pin] = mapped(pin_net)
                if copied[pin] is None:
                    return None
                stack.append(pin_net)
        merged.cells[f"driven:{cell}"] = (master, copied)
    return merged


def main():
    released_path, patched_path, top, out_path, excluded = sys.argv[1:6]
    library = read_library(sys.argv[6:])
    directions = library[0]

    # A spare flop that an earlier ECO bound takes the name of the register
    # that it holds, so that the two netlists' registers match by name. The
    # patch names it as the layout does.
    bound, renames = read_bound(os.environ.get("ECO_BOUND", ""))
    drive_again = os.environ.get("ECO_DRIVE_AGAIN") == "1"
    layout_names = {new: old for old, new in renames.items()}
    released = Netlist(released_path, top, library, renames)
    patched = Netlist(patched_path, top, library)
    excluded = [re.compile(fnmatch.translate(pattern)) for pattern in excluded.split()]

    # Synthesis names a register after its cell type too ($_DFF_P_ or
    # $_DFFE_PP_), so a register that gains or loses an enable comes back
    # under a new name. It keeps its released name.
    def base_name(name):
        return re.sub(r"\$_\w+_$", "", name)
    lost = {}
    for name in released.cells:
        if released.is_register(name) and name not in patched.cells:
            lost.setdefault(base_name(name), []).append(name)
    for name in [name for name in patched.cells if patched.is_register(name) and name not in released.cells]:
        match = lost.get(base_name(name), [])
        if len(match) == 1:
            patched.rename(name, match[0])
            print(f"register {name} keeps its released name {match[0]}")

    # CHANGED POINTS
    released_points = released.points()
    patched_points = patched.points()
    found = set()
    for round_number in range(ROUNDS):
        current_round[0] = round_number
        released.values = {}
        patched.values = {}
        for point, net in patched.points().items():
            if point in found:
                continue
            if point not in released_points or released.value(released_points[point]) != patched.value(net):
                found.add(point)
    current_round[0] = 0
    released.values = {}
    patched.values = {}

    # A cone that reads a new register, port or macro pin may have changed
    # where simulation rarely reaches, such as at one address of a register
    # map. A SAT solver decides those.
    def is_new(leaf):
        if leaf[0] == "port":
            return leaf[1] not in released.ports
        if leaf[0] == "register":
            return leaf[1] not in released.cells or leaf[2] not in released.cells[leaf[1]][1]
        return False
    reads_new = {}
    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            leaf = patched.leaf(current)
            if leaf is not None:
                reads_new[current] = is_new(leaf)
                stack.pop()
                continue
            cell, _ = patched.driver[current]
            master, pins = patched.cells[cell]
            inputs = [n for p, n in pins.items() if directions[master].get(p) == "input"]
            missing = [n for n in inputs if n not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[current] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[net]
    # ECO_SAT_SCOPE names registers (patterns) whose inputs the solver decides
    # in any case, for a change that random bits rarely reach, such as a
    # copy's enable under one write address and a failed check.
    scope = [re.compile(fnmatch.translate(pattern)) for pattern in os.environ.get("ECO_SAT_SCOPE", "").split()]
    def in_scope(point):
        return point[0] == "pin" and any(pattern.match(point[1]) for pattern in scope)
    solved = 0
    for point, net in sorted(patched_points.items()):
        if point in found or point not in released_points or not (depends_on_new(net) or in_scope(point)):
            continue
        solved += 1
        if differs(released, released_points[point], patched, net, f"{out_path}.cnf"):
            found.add(point)

    changed = []
    for point, net in sorted(patched.points().items()):
        if point[0] == "port" and any(pattern.match(point[1]) for pattern in excluded):
            continue
        if point in found:
            changed.append((point, net))

    new_registers = sorted(name for name in patched.cells
                           if patched.is_register(name) and name not in released.cells)
    removed_registers = sorted(name for name in released.cells
                               if released.is_register(name) and name not in patched.cells)
    # Lockup latches come with the scan chains and spare cells with the
    # layout, after synthesis. Only free spares are skipped.
    spares = free_spares(released, bound)
    removed_registers = [name for name in removed_registers
                         if not name.startswith("scan_lockup_") and name not in spares]
    if removed_registers:
        raise SystemExit(f"registers removed by the patch: {removed_registers}")
    new_ports = sorted(port for port in patched.ports if port not in released.ports)

    # Nets of the released netlist by their bits. A net whose bits are nearly
    # constant is never taken, and a SAT solver confirms every net taken.
    least = WIDTH // 64
    released_nets = {}
    for net, driver in released.driver.items():
        if driver[0] and released.leaf(net) is None:
            bits = released.value(net)
            if least <= ones(bits) <= WIDTH - least:
                released_nets.setdefault(bits, net)

    # DRIVEN AGAIN
    # With ECO_DRIVE_AGAIN=1, where one released net, given a new function,
    # mends several changed register inputs (an enable that now has one more
    # term, say), its loads move to that function's new cone and the released
    # cones stay. Every point that the net reaches must then match, in every
    # round of bits. The new cones then take no net of an output port.
    loads = {}
    for name, (master, pins) in released.cells.items():
        for pin, net in pins.items():
            if net and released.directions[master].get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    points_on = {}
    for point, net in released_points.items():
        points_on.setdefault(net, []).append(point)

    def reach(net):
        """The nets that a released net reaches through gates"""
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, _ in loads.get(current, []):
                if released.is_leaf_cell(cell):
                    continue
                master, pins = released.cells[cell]
                stack.extend(n for p, n in pins.items() if n and released.directions[master].get(p) == "output")
        return seen

    def cone(netlist, net):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if netlist.leaf(current) is None:
                master, pins = netlist.cells[netlist.driver[current][0]]
                stack.extend(n for p, n in pins.items() if netlist.directions[master].get(p) == "input")
        return seen

    def patched_cost(net):
        """Gates that a patched net's cone needs beyond released nets"""
        count, seen, stack = 0, set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or patched.leaf(current) is not None:
                continue
            seen.add(current)
            if current != net and patched.value(current) in released_nets:
                continue
            count += 1
            master, pins = patched.cells[patched.driver[current][0]]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) == "input")
        return count

    def forced(net, bits, targets):
        released.values = {net: bits}
        return {point: released.value(released_points[point]) for point in targets}

    pin_changes = {point: net for point, net in changed if point[0] == "pin" and point in released_points}
    uses = {}
    for point in pin_changes:
        for net in cone(released, released_points[point]):
            uses.setdefault(net, set()).add(point)
    candidates = sorted((net for net, users in uses.items() if len(users) > 1 and net in loads),
                        key=lambda net: (-len(uses[net]), net)) if drive_again else []
    patched.values = {}
    patched_bits = {net: patched.value(net) for net, driver in patched.driver.items() if driver[0]} if candidates else {}
    counterexample_of = {}
    driven = []
    moved = set()
    for net in candidates:
        if not uses[net] & (set(pin_changes) - moved):
            continue
        reached = reach(net)
        targets = [point for n in reached for point in points_on.get(n, [])]
        # A net that reaches many more registers than it mends is left alone:
        # the solver would have to clear every one of them.
        if any(point[0] != "pin" or point not in patched_points or point in moved for point in targets) \
                or len(targets) > 2 * len(uses[net] - moved):
            continue
        wanted = {point: patched_bits[patched_points[point]] for point in targets}
        low = forced(net, 0, targets)
        high = forced(net, MASK, targets)
        care = value = 0
        fits = True
        for point in targets:
            seen = low[point] ^ high[point]
            if (low[point] ^ wanted[point]) & ~seen & MASK:
                fits = False
                break
            need = ~(high[point] ^ wanted[point]) & seen & MASK
            if (need ^ value) & care & seen:
                fits = False
                break
            care |= seen
            value |= need
        if not fits or ones(care) < least:
            continue

        # Random bits rarely reach a change that the solver found. Its
        # counterexamples for the inputs that the net mends say what the net
        # must carry there too.
        examples = []
        for point in sorted(uses[net] - moved)[:WIDTH]:
            if point not in counterexample_of:
                pattern = {}
                differs(released, released_points[point], patched, patched_points[point], f"{out_path}.cnf", pattern)
                counterexample_of[point] = pattern
            if counterexample_of[point]:
                examples.append(counterexample_of[point])
        solver_care = solver_value = 0
        if examples:
            counterexamples[:] = examples
            current_round[0] = "solver"
            patched.values = {}
            solver_wanted = {point: patched.value(patched_points[point]) for point in targets}
            solver_low = forced(net, 0, targets)
            solver_high = forced(net, MASK, targets)
            example_mask = (1 << len(examples)) - 1
            for point in targets:
                seen = (solver_low[point] ^ solver_high[point]) & example_mask
                if (solver_low[point] ^ solver_wanted[point]) & ~seen & example_mask:
                    fits = False
                    break
                need = ~(solver_high[point] ^ solver_wanted[point]) & seen
                if (need ^ solver_value) & solver_care & seen:
                    fits = False
                    break
                solver_care |= seen
                solver_value |= need
            current_round[0] = 0
            released.values = {}
            patched.values = {}
            if not fits:
                continue
        # The new function is looked for in the new cones of the inputs that
        # the net mends, where the patched netlist computes it.
        near = set()
        for point in uses[net] - moved:
            near |= cone(patched, patched_points[point])
        matches = [n for n in near if n in patched_bits and (patched_bits[n] ^ value) & care == 0]
        if examples and matches:
            current_round[0] = "solver"
            patched.values = {}
            matches = [n for n in matches if (patched.value(n) ^ solver_value) & solver_care == 0]
            current_round[0] = 0
            patched.values = {}
        if not matches:
            continue
        function = None
        for candidate in sorted(matches, key=lambda n: (patched_cost(n), n))[:16]:
            merged = driven_netlist(released, patched, net, candidate)
            if merged is None:
                continue
            if not any(differs(merged, merged.cells[point[1]][1][point[2]], patched, patched_points[point],
                               f"{out_path}.cnf") for point in targets):
                function = candidate
                break
        if function is None:
            continue
        good = True
        for round_number in range(ROUNDS):
            current_round[0] = round_number
            released.values = {}
            patched.values = {}
            bits = patched.value(function)
            wanted = {point: patched.value(patched_points[point]) for point in targets}
            if forced(net, bits, targets) != wanted:
                good = False
                break
        current_round[0] = 0
        released.values = {}
        patched.values = {}
        if not good:
            continue
        driven.append((net, function, reached))
        moved.update(targets)
        print(f"released net {net} driven again by {function}: {len(targets)} points")
    changed = [(point, net) for point, net in changed if point not in moved]
    forbidden = set()
    for net, function, reached in driven:
        forbidden |= reached - {net}
        for cell, pin in loads[net]:
            changed.append((("pin", cell, pin), function))
    if drive_again:
        released_nets = {bits: net for bits, net in released_nets.items()
                         if net not in forbidden and net not in released.ports}

    # KEPT CONES
    # Where a released register input changes by the XOR of one net of its new
    # cone, or of the AND of two, the released cone stays and one XOR (and one
    # AND) after it carries the change, so that the patch touches no released
    # gate.
    gates = {}
    leaves = {}
    kept = 0
    for index, (point, net) in enumerate(changed):
        if point[0] != "pin" or point not in released_points:
            continue
        old = released_points[point]
        delta = patched.value(net) ^ released.value(old)
        if ones(delta) < least:
            continue
        cone = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone[current] = patched.value(current)
            if patched.leaf(current) is None:
                cell, _ = patched.driver[current]
                master, pins = patched.cells[cell]
                stack.extend(n for p, n in pins.items() if directions[master].get(p) == "input")
        cone.pop(net)
        terms = None
        for candidate, bits in sorted(cone.items()):
            if bits == delta:
                terms = [candidate]
                break
        if terms is None:
            names = sorted(cone)
            for first in range(len(names)):
                for second in range(first + 1, len(names)):
                    if cone[names[first]] & cone[names[second]] == delta:
                        terms = [names[first], names[second]]
                        break
                if terms:
                    break
        if terms is None:
            continue
        released_net = f"eco_released_{index}"
        leaves[released_net] = ("net", old)
        change = terms[0]
        if len(terms) == 2:
            change = f"eco_change_{index}"
            patched.cells[f"eco_and_{index}"] = ("AND2x2_ASAP7_75t_R", {"A": terms[0], "B": terms[1], "Y": change})
            gates[f"eco_and_{index}"] = patched.cells[f"eco_and_{index}"]
        result = f"eco_result_{index}"
        patched.cells[f"eco_xor_{index}"] = ("XOR2x2_ASAP7_75t_R", {"A": released_net, "B": change, "Y": result})
        gates[f"eco_xor_{index}"] = patched.cells[f"eco_xor_{index}"]
        changed[index] = (point, result)
        kept += 1

    # CONES
    roots = set(net for _, net in changed)
    stack = list(roots)
    for name in new_registers:
        master, pins = patched.cells[name]
        stack.extend(net for pin, net in pins.items()
                     if directions[master].get(pin) == "input" and pin != "CLK" and net)
    seen = set()
    synthetic = set(pins["Y"] for _, pins in gates.values())
    for name in list(gates):
        master, pins = gates[name]
        stack.extend(n for p, n in pins.items() if p != "Y")
    while stack:
        net = stack.pop()
        if net in seen or net in leaves or net in synthetic:
            continue
        seen.add(net)
        leaf = patched.leaf(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in new_registers:
                continue
            leaves[net] = leaf
            continue
        bits = patched.value(net)
        if net not in roots and bits in released_nets \
                and not differs(released, released_nets[bits], patched, net, f"{out_path}.cnf"):
            leaves[net] = ("net", released_nets[bits])
            continue
        cell, _ = patched.driver[net]
        master, pins = patched.cells[cell]
        gates[cell] = (master, pins)
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "input":
                stack.append(input_net)

    for net, leaf in leaves.items():
        if leaf[0] == "undriven":
            raise SystemExit(f"net {net} of a changed cone has no driver")
        if leaf[0] == "register" and leaf[1] not in released.cells:
            raise SystemExit(f"leaf {leaf} is not in the released netlist")

    # Each new register's clock tree is that of a released register on the
    # same clock net of the patched netlist.
    clock_peers = {}
    for name in new_registers:
        master, pins = patched.cells[name]
        clock = pins.get("CLK")
        peers = sorted(other for other, (other_master, other_pins) in patched.cells.items()
                       if other in released.cells and other_pins.get("CLK") == clock
                       and patched.is_register(other))
        if not peers:
            raise SystemExit(f"new register {name} has no released register on its clock {clock}")
        clock_peers[name] = peers

    # A new gate whose patched output net bears a port's name drives a net of
    # its own: the layout joins a net of that name to the port.
    if drive_again:
        for name, (master, pins) in gates.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output" and (net in released.ports or net in patched.ports):
                    layout_names[net] = f"{net}_inner"

    def tcl(value):
        return "{" + str(layout_names.get(value, value)) + "}"

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/eco_patch.py from {released_path} and {patched_path}\n")
        out.write("set eco_new_ports {\n")
        for port in new_ports:
            out.write(f"  {tcl(port)} {patched.ports[port]}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(gates) + new_registers:
            out.write(f"  {tcl(name)} {patched.cells[name][0]}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            out.write(f"  {tcl(net)} {{{' '.join(tcl(part) for part in leaves[net])}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(gates) + new_registers:
            master, pins = patched.cells[name]
            for pin in sorted(pins):
                if pins[pin] and not (name in new_registers and pin == "CLK"):
                    out.write(f"  {tcl(name)} {pin} {tcl(pins[pin])}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for point, net in changed:
            out.write(f"  {{{' '.join(tcl(part) for part in point)}}} {tcl(net)}\n")
        out.write("}\n")
        out.write("set eco_clock_peer {\n")
        for name in new_registers:
            out.write(f"  {tcl(name)} {tcl(clock_peers[name][0])}\n")
        out.write("}\n")
    print(f"released spare cells skipped {len(spares)}")
    print(f"cones decided by SAT {solved}")
    print(f"changed points {len(changed)}, gates {len(gates)}, new registers {len(new_registers)}, "
          f"new ports {len(new_ports)}, released nets taken {sum(1 for l in leaves.values() if l[0] == 'net')}, "
          f"released cones kept {kept}")
    for point, _ in changed:
        print("  changed", " ".join(point))


if __name__ == "__main__":
    main()
