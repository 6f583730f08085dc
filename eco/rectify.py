#!/usr/bin/env python3
"""Functional ECO patch: the netlist edits that give the database the patched RTL's registers.

  eco/rectify.py --database NETLIST.tsv --patched SYNTH.v --libs 'LIB_GLOB ...' \
      --edits EDITS.tcl --report REPORT.txt

We compare the patched synthesis with the routed database register by register, by
bit-parallel simulation from random register, port and macro values. For each register
whose next state differs, we look in its database cone for one net that, given a new
function, makes it right (a rectification point), take that function from a net of the
patched netlist, and copy the patched cone of that net into the database, cut wherever the
database already has a net of the same function. The dead gates are then removed. The
edited netlist is simulated again and every register compared; any difference stops the
script. The equivalence proof is sign-off's, on the finished layout.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1
# Ports that hold the functional mode
HELD_LOW = ("scan_en", "scan_mode")


# ---------------------------------------------------------------- liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def parse_function(text):
    """Liberty boolean function to a Python expression over pin names (ints, MASK)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = f"(MASK ^ {atom})"
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return "MASK" if token == "1" else "0"
        if not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed tail in function {text!r}")
    return expression


class Library:
    """Pin directions and output functions of every cell in the given liberty files."""

    def __init__(self, paths):
        self.outputs = {}      # cell -> {pin: compiled function or None for a state output}
        self.inputs = {}       # cell -> set of input pins
        self.sequential = set()
        self.output_buses = set()
        self.input_buses = set()
        for path in paths:
            self._read(liberty_text(path))
        if not self.outputs:
            raise SystemExit("rectify: no liberty cells read")

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self._block(text, match.end() - 1)
            outputs = {}
            inputs = set()
            state = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            state = state or "clock_gating_integrated_cell" in body or "memory" in body
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                pin_body = self._block(body, pin_match.end() - 1)
                pin_body = re.sub(r"\b(timing|internal_power|receiver_capacitance)\s*\([^)]*\)\s*\{", "{", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function and not state:
                        outputs[pin] = compile(parse_function(function.group(1)), name, "eval")
                    else:
                        outputs[pin] = None
                elif direction.group(1) == "input":
                    inputs.add(pin)
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = self._block(body, bus_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                state = True
                if direction and direction.group(1) == "output":
                    self.output_buses.add((name, bus_match.group(1)))
                elif direction:
                    self.input_buses.add((name, bus_match.group(1)))
            if state or any(function is None for function in outputs.values()):
                self.sequential.add(name)
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    @staticmethod
    def _block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index]
        raise ValueError("unbalanced liberty block")


# ---------------------------------------------------------------- netlists

class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}            # name -> [master, {pin: net}]
        self.ports = {}            # name -> (direction, net)
        self.database_names = {}   # plain name -> the database's own, where they differ

    def is_state(self, cell):
        master = self.cells[cell][0]
        return master in self.library.sequential or master not in self.library.outputs

    def output_pins(self, cell):
        master, pins = self.cells[cell]
        if master not in self.library.outputs:
            raise SystemExit(f"rectify: no liberty view of {master} ({cell})")
        return [pin for pin in pins if pin in self.library.outputs[master]
                or (master, pin.split("[")[0]) in self.library.output_buses]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.cells.items():
            outputs = set(self.output_pins(name))
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"rectify: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def plain(name):
    """A database name with its escaped brackets as the synthesized netlist writes them."""
    return name.replace("\\[", "[").replace("\\]", "]")


def read_tsv(path, library):
    """The database's netlist as flow dumps it: 'port NAME DIRECTION NET' and 'pin CELL MASTER PIN NET'."""
    netlist = Netlist(library)
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            for index in range(1, len(fields)):
                if index != 2 or fields[0] != "port":
                    plain_name = plain(fields[index])
                    if plain_name != fields[index]:
                        netlist.database_names[plain_name] = fields[index]
                    fields[index] = plain_name
            if fields[0] == "port":
                netlist.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "pin":
                cell = netlist.cells.setdefault(fields[1], [fields[2], {}])
                cell[1][fields[3]] = fields[4]
            elif fields[0] == "cell":
                netlist.cells.setdefault(fields[1], [fields[2], {}])
            else:
                raise SystemExit(f"rectify: unparsed line in {path}: {line.strip()}")
    netlist.index()
    return netlist


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, library):
    """A flat structural netlist as Yosys writes it (write_verilog -noattr -noexpr)."""
    text = open(path).read()
    netlist = Netlist(library)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"rectify: no module in {path}")
    body = module.group(2)
    ident = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    net_ref = rf"(?:{ident}\s*(?:\[\d+\])?)"
    widths = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (kind, f"{name}[{bit}]")
                widths[name] = width
            else:
                netlist.ports[name] = (kind, name)
    aliases = {}

    def net_name(reference):
        reference = reference.strip()
        match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?$", reference)
        if not match:
            raise SystemExit(f"rectify: unparsed net {reference!r} in {path}")
        return unescape(match.group(1)) + (match.group(2) or "")

    for target, source in re.findall(rf"\bassign\s+({net_ref})\s*=\s*({net_ref});", body):
        aliases[net_name(target)] = net_name(source)
    statements = re.finditer(rf"\n\s*({ident})\s*({ident})\s*\((.*?)\);", body, re.S)
    for statement in statements:
        master, name, connections = unescape(statement.group(1)), unescape(statement.group(2)), statement.group(3)
        if master in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {}
        for pin, reference in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if reference.startswith("{"):
                bits = [part.strip() for part in reference.strip("{} ").split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = net_name(bit)
            elif reference:
                pins[pin] = net_name(reference)
        netlist.cells[name] = [master, pins]

    # An assign joins two names of one net: keep the driven name, the port's where it is one
    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    for target in list(aliases):
        source = root(target)
        if netlist.ports.get(target, ("",))[0] == "output" and source not in netlist.ports:
            for cell in netlist.cells.values():
                for pin, net in cell[1].items():
                    if net == source:
                        cell[1][pin] = target
            for other in list(aliases):
                if aliases[other] == source:
                    aliases[other] = target
            aliases.pop(target)
    for cell in netlist.cells.values():
        for pin, net in cell[1].items():
            cell[1][pin] = root(net)
    for name, (direction, net) in list(netlist.ports.items()):
        netlist.ports[name] = (direction, root(net))
    netlist.index()
    return netlist


# ---------------------------------------------------------------- simulation

def source_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    cell, pin = driver
    if cell == "port":
        return ("port", pin)
    if netlist.is_state(cell):
        return ("state", cell, pin)
    return None


class Simulator:
    """Net values of a netlist for one set of random source values."""

    def __init__(self, netlist, seed, forced=None):
        self.netlist = netlist
        self.seed = seed
        self.values = {}
        self.forced = forced or {}

    def source_value(self, key):
        if key[0] == "port" and (key[1] in HELD_LOW or key[1].split("[")[0] in HELD_LOW):
            return 0
        if key[0] == "state" and key[2] in ("QN",):
            return MASK ^ self.random_word(("state", key[1], "Q"))
        return self.random_word(key)

    def random_word(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.forced:
                stack.pop()
                continue
            key = source_key(self.netlist, current)
            if key is not None:
                self.values[current] = self.source_value(key)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            missing = [other for input_pin, other in pins.items()
                       if input_pin in self.netlist.library.inputs[master]
                       and other not in self.values and other not in self.forced]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.forced.get(other, self.values.get(other))
                      for input_pin, other in pins.items()
                      if input_pin in self.netlist.library.inputs[master]}
            for input_pin in self.netlist.library.inputs[master]:
                inputs.setdefault(input_pin, 0)
            for output_pin, output_net in pins.items():
                function = self.netlist.library.outputs[master].get(output_pin)
                if function is not None:
                    self.values[output_net] = eval(function, {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.forced.get(net, self.values[net])


def state_inputs(netlist):
    """Every data pin of a register, latch, clock gate or macro: (cell, pin) -> net."""
    pins = {}
    for name in netlist.cells:
        if netlist.is_state(name):
            master, connections = netlist.cells[name]
            outputs = set(netlist.output_pins(name))
            for pin, net in connections.items():
                if pin not in outputs:
                    pins[(name, pin)] = net
    return pins


# Scan pins of the database's flops have no partner in the synthesized netlist
SCAN_PINS = {"SI", "SE"}


def compare(database, patched, seeds):
    """State-element inputs whose value differs, with the two nets."""
    database_pins = state_inputs(database)
    patched_pins = state_inputs(patched)
    differing = {}
    simulators = [(Simulator(database, seed), Simulator(patched, seed)) for seed in seeds]
    for key, patched_net in patched_pins.items():
        if key not in database_pins:
            continue
        database_net = database_pins[key]
        for database_sim, patched_sim in simulators:
            if database_sim.value(database_net) != patched_sim.value(patched_net):
                differing[key] = (database_net, patched_net)
                break
    missing = sorted(key for key in patched_pins if key not in database_pins and key[1] not in SCAN_PINS)
    return differing, missing, simulators


# ---------------------------------------------------------------- rectification

def fanin_cone(netlist, net, depth):
    """Nets of the combinational cone behind a net, breadth first, to a depth."""
    seen = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if source_key(netlist, current) is not None:
                continue
            cell, _ = netlist.driver[current]
            master, pins = netlist.cells[cell]
            for pin, other in pins.items():
                if pin in netlist.library.inputs[master] and other not in seen:
                    seen.append(other)
                    following.append(other)
        frontier = following
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="the routed database's netlist (tsv)")
    parser.add_argument("--database-verilog", action="store_true", help="read --database as Verilog")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--libs", required=True, help="liberty file globs")
    parser.add_argument("--edits", help="OpenROAD Tcl with the netlist edits")
    parser.add_argument("--report", help="summary of the patch")
    parser.add_argument("--nets", help="Tcl list of the nets whose pins change")
    parser.add_argument("--prefix", default="eco_report")
    parser.add_argument("--depth", type=int, default=12)
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.libs.split() for path in glob.glob(pattern)})
    library = Library(paths)
    if arguments.database_verilog:
        database = read_verilog(arguments.database, library)
    else:
        database = read_tsv(arguments.database, library)
    patched = read_verilog(arguments.patched, library)
    seeds = [1, 2]
    differing, missing, simulators = compare(database, patched, seeds)
    lines = [f"liberty files {len(paths)}, database cells {len(database.cells)}, patched cells {len(patched.cells)}",
             f"state-element inputs that differ: {len(differing)}"]
    for key in sorted(differing):
        lines.append(f"  {key[0]}/{key[1]}")
    if missing:
        lines.append(f"state-element inputs of the patched netlist missing from the database: {len(missing)}")
        for key in missing[:20]:
            lines.append(f"  {key[0]}/{key[1]}")
    print("\n".join(lines))
    if not arguments.edits:
        return 0

    points, _ = rectify(database, patched, differing, simulators, arguments)
    edits, summary, nets_line = patch(database, patched, simulators, points, arguments.prefix)
    seeds = [3, 4]
    differing, missing, _ = compare(database, patched, seeds)
    summary.append(f"state-element inputs that differ after the patch (seeds {seeds}): {len(differing)}")
    for key in sorted(differing):
        summary.append(f"  {key[0]}/{key[1]}")
    if differing:
        print("\n".join(summary))
        raise SystemExit("rectify: the patched database still differs")
    lines.extend(summary)
    with open(arguments.edits, "w") as file:
        file.write("\n".join(edits) + "\n")
    if arguments.nets:
        with open(arguments.nets, "w") as file:
            file.write("# Nets whose pins the functional ECO changes, written by eco/rectify.py\n" + nets_line + "\n")
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("Functional ECO patch by eco/rectify.py\n" + "\n".join(lines) + "\n")
    print("\n".join(summary))
    return 0


def words_of(simulators, side, net):
    return tuple(pair[side].value(net) for pair in simulators)


def transitive_fanout_states(netlist, net):
    """State-element input pins reached from a net through combinational cells."""
    reached = set()
    seen = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads.get(current, ()):
            if cell == "port":
                reached.add(("port", pin))
                continue
            if netlist.is_state(cell):
                reached.add((cell, pin))
                continue
            for output_pin in netlist.output_pins(cell):
                following = netlist.cells[cell][1][output_pin]
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
    return reached


def fanout_cells(netlist, net):
    """Combinational cells after a net, in evaluation order."""
    order = []
    state = {}
    stack = [(net, False)]
    # Depth-first post-order over the fanout, reversed, gives an evaluation order
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(current)
            continue
        if state.get(current):
            continue
        state[current] = True
        stack.append((current, True))
        for cell, pin in netlist.loads.get(current, ()):
            if cell == "port" or netlist.is_state(cell):
                continue
            for output_pin in netlist.output_pins(cell):
                following = netlist.cells[cell][1][output_pin]
                if not state.get(following):
                    stack.append((following, False))
    nets = list(reversed(order))
    cells = []
    seen = set()
    for current in nets:
        if current == net:
            continue
        cell, _ = netlist.driver[current]
        if cell not in seen:
            seen.add(cell)
            cells.append(cell)
    return cells


def patched_pin_net(patched, key):
    if key[0] == "port":
        return patched.ports[key[1]][1]
    cell = patched.cells.get(key[0])
    if cell is None:
        return None
    return cell[1].get(key[1])


def database_pin_net(database, key):
    if key[0] == "port":
        return database.ports[key[1]][1]
    return database.cells[key[0]][1][key[1]]


def load_states(netlist, load):
    """State-element inputs that one load pin of a net reaches."""
    cell, pin = load
    if cell == "port":
        return {("port", pin)}
    if netlist.is_state(cell):
        return {(cell, pin)}
    reached = set()
    for output_pin in netlist.output_pins(cell):
        reached |= transitive_fanout_states(netlist, netlist.cells[cell][1][output_pin])
    return reached


def evaluate_pins(netlist, base, loads, word, watched):
    """Values of watched nets when the given load pins read a word in place of their net."""
    cells = []
    seen = set()
    for cell, _ in loads:
        if cell not in seen:
            seen.add(cell)
            cells.append(cell)
    for cell, _ in loads:
        for output_pin in netlist.output_pins(cell):
            for following in fanout_cells(netlist, netlist.cells[cell][1][output_pin]):
                if following not in seen:
                    seen.add(following)
                    cells.append(following)
    order = topological(netlist, cells)
    overridden = set(loads)
    values = {}
    for cell in order:
        master, pins = netlist.cells[cell]
        arguments = {}
        for pin, other in pins.items():
            if pin in netlist.library.inputs[master]:
                if (cell, pin) in overridden:
                    arguments[pin] = word
                else:
                    arguments[pin] = values[other] if other in values else base.value(other)
        for output_pin, output_net in pins.items():
            function = netlist.library.outputs[master].get(output_pin)
            if function is not None:
                values[output_net] = eval(function, {"MASK": MASK}, {"v": arguments}) & MASK
    return {net: values.get(net, base.value(net)) for net in watched}


def topological(netlist, cells):
    """Cells ordered so that each comes after the cells among them that drive it."""
    members = set(cells)
    order = []
    state = {}
    for start in cells:
        if state.get(start):
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if expanded:
                order.append(cell)
                continue
            if state.get(cell):
                continue
            state[cell] = True
            stack.append((cell, True))
            master, pins = netlist.cells[cell]
            for pin, other in pins.items():
                if pin in netlist.library.inputs[master]:
                    driver = netlist.driver.get(other)
                    if driver and driver[0] in members and not state.get(driver[0]):
                        stack.append((driver[0], False))
    return order


def copy_cost(patched, database_index, simulators, net, memo):
    """Cells to copy for a patched net, cut at nets the database already has."""
    if net in memo:
        return memo[net]
    if words_of(simulators, 1, net) in database_index:
        memo[net] = set()
        return memo[net]
    if source_key(patched, net) is not None:
        raise SystemExit(f"rectify: patched source {net} has no database net")
    cell, _ = patched.driver[net]
    master, pins = patched.cells[cell]
    needed = {cell}
    for pin, other in pins.items():
        if pin in patched.library.inputs[master]:
            needed |= copy_cost(patched, database_index, simulators, other, memo)
    memo[net] = needed
    return needed


def depth_of(netlist, net, copies):
    """Buffer levels between a net and the first of its copies that no copy drives."""
    depth = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.is_state(driver[0]):
            return depth
        master, pins = netlist.cells[driver[0]]
        inputs = [other for pin, other in pins.items() if pin in netlist.library.inputs[master] and other in copies]
        if not inputs:
            return depth
        net = inputs[0]
        depth += 1


def check_point(database, patched, simulators, loads, words, reached):
    """Every reached state input takes its patched value when the loads read the words."""
    keys = sorted(reached)
    nets = [database_pin_net(database, key) for key in keys]
    for (database_sim, patched_sim), word in zip(simulators, words):
        values = evaluate_pins(database, database_sim, loads, word, nets)
        for key, database_net in zip(keys, nets):
            patched_net = patched_pin_net(patched, key)
            wanted = database_sim.value(database_net) if patched_net is None else patched_sim.value(patched_net)
            if values[database_net] != wanted:
                return False
    return True


def rectify(database, patched, differing, simulators, arguments):
    """Rectification points: (database net, its loads that move, patched net, registers mended)."""
    pending = dict(differing)
    database_index = signal_roots(database, simulators)
    patched_words = {net: words_of(simulators, 1, net) for net in patched.driver}
    classes = defaultdict(list)
    for net in database.driver:
        classes[words_of(simulators, 0, net)].append(net)
    points = []
    while pending:
        key = sorted(pending)[0]
        database_net, patched_net = pending[key]
        target = words_of(simulators, 1, patched_net)
        choice = None
        tried = set()
        for candidate in fanin_cone(database, database_net, arguments.depth):
            if candidate == database_net:
                loads = [(key[0], key[1])]
            else:
                if source_key(database, candidate) is not None and source_key(database, candidate)[0] == "undriven":
                    continue
                # Every buffered copy of the signal is one point. Only loads whose registers
                # all change may move to the new function, the first such load of a subtree.
                words = words_of(simulators, 0, candidate)
                if words in tried:
                    continue
                tried.add(words)
                copies = set(classes[words])
                loads = []
                moved_nets = set()
                # By depth, then by name: a set's order changes from one Python process to
                # the next, and it would number the buffer clones differently
                for net in sorted(copies, key=lambda other: (depth_of(database, other, copies), other)):
                    if net in moved_nets:
                        continue
                    for load in database.loads.get(net, ()):
                        states = load_states(database, load)
                        if not states or not states <= set(pending):
                            continue
                        loads.append(load)
                        cell = load[0]
                        if cell != "port" and not database.is_state(cell):
                            stack = [database.cells[cell][1][pin] for pin in database.output_pins(cell)]
                            while stack:
                                following = stack.pop()
                                if following in copies and following not in moved_nets:
                                    moved_nets.add(following)
                                    for inner in database.loads.get(following, ()):
                                        if inner[0] != "port" and not database.is_state(inner[0]):
                                            stack.extend(database.cells[inner[0]][1][pin] for pin in database.output_pins(inner[0]))
                if not loads:
                    continue
            reached = set()
            for load in loads:
                reached |= load_states(database, load)
            if key not in reached:
                continue
            required = []
            valid = True
            for (database_sim, _), wanted in zip(simulators, target):
                low = evaluate_pins(database, database_sim, loads, 0, [database_net])[database_net]
                high = evaluate_pins(database, database_sim, loads, MASK, [database_net])[database_net]
                if (wanted ^ low) & (wanted ^ high):
                    valid = False
                    break
                care = low ^ high
                required.append((care, ~(wanted ^ high) & care & MASK))
            if not valid:
                continue
            for net, words in patched_words.items():
                if not all((word ^ value) & care == 0 for word, (care, value) in zip(words, required)):
                    continue
                if not check_point(database, patched, simulators, loads, words, reached):
                    continue
                cost = len(copy_cost(patched, database_index, simulators, net, {}))
                score = (len(reached & set(pending)), -cost, -len(loads))
                if choice is None or score > choice[0]:
                    choice = (score, candidate, loads, net, sorted(reached & set(pending)))
        if choice is None:
            raise SystemExit(f"rectify: no rectification point for {key[0]}/{key[1]}")
        _, candidate, loads, net, covered = choice
        points.append((candidate, loads, net, covered))
        for other in covered:
            pending.pop(other)
    return points, []


def signal_roots(netlist, simulators):
    """For each simulated signal, the net that a copied gate reads: the root of its buffered
    copies, and a net without a port load before one with (a port's buffer output)."""
    classes = defaultdict(list)
    for net in netlist.driver:
        classes[words_of(simulators, 0, net)].append(net)
    roots = {}
    for words, nets in classes.items():
        if len(nets) == 1:
            roots[words] = nets[0]
            continue
        members = set(nets)
        roots[words] = min(nets, key=lambda net: (
            any(load[0] == "port" for load in netlist.loads.get(net, ())),
            depth_of(netlist, net, members), net))
    return roots


def plain_buffer(netlist, cell):
    """The input pin of a one-input, non-inverting cell, else None."""
    master, pins = netlist.cells[cell]
    inputs = [pin for pin in pins if pin in netlist.library.inputs[master]]
    outputs = netlist.output_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = netlist.library.outputs[master].get(outputs[0])
    if function is None:
        return None
    low = eval(function, {"MASK": MASK}, {"v": {inputs[0]: 0}}) & MASK
    high = eval(function, {"MASK": MASK}, {"v": {inputs[0]: MASK}}) & MASK
    return inputs[0] if (low, high) == (0, MASK) else None


def patch(database, patched, simulators, points, prefix):
    """Applies the points to the database's netlist and returns the OpenROAD edits."""
    database_index = signal_roots(database, simulators)
    copied = {}
    added = []
    new_nets = []
    edits = ["# Netlist edits of the functional ECO, written by eco/rectify.py",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]"]

    def copy(net):
        if net in copied:
            return copied[net]
        existing = database_index.get(words_of(simulators, 1, net))
        if existing is not None:
            copied[net] = existing
            return existing
        cell, output_pin = patched.driver[net]
        master, pins = patched.cells[cell]
        inputs = {pin: copy(other) for pin, other in pins.items() if pin in patched.library.inputs[master]}
        name = f"{prefix}_{len(added)}"
        output = f"{prefix}_net_{len(new_nets)}"
        new_nets.append(output)
        connections = dict(inputs)
        connections[output_pin] = output
        for other_pin, other_net in pins.items():
            if other_pin not in connections:
                raise SystemExit(f"rectify: {master} {cell} has a second output {other_pin}")
        added.append((name, master, connections, cell))
        database.cells[name] = [master, connections]
        database.driver[output] = (name, output_pin)
        for pin, other in inputs.items():
            database.loads[other].append((name, pin))
        copied[net] = output
        return output

    rewired = []
    clones = []
    for candidate, loads, patched_net, covered in points:
        class_words = words_of(simulators, 0, database.cells[loads[0][0]][1][loads[0][1]])
        members = {net for net in database.driver if words_of(simulators, 0, net) == class_words}
        target = copy(patched_net)
        cloned = {}

        def follow(old):
            # The new net for loads that were on old: the target for the signal's root, a
            # clone of old's buffer for a buffered copy of it
            if old in cloned:
                return cloned[old]
            driver = database.driver.get(old)
            pin_in = None
            if driver is not None and driver[0] != "port" and not database.is_state(driver[0]):
                pin_in = plain_buffer(database, driver[0])
            parent = database.cells[driver[0]][1][pin_in] if pin_in else None
            if parent is None or parent not in members:
                cloned[old] = target
                return target
            source = follow(parent)
            master = database.cells[driver[0]][0]
            name = f"{prefix}_{len(added)}"
            output = f"{prefix}_net_{len(new_nets)}"
            new_nets.append(output)
            connections = {pin_in: source, driver[1]: output}
            added.append((name, master, connections, f"clone of {driver[0]}"))
            clones.append(name)
            database.cells[name] = [master, connections]
            database.driver[output] = (name, driver[1])
            database.loads[source].append((name, pin_in))
            cloned[old] = output
            return output

        for cell, pin in loads:
            if cell == "port":
                raise SystemExit(f"rectify: port {pin} would move to a new net")
            old = database.cells[cell][1][pin]
            new = follow(old) if old in members else target
            database.cells[cell][1][pin] = new
            database.loads[old].remove((cell, pin))
            database.loads[new].append((cell, pin))
            rewired.append((cell, pin, old, new))

    # Dead gates: the combinational cells that the moved loads leave driving nothing
    removed = []
    removed_nets = set()
    worklist = [old for _, _, old, _ in rewired]
    while worklist:
        net = worklist.pop()
        driver = database.driver.get(net)
        if database.loads.get(net) or driver is None or driver[0] == "port" or database.is_state(driver[0]):
            continue
        name = driver[0]
        outputs = [database.cells[name][1][pin] for pin in database.output_pins(name)]
        if any(database.loads.get(other) for other in outputs):
            continue
        master, pins = database.cells[name]
        removed_nets |= set(pins.values())
        for pin, other in pins.items():
            if other in outputs:
                database.driver.pop(other, None)
            elif (name, pin) in database.loads.get(other, []):
                database.loads[other].remove((name, pin))
                worklist.append(other)
        removed.append((name, master))
        del database.cells[name]

    def own(name):
        return database.database_names.get(name, name)

    for net in new_nets:
        edits.append(f"odb::dbNet_create $block {{{net}}}")
    for name, master, connections, source in added:
        edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        for pin, net in sorted(connections.items()):
            edits.append(f"[$inst findITerm {pin}] connect [$block findNet {{{own(net)}}}]")
    for cell, pin, old, target in rewired:
        edits.append(f"set iterm [[$block findInst {{{own(cell)}}}] findITerm {pin}]")
        edits.append("$iterm disconnect")
        edits.append(f"$iterm connect [$block findNet {{{own(target)}}}]")
    for name, master in removed:
        edits.append(f"odb::dbInst_destroy [$block findInst {{{own(name)}}}]")
    touched = set(new_nets)
    for name, master, connections, source in added:
        touched |= set(connections.values())
    for cell, pin, old, target in rewired:
        touched |= {old, target}
    touched |= removed_nets
    touched = sorted(net for net in touched if net in database.driver or database.loads.get(net))
    nets_line = "set eco_touched_nets {" + " ".join(f"{{{own(net)}}}" for net in touched) + "}"
    summary = [f"rectification points: {len(points)}"]
    summary.append(f"nets whose pins change: {len(touched)}")
    for candidate, loads, patched_net, covered in points:
        summary.append(f"  net {candidate}: {len(loads)} loads move to the patched function of {patched_net}, "
                       f"for {len(covered)} state-element inputs")
    summary.append(f"cells added: {len(added)}")
    for name, master, connections, source in added:
        summary.append(f"  {name} {master} ({source if source.startswith('clone') else 'patched cell ' + source})")
    summary.append(f"load pins moved: {len(rewired)}")
    for cell, pin, old, target in rewired:
        summary.append(f"  {cell}/{pin}: {old} -> {target}")
    summary.append(f"cells removed: {len(removed)}")
    for name, master in removed:
        summary.append(f"  {name} {master}")
    return edits, summary, nets_line


if __name__ == "__main__":
    sys.exit(main())
