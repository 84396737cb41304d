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
    draws = [random_bits(seed + bytes([draw]), BIASED) for draw in range(1, 9)]
    sparse = draws[0] & draws[1] & draws[2] & draws[3]
    dense = draws[4] | draws[5] | draws[6] | draws[7]
    return random_bits(seed, EVEN) | sparse << EVEN | dense << (EVEN + BIASED)


class Netlist:
    def __init__(self, path, top, library):
        self.ports, self.cells, self.aliases = read_netlist(path, top)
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
def differs(first, first_net, second, second_net, path):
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
    return verdict[0] == "s SATISFIABLE"


def ones(value):
    return bin(value).count("1")


def free_spares(netlist):
    """The released spare cells (spare_g<N>_*), each checked to be free: every
    input of a gate and each flop's D on a tie cell of its group, no output
    read but a flop's scan output on its way to the next scan input"""
    groups = {}
    for name in netlist.cells:
        match = re.match(r"spare_g(\d+)_", name)
        if match:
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


def main():
    released_path, patched_path, top, out_path, excluded = sys.argv[1:6]
    library = read_library(sys.argv[6:])
    directions = library[0]
    released = Netlist(released_path, top, library)
    patched = Netlist(patched_path, top, library)
    excluded = [re.compile(fnmatch.translate(pattern)) for pattern in excluded.split()]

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
    solved = 0
    for point, net in sorted(patched_points.items()):
        if point in found or point not in released_points or not depends_on_new(net):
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
    spares = free_spares(released)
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

    def tcl(value):
        return "{" + str(value) + "}"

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
