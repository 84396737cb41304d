# Usage: spare_map.py RELEASED.v PATCHED.v TOP PATCH.tcl EXCLUDED_PORTS LIB...
#
# Maps the cones that differ between the released netlist and the patched one
# onto the released spare cells' types, for flow/spare_eco.tcl. A new register
# becomes a spare flop whose D takes the new cone. A changed register input
# keeps its released cone, and one net N of that cone is replaced, on the
# cone's own loads, by a small function of N and of nets that the patched cone
# reads. Every way found is written with its gates, and the stage picks one by
# timing. Each way is proved by a SAT solver against the patched netlist.

import itertools
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402
from eco_patch import MASK, Netlist, differs, ones, read_library  # noqa: E402

# Spare types by the function of their master, with the value of the tie
# cell that holds an unused input. A hold buffer is kept for hold repair.
KINDS = ("inv", "nand", "nor", "aoi", "oai", "xor")
LOGIC_PINS = {"inv": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "xor": ["A", "B"],
              "aoi": ["A1", "A2", "B1", "B2"], "oai": ["A1", "A2", "B1", "B2"]}
MAX_GATES = 3
MAX_TERM_LEAVES = 2
JOIN_DEPTH = 10
JOIN_NETS = 400
WITNESSES = 64
MAX_ATTEMPTS = 60


# SPARE TYPES
def spare_types(netlist):
    """Master and tie values of each spare kind, read from the released spare groups"""
    masters = {}
    ties = {}
    for name, (master, pins) in netlist.cells.items():
        match = re.match(r"spare_g\d+_([a-z]+?)\d*$", name)
        if not match or master.startswith("TIE"):
            continue
        kind = match.group(1)
        masters.setdefault(kind, master)
        for pin, net in pins.items():
            driver = netlist.driver.get(net)
            if driver and driver[0] and netlist.cells[driver[0]][0].startswith("TIE"):
                ties.setdefault(kind, {})[pin] = 1 if netlist.cells[driver[0]][0].startswith("TIEHI") else 0
    for kind in KINDS + ("flop",):
        if kind not in masters:
            raise SystemExit(f"no spare of kind {kind} in the released netlist")
    return masters, ties


# SPARE NETWORKS
# Every function of up to four inputs that a tree of at most MAX_GATES spare
# gates gives, by cost. An unused input stays on its tie cell, so an AOI22
# with A2 on its high tie is an AOI21, and so on.
def gate_value(kind, values, width_mask):
    if kind == "inv":
        return ~values[0] & width_mask
    if kind == "nand":
        return ~(values[0] & values[1]) & width_mask
    if kind == "nor":
        return ~(values[0] | values[1]) & width_mask
    if kind == "xor":
        return (values[0] ^ values[1]) & width_mask
    if kind == "aoi":
        return ~((values[0] & values[1]) | (values[2] & values[3])) & width_mask
    if kind == "oai":
        return ~((values[0] | values[1]) & (values[2] | values[3])) & width_mask
    raise ValueError(kind)


def networks(inputs, ties, first=None):
    """Cheapest tree for each function of the inputs: {function: (cost, tree)},
    where a tree is ("in", index), ("tie", value) or (kind, [trees]). Among
    trees of one cost, the one with input first shallowest is kept."""
    count = len(inputs)
    rows = 1 << count
    width_mask = (1 << rows) - 1
    variables = []
    for index in range(count):
        bits = 0
        for row in range(rows):
            if (row >> index) & 1:
                bits |= 1 << row
        variables.append(bits)
    best = {}
    by_cost = {0: {}}
    depths = {}
    for index, bits in enumerate(variables):
        if bits not in best:
            best[bits] = (0, ("in", index))
            by_cost[0][bits] = ("in", index)
            depths[bits] = tuple(0 if other == index else -1 for other in range(count))
    absent = tuple(-1 for _ in range(count))
    for cost in range(1, MAX_GATES + 1):
        by_cost[cost] = {}
        for kind in KINDS:
            pins = LOGIC_PINS[kind]
            tie_values = ties.get(kind, {})
            # Each pin takes a function of some cost, or stays on its tie
            for split in splits(cost - 1, len(pins)):
                choices = []
                for pin, pin_cost in zip(pins, split):
                    options = [(bits, tree, depths[bits]) for bits, tree in by_cost[pin_cost].items()]
                    if pin_cost == 0 and pin in tie_values:
                        tie = tie_values[pin]
                        options.append((width_mask if tie else 0, ("tie", tie), absent))
                    choices.append(options)
                for combination in itertools.product(*choices):
                    if all(tree[0] == "tie" for _, tree, _ in combination):
                        continue
                    value = gate_value(kind, [bits for bits, _, _ in combination], width_mask)
                    if value in best and (first is None or best[value][0] < cost):
                        continue
                    depth = tuple(max(part[index] for _, _, part in combination) for index in range(count))
                    depth = tuple(level + 1 if level >= 0 else -1 for level in depth)
                    if value in best and depth_rank(depth, first) >= depth_rank(depths[value], first):
                        continue
                    tree = (kind, [tree for _, tree, _ in combination])
                    best[value] = (cost, tree)
                    by_cost[cost][value] = tree
                    depths[value] = depth
    return best, width_mask, depths


def depth_rank(depth, first):
    return (depth[first], max(depth), sum(level for level in depth if level > 0))


def splits(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in splits(total - first, parts - 1):
            yield (first,) + rest


NETWORK_CACHE = {}


def cheapest(care, value, count, ties, first=None):
    """The cheapest spare tree over count inputs that gives value wherever care
    is set, with input first as shallow as the cost allows"""
    key = (count, first)
    if key not in NETWORK_CACHE:
        NETWORK_CACHE[key] = networks(list(range(count)), ties, first)
    best, _, depths = NETWORK_CACHE[key]
    found = None
    for bits, (cost, tree) in best.items():
        if (bits ^ value) & care:
            continue
        rank = (cost,) + (depth_rank(depths[bits], first) if first is not None else ())
        if found is None or rank < found[0]:
            found = (rank, tree)
    return None if found is None else (found[0][0], found[1])


# CONES
class Patch:
    def __init__(self, released, patched, directions):
        self.released = released
        self.patched = patched
        self.directions = directions
        self.signatures = {}
        spare_nets = set()
        for name, (master, pins) in released.cells.items():
            if name.startswith("spare_"):
                spare_nets.update(net for net in pins.values() if net)
        for net, driver in released.driver.items():
            if not driver[0] or net in spare_nets:
                continue
            bits = released.value(net)
            if bits in (0, MASK):
                continue
            self.signatures.setdefault(bits, []).append(net)
        self.cnf = None
        self.matched = {}
        self.loads = fanout(released)

    def same(self, released_net, patched_net):
        return not differs(self.released, released_net, self.patched, patched_net, self.cnf)

    def leaf_of(self, net, new_registers, depth=0):
        """A released net (and its sense) equal to a patched net, or None"""
        if net in self.matched:
            return self.matched[net]
        leaf = self.patched.leaf(net)
        if leaf is not None:
            if leaf[0] == "register":
                if leaf[1] in new_registers:
                    return ("new", leaf[1], 1)
                released_net = self.released.cells.get(leaf[1], (None, {}))[1].get(leaf[2])
                if not released_net:
                    raise SystemExit(f"released register {leaf[1]} has no net on {leaf[2]}")
                return ("net", released_net, 1)
            if leaf[0] == "port":
                return ("net", leaf[1], 1)
            if leaf[0] == "const":
                return ("const", leaf[1], 1)
            raise SystemExit(f"net {net} of a changed cone has no driver")
        bits = self.patched.value(net)
        candidates = []
        if bits in (0, MASK):
            # A net that random bits leave constant, such as one register's
            # write strobe, is found by structure: a released gate that reads
            # the released nets equal to the patched gate's inputs.
            candidates = self.structural(net, new_registers, depth)
        else:
            candidates = [(1, name) for name in self.signatures.get(bits, [])[:4]]
            candidates += [(0, name) for name in self.signatures.get(~bits & MASK, [])[:4]]
        found = None
        for sense, candidate in candidates:
            if sense and self.same(candidate, net) or not sense and self.inverse(candidate, net):
                found = ("net", candidate, sense)
                break
        self.matched[net] = found
        return found

    def structural(self, net, new_registers, depth):
        if depth >= 6:
            return []
        cell, _ = self.patched.driver[net]
        master, pins = self.patched.cells[cell]
        inputs = [n for p, n in pins.items() if self.directions[master].get(p) == "input"]
        mapped = []
        for input_net in inputs:
            leaf = self.leaf_of(input_net, new_registers, depth + 1)
            if leaf is None or leaf[0] != "net":
                return []
            mapped.append(leaf[1])
        # A matched net may be one of several buffered copies, so the gate is
        # looked for among the readers of every released net of its signature.
        readers = None
        for released_net in mapped:
            copies = {released_net}
            bits = self.released.value(released_net)
            if bits not in (0, MASK):
                copies.update(self.signatures.get(bits, []))
            cells = {cell for copy in copies for cell, _ in self.loads.get(copy, []) if not cell.startswith("spare_")}
            readers = cells if readers is None else readers & cells
        found = []
        for reader in sorted(readers or []):
            reader_master, reader_pins = self.released.cells[reader]
            for pin, output in reader_pins.items():
                if output and self.directions[reader_master].get(pin) == "output":
                    found += [(1, output), (0, output)]
        return found[:16]

    def inverse(self, released_net, patched_net):
        # An inverted copy of the patched net is compared through a spare
        # inverter added to a scratch copy of the patched netlist.
        name = f"spare_map_inverse_{len(self.patched.cells)}"
        self.patched.cells[name] = (self.inverter, {"A": patched_net, "Y": name})
        self.patched.driver[name] = (name, "Y")
        try:
            return self.same(released_net, name)
        finally:
            del self.patched.cells[name]
            del self.patched.driver[name]

    def cone_leaves(self, root, new_registers):
        """The leaves of a patched cone, each a released net, a new register or
        a constant, and the cone's gates between them"""
        leaves = {}
        gates = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf_of(net, new_registers) if net != root or self.patched.leaf(net) else None
            if leaf is not None:
                leaves[net] = leaf
                continue
            cell, _ = self.patched.driver[net]
            master, pins = self.patched.cells[cell]
            gates.append(cell)
            stack.extend(n for p, n in pins.items() if self.directions[master].get(p) == "input")
        return leaves, gates

    def merge_sources(self, leaves):
        """Leaves on two released nets that are equal or inverse read one net"""
        kept = []
        for net in sorted(leaves):
            leaf = leaves[net]
            if leaf[0] != "net":
                continue
            for other in kept:
                if other == leaf[1]:
                    break
                first = self.released.value(other)
                second = self.released.value(leaf[1])
                if first == second and not differs(self.released, other, self.released, leaf[1], self.cnf):
                    leaves[net] = ("net", other, leaf[2])
                    break
                if first == ~second & MASK and self.released_inverse(other, leaf[1]):
                    leaves[net] = ("net", other, 1 - leaf[2])
                    break
            else:
                kept.append(leaf[1])
        return leaves

    def released_inverse(self, first, second):
        name = f"spare_map_inverse_{len(self.released.cells)}"
        self.released.cells[name] = (self.inverter, {"A": first, "Y": name})
        self.released.driver[name] = (name, "Y")
        try:
            return not differs(self.released, name, self.released, second, self.cnf)
        finally:
            del self.released.cells[name]
            del self.released.driver[name]

    def truth_table(self, root, leaves, order):
        """The root's function of the sources in order, as an integer over rows.
        A leaf that equals the inverse of a released net reads that net inverted."""
        rows = 1 << len(order)
        width_mask = (1 << rows) - 1
        variables = {}
        for index, source in enumerate(order):
            bits = 0
            for row in range(rows):
                if (row >> index) & 1:
                    bits |= 1 << row
            variables[source] = bits
        values = {}
        for net, leaf in leaves.items():
            if leaf[0] == "const":
                values[net] = width_mask if leaf[1] == "1'b1" else 0
            else:
                bits = variables[leaf_source(leaf)]
                values[net] = bits if leaf[2] else ~bits & width_mask
        return evaluate(self.patched, root, values, width_mask)


def evaluate(netlist, net, values, width_mask, directions=None):
    """A net's value over the given leaf values, through the netlist's gates"""
    values = dict(values)
    stack = [net]
    while stack:
        current = stack[-1]
        while current in netlist.aliases and current not in values:
            current = netlist.aliases[current]
        if current in values:
            values[stack.pop()] = values[current]
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        inputs = {p: n for p, n in pins.items() if netlist.directions[master].get(p) == "input"}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        key = (master, pin)
        if key not in netlist.compiled:
            netlist.compiled[key] = eco_patch.python_expression(netlist.functions[master][pin])
        values[current] = eval(netlist.compiled[key], {"pins": {p: values[n] for p, n in inputs.items()}}) & width_mask
        stack.pop()
    return values[net]


# WITNESSES
# A change that one register address shows is rarely met by random bits. The
# SAT solver gives inputs under which the point differs, and these fill the
# first bits of a round of their own, so that every join is tried on them.
def encode(netlist, net, tag, variable, clauses):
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
        code = eco_patch.python_expression(netlist.functions[master][pin])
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


def witnesses(released, released_net, patched, patched_net, count, path):
    variables = {}
    clauses = []

    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    left = encode(released, released_net, "first", variable, clauses)
    right = encode(patched, patched_net, "second", variable, clauses)
    clauses += [[left, right], [-left, -right]]
    leaves = {key[1]: number for key, number in variables.items() if key[0] == "leaf"}
    found = []
    for _ in range(count):
        with open(path, "w") as out:
            out.write(f"p cnf {len(variables)} {len(clauses)}\n")
            out.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        answer = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True).stdout.split()
        if "SATISFIABLE" not in " ".join(answer) or "UNSATISFIABLE" in answer[:3]:
            break
        model = {abs(int(word)): int(word) > 0 for word in answer if re.match(r"-?\d+$", word) and word != "0"}
        witness = {leaf: model.get(number, False) for leaf, number in leaves.items()}
        found.append(witness)
        clauses.append([-number if witness[leaf] else number for leaf, number in leaves.items()])
    return found


def witness_round(found):
    """Leaf bits whose first bits are the witnesses' values"""
    def bits(leaf):
        value = random_bits(leaf)
        if leaf[0] == "const":
            return value
        for index, witness in enumerate(found):
            if leaf in witness:
                value = value & ~(1 << index) | (int(witness[leaf]) << index)
        return value & MASK
    return bits


random_bits = eco_patch.leaf_bits


def use_round(bits, *netlists):
    eco_patch.leaf_bits = bits
    for netlist in netlists:
        netlist.values = {}


# RELEASED CONES
def fanout(netlist):
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net and netlist.directions[master].get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    return loads


def join_candidates(released, point_net, loads):
    """Nets of the released cone of a register input whose every load inside
    that cone feeds nothing else, nearest first, with those loads"""
    cone_cells = {}
    order = []
    frontier = [(point_net, 0)]
    seen = {point_net}
    while frontier and len(order) < JOIN_NETS:
        net, depth = frontier.pop(0)
        order.append((net, depth))
        leaf = released.leaf(net)
        if leaf is not None or depth >= JOIN_DEPTH:
            continue
        cell, _ = released.driver[net]
        master, pins = released.cells[cell]
        cone_cells[cell] = depth
        for pin, input_net in pins.items():
            if released.directions[master].get(pin) == "input" and input_net not in seen:
                seen.add(input_net)
                frontier.append((input_net, depth + 1))
    # A cell is exclusive when its output reaches only the point
    exclusive = set()
    for cell in sorted(cone_cells, key=lambda name: cone_cells[name]):
        master, pins = released.cells[cell]
        output = [n for p, n in pins.items() if released.directions[master].get(p) == "output"][0]
        readers = loads.get(output, [])
        if output == point_net or all(reader in exclusive for reader, _ in readers) and readers:
            if output == point_net and len(readers) != 1:
                continue
            exclusive.add(cell)
    found = []
    for net, depth in order:
        if net == point_net:
            found.append((net, depth, None))
            continue
        readers = loads.get(net, [])
        inside = [(cell, pin) for cell, pin in readers if cell in cone_cells]
        if inside and all(cell in exclusive for cell, _ in inside):
            found.append((net, depth, inside))
    return found


def evaluate_released(released, point_net, net, value, width_mask):
    """The point's value with one net of its cone forced, every leaf at its
    random bits"""
    values = {net: value}
    stack = [point_net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        leaf = released.leaf(current)
        if leaf is not None:
            values[current] = released.value(current)
            stack.pop()
            continue
        cell, pin = released.driver[current]
        master, pins = released.cells[cell]
        inputs = {p: n for p, n in pins.items() if released.directions[master].get(p) == "input"}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        key = (master, pin)
        if key not in released.compiled:
            released.compiled[key] = eco_patch.python_expression(released.functions[master][pin])
        values[current] = eval(released.compiled[key], {"pins": {p: values[n] for p, n in inputs.items()}}) & width_mask
        stack.pop()
    return values[point_net]


def join_ways(released, patched, point_net, net, candidates, terms, new_terms, ties):
    """Joins that explain every pattern of the current round, cheapest first"""
    target = patched.value(net)
    ways = []
    for join_net, depth, moved in candidates:
        low = evaluate_released(released, point_net, join_net, 0, MASK)
        high = evaluate_released(released, point_net, join_net, MASK, MASK)
        can_low = ~(target ^ low) & MASK
        can_high = ~(target ^ high) & MASK
        if (can_low | can_high) != MASK:
            continue
        join_bits = released.value(join_net)
        for size in range(1, MAX_TERM_LEAVES + 1):
            for chosen in itertools.combinations(terms, size):
                if not any(term in new_terms for term in chosen):
                    continue
                inputs = [("net", join_net)] + list(chosen)
                bits = [join_bits] + [source_bits(released, term) for term in chosen]
                care, value = partial_table(bits, can_low, can_high)
                if care is None:
                    continue
                result = cheapest(care, value, len(inputs), ties)
                if result is not None:
                    ways.append((result[0], depth, join_net, moved, inputs, result[1]))
    ways.sort(key=lambda way: (way[0], -way[1]))
    return ways


# WRITING
def tree_gates(tree, inputs, gates, prefix, output=None):
    """Flattens a tree into gates: (id, kind, {pin: source}), sources being
    ("net", name, sense), ("new", register), ("gate", id) or ("tie",)"""
    kind, parts = tree[0], tree[1]
    if kind == "in":
        return inputs[parts]
    if kind == "tie":
        return ("tie", parts)
    pins = {}
    for pin, part in zip(LOGIC_PINS[kind], parts):
        pins[pin] = tree_gates(part, inputs, gates, prefix)
    gate_id = f"{prefix}_{len(gates)}"
    gates.append((gate_id, kind, pins))
    return ("gate", gate_id)


def tcl_source(source):
    return "{" + " ".join("{" + str(part) + "}" for part in source) + "}"


def main():
    released_path, patched_path, top, out_path, excluded = sys.argv[1:6]
    library = read_library(sys.argv[6:])
    directions = library[0]
    released = Netlist(released_path, top, library)
    patched = Netlist(patched_path, top, library)
    excluded = [re.compile(eco_patch.fnmatch.translate(pattern)) for pattern in excluded.split()]
    masters, ties = spare_types(released)
    spares = eco_patch.free_spares(released)

    # CHANGED POINTS
    released_points = released.points()
    patched_points = patched.points()
    found = set()
    for round_number in range(eco_patch.ROUNDS):
        eco_patch.current_round[0] = round_number
        released.values = {}
        patched.values = {}
        for point, net in patched_points.items():
            if point in found:
                continue
            if point not in released_points or released.value(released_points[point]) != patched.value(net):
                found.add(point)
    eco_patch.current_round[0] = 0
    released.values = {}
    patched.values = {}
    changed = sorted((point, net) for point, net in patched_points.items() if point in found
                     and not (point[0] == "port" and any(p.match(point[1]) for p in excluded)))

    new_registers = sorted(name for name in patched.cells
                           if patched.is_register(name) and name not in released.cells)
    removed = sorted(name for name in released.cells if released.is_register(name)
                     and name not in patched.cells and not name.startswith("scan_lockup_") and name not in spares)
    if removed:
        raise SystemExit(f"registers removed by the patch: {removed}")
    new_ports = sorted(port for port in patched.ports if port not in released.ports)
    if new_ports:
        raise SystemExit(f"the patch adds ports, which spare cells cannot serve: {new_ports}")
    for name in new_registers:
        master = patched.cells[name][0]
        if not re.match(r"DFFHQN", master):
            raise SystemExit(f"new register {name} is a {master}, and spare flops are rising-edge flops with QN alone")

    patch = Patch(released, patched, directions)
    patch.cnf = f"{out_path}.cnf"
    patch.inverter = masters["inv"]
    loads = fanout(released)
    ways = []
    registers = []

    # NEW REGISTERS
    # The spare flop takes the synthesized register's place as it is, QN
    # included, so the cones that read it need no other sense.
    for name in new_registers:
        master, pins = patched.cells[name]
        d_net = pins["D"]
        leaves, gates = patch.cone_leaves(d_net, new_registers)
        leaves = patch.merge_sources(leaves)
        order = sorted({leaf_source(leaf) for leaf in leaves.values() if leaf[0] != "const"})
        if len(order) > 4:
            raise SystemExit(f"the D cone of {name} reads {len(order)} nets, more than a spare tree of four inputs takes")
        table = patch.truth_table(d_net, leaves, order)
        rows = 1 << len(order)
        result = cheapest((1 << rows) - 1, table, len(order), ties)
        if result is None:
            raise SystemExit(f"no tree of {MAX_GATES} spare gates gives the D of {name}")
        cost = result[0]

        # Trees of that cost with each input in turn as shallow as it can be,
        # so that the stage can keep the latest input near the flop
        trees = []
        for first in range(len(order)):
            tree = cheapest((1 << rows) - 1, table, len(order), ties, first)[1]
            if tree not in trees:
                trees.append(tree)
        alternatives = []
        for tree in trees:
            gates_out = []
            output = tree_gates(tree, order, gates_out, f"d{len(registers)}t{len(alternatives)}")
            alternatives.append((output, gates_out))
        clock = pins.get("CLK")
        peers = sorted(other for other, (other_master, other_pins) in patched.cells.items()
                       if other in released.cells and other_pins.get("CLK") == clock and patched.is_register(other))
        if not peers:
            raise SystemExit(f"new register {name} has no released register on its clock {clock}")
        registers.append((name, peers[0], alternatives))
        print(f"register {name}: D of {len(order)} inputs in {cost} spare gates ({len(alternatives)} trees), "
              f"clock beside {peers[0]}")

    # CHANGED REGISTER INPUTS
    for index, (point, net) in enumerate(changed):
        if point[0] != "pin" or point[1] in new_registers:
            continue
        point_net = released_points.get(point)
        if point_net is None:
            raise SystemExit(f"changed point {point} is not in the released netlist")
        use_round(random_bits, released, patched)
        leaves, _ = patch.cone_leaves(net, new_registers)
        leaves = patch.merge_sources(leaves)
        terms = sorted({leaf_source(leaf) for leaf in leaves.values() if leaf[0] != "const"})
        print(f"changed {' '.join(point)}: the patched cone reads {len(terms)} nets")
        new_terms = [term for term in terms if term[0] == "new"]
        candidates = join_candidates(released, point_net, loads)
        found_witnesses = witnesses(released, point_net, patched, net, WITNESSES, patch.cnf)
        print(f"  {len(found_witnesses)} witnesses, {len(candidates)} joins to try")

        # Ways are found on the witnesses and random bits, and each is then
        # proved. A way that fails adds its counterexample to the witnesses.
        proved = []
        for attempt in range(MAX_ATTEMPTS):
            use_round(witness_round(found_witnesses), released, patched)
            point_ways = join_ways(released, patched, point_net, net, candidates, terms, new_terms, ties)
            use_round(random_bits, released, patched)
            if not point_ways:
                break
            counterexample = prove(released, patched, point_net, net, *point_ways[0][2:], masters, registers, patch)
            if counterexample is not None:
                found_witnesses.append(counterexample)
                continue
            proved.append(point_ways[0])
            for way in point_ways[1:]:
                if way[0] > proved[0][0] + 1 or len(proved) >= 12:
                    break
                if prove(released, patched, point_net, net, *way[2:], masters, registers, patch) is None:
                    proved.append(way)
            break
        print(f"  {attempt + 1} rounds of ways, {len(found_witnesses)} witnesses at the end")
        if not proved:
            raise SystemExit(f"no join of at most {MAX_GATES} spare gates gives the new cone of {' '.join(point)}")
        for way_index, (cost, depth, join_net, moved, inputs, tree) in enumerate(proved):
            gates_out = []
            output = tree_gates(tree, inputs, gates_out, f"p{index}w{way_index}")
            if moved is None:
                moved = [(point[1], point[2])]
            ways.append((index, point, way_index, cost, depth, join_net, moved, output, gates_out))
        print(f"changed {' '.join(point)}: {len(proved)} proved ways of {proved[0][0]} spare gates "
              f"(of {len(point_ways)} found), joins {', '.join(way[2] for way in proved)}")

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/spare_map.py from {released_path} and {patched_path}\n")
        out.write("set spare_masters {\n")
        for kind in sorted(masters):
            out.write(f"  {kind} {masters[kind]}\n")
        out.write("}\n")
        out.write("set spare_registers {\n")
        for name, peer, alternatives in registers:
            out.write(f"  {{{{{name}}} {{{peer}}} {{\n")
            for output, gates_out in alternatives:
                out.write(f"    {{{tcl_source(output)} {{\n")
                for gate_id, kind, pins in gates_out:
                    out.write(f"      {{{gate_id} {kind} {{{' '.join(f'{pin} {tcl_source(source)}' for pin, source in pins.items())}}}}}\n")
                out.write("    }}\n")
            out.write("  }}\n")
        out.write("}\n")
        out.write("set spare_ways {\n")
        for index, point, way_index, cost, depth, join_net, moved, output, gates_out in ways:
            out.write(f"  {{{index} {{{' '.join('{' + part + '}' for part in point)}}} {way_index} {cost} {depth} {{{join_net}}}\n")
            out.write(f"    {{{' '.join('{' + cell + ' ' + pin + '}' for cell, pin in moved)}}} {tcl_source(output)} {{\n")
            for gate_id, kind, pins in gates_out:
                out.write(f"      {{{gate_id} {kind} {{{' '.join(f'{pin} {tcl_source(source)}' for pin, source in pins.items())}}}}}\n")
            out.write("    }\n  }\n")
        out.write("}\n")
    print(f"changed points {len(changed)}, new registers {len(new_registers)}, free spare cells {len(spares)}")


def leaf_source(leaf):
    if leaf[0] in ("new", "net"):
        return (leaf[0], leaf[1])
    raise SystemExit(f"leaf {leaf} cannot feed a spare gate")


def source_bits(released, source):
    if source[0] == "new":
        return eco_patch.leaf_bits(("register", source[1], "QN"))
    return released.value(source[1])


def partial_table(bits, can_low, can_high):
    """Care rows and values of a join function over the given input bits"""
    count = len(bits)
    care = 0
    value = 0
    for row in range(1 << count):
        patterns = MASK
        for index, vector in enumerate(bits):
            patterns &= vector if (row >> index) & 1 else ~vector & MASK
        if patterns == 0:
            continue
        low_ok = patterns & ~can_low == 0
        high_ok = patterns & ~can_high == 0
        if not low_ok and not high_ok:
            return None, None
        if low_ok and high_ok:
            continue
        care |= 1 << row
        if high_ok:
            value |= 1 << row
    return care, value


def prove(released, patched, point_net, patched_net, join_net, moved, inputs, tree, masters, registers, patch):
    """Builds the join into the released netlist for a moment and asks the SAT
    solver for inputs under which the point still differs from the patched
    cone: None when there are none"""
    added = {}
    net_names = {}

    def source_net(source):
        if source[0] == "tie":
            return "1'b1" if source[1] else "1'b0"
        if source[0] == "gate":
            return net_names[source[1]]
        if source[0] == "new":
            # The new register is a leaf of both netlists under its own name
            name = f"spare_map_new_{source[1]}"
            released.cells.setdefault(source[1], patched.cells[source[1]])
            released.driver[name] = (source[1], "QN")
            added.setdefault("registers", []).append(source[1])
            return name
        return source[1]

    gates_out = []
    output = tree_gates(tree, inputs, gates_out, "prove")
    for gate_id, kind, pins in gates_out:
        name = f"spare_map_{gate_id}"
        net_names[gate_id] = name
        connections = {pin: source_net(source) for pin, source in pins.items()}
        connections["Y"] = name
        released.cells[name] = (masters[kind], connections)
        released.driver[name] = (name, "Y")
        added.setdefault("cells", []).append(name)
        added.setdefault("nets", []).append(name)
    new_net = source_net(output)
    saved = {}
    if moved is None:
        new_point = new_net
    else:
        new_point = point_net
        for cell, pin in moved:
            saved[(cell, pin)] = released.cells[cell][1][pin]
            released.cells[cell][1][pin] = new_net
    try:
        found = witnesses(released, new_point, patched, patched_net, 1, patch.cnf)
        return found[0] if found else None
    finally:
        for (cell, pin), net in saved.items():
            released.cells[cell][1][pin] = net
        for cell in added.get("cells", []):
            released.cells.pop(cell, None)
        for net in added.get("nets", []):
            released.driver.pop(net, None)
        for name in added.get("registers", []):
            released.cells.pop(name, None)
            released.driver.pop(f"spare_map_new_{name}", None)


if __name__ == "__main__":
    main()
