#!/usr/bin/env python3
# ============================================================================
# cone_copy.py    netlist comparison and edit script of the ECO
# ============================================================================

import argparse
import json
import math
import re
import sys
import threading
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^BUF")
DELAY = re.compile(r"^(BUF|HB[0-9])")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PART = 20
NEW_GATE = re.compile(r"^ICGx1_")
SCAN_TWIN = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$")


def cell_class(master):
    if FLOP.match(master):
        return "flop"
    if GATE.match(master):
        return "gate"
    if MACRO.match(master):
        return "macro"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


def read_lef_pins(paths):
    """Direction of every signal pin of every macro: {master: {pin: dir}}."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins


def read_functions(paths):
    """Output functions of the library's cells, by master: {master: {pin: code}}."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():]
                stop = re.search(r"\bpin\s*\(", tail)
                block = tail[:stop.start()] if stop else tail
                found = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
                if found:
                    pins[pin.group(1)] = compile_function(found.group(1))
            functions[cell.group(1)] = pins
    return functions


def compile_function(text):
    """A Liberty function as Python over integers used as bit vectors."""
    code = text.strip().replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", code)
    return compile(code, text, "eval")


class Values:
    """Every net as a vector of random simulations, its leaves shared by name."""

    # Segments of uniform, mostly-low and mostly-high leaves, so that a
    # difference behind a wide decode (an address, a full count) shows too
    SEGMENT = 4096
    MIXES = ((1, "and"), (4, "and"), (4, "or"), (8, "and"), (8, "or"))
    WIDTH = SEGMENT * len(MIXES)

    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}
        self.seed = seed

    def leaf(self, key):
        import random
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        for index, (words, join) in enumerate(self.MIXES):
            part = generator.getrandbits(self.SEGMENT)
            for _ in range(words - 1):
                other = generator.getrandbits(self.SEGMENT)
                part = part & other if join == "and" else part | other
            value |= part << (index * self.SEGMENT)
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = self.mask
        else:
            driver = self.netlist.drivers.get(net)
            if driver is None:
                result = self.leaf(f"undriven:{net}")
            elif driver[0] == "":
                result = self.leaf(f"port:{net}")
            else:
                cell, pin = driver
                master, _ = self.netlist.cells[cell]
                code = self.functions.get(master, {}).get(pin)
                if cell_class(master) != "logic" or code is None:
                    result = self.leaf(f"cell:{cell}:{pin}")
                else:
                    values = {p: self.of(n) for p, n in self.netlist.inputs(cell).items()}
                    result = eval(code, {}, {"v": values}) & self.mask
        self.memo[net] = result
        return result


class Cnf:
    """Clauses of cones, for a proof that two nets are equal."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.leaves = {}

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = Literal(self, self.fresh())
        return self.leaves[key]


class Literal:
    """A literal whose operators add the clauses of their gate."""

    def __init__(self, cnf, number):
        self.cnf = cnf
        self.number = number

    def __invert__(self):
        return Literal(self.cnf, -self.number)

    def __and__(self, other):
        a, b, z = self.number, other.number, self.cnf.fresh()
        self.cnf.clauses += [[-z, a], [-z, b], [z, -a, -b]]
        return Literal(self.cnf, z)

    def __or__(self, other):
        a, b, z = self.number, other.number, self.cnf.fresh()
        self.cnf.clauses += [[z, -a], [z, -b], [-z, a, b]]
        return Literal(self.cnf, z)

    def __xor__(self, other):
        a, b, z = self.number, other.number, self.cnf.fresh()
        self.cnf.clauses += [[-z, a, b], [-z, -a, -b], [z, -a, b], [z, a, -b]]
        return Literal(self.cnf, z)


def cone_literal(netlist, functions, cnf, net, memo):
    """The literal of a net, its cone down to registers, gates, macros and ports."""
    if net in memo:
        return memo[net]
    if net == "1'b0":
        result = Literal(cnf, -1)
    elif net == "1'b1":
        result = Literal(cnf, 1)
    else:
        driver = netlist.drivers.get(net)
        if driver is None:
            result = cnf.leaf(f"undriven:{net}")
        elif driver[0] == "":
            result = cnf.leaf(f"port:{net}")
        else:
            cell, pin = driver
            master, _ = netlist.cells[cell]
            code = functions.get(master, {}).get(pin)
            if cell_class(master) != "logic" or code is None:
                result = cnf.leaf(f"cell:{cell}:{pin}")
            else:
                values = {p: cone_literal(netlist, functions, cnf, n, memo)
                          for p, n in netlist.inputs(cell).items()}
                result = eval(code, {}, {"v": values})
    memo[net] = result
    return result


def proved_equal(functions, first, first_net, second, second_net, work):
    """True if the two nets are equal for every value of their leaves."""
    import subprocess
    cnf = Cnf()
    a = cone_literal(first, functions, cnf, first_net, {})
    b = cone_literal(second, functions, cnf, second_net, {})
    miter = a ^ b
    cnf.clauses.append([miter.number])
    path = f"{work}/miter.cnf"
    with open(path, "w") as out:
        out.write(f"p cnf {cnf.count} {len(cnf.clauses)}\n")
        for clause in cnf.clauses:
            out.write(" ".join(map(str, clause)) + " 0\n")
    answer = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True).stdout
    if "UNSATISFIABLE" in answer:
        return True
    if "SATISFIABLE" in answer:
        return False
    raise SystemExit(f"cone_copy: the solver gave no answer on {first_net}: {answer.strip()}")


# ----------------------------------------------------------------------------
# Netlist reader: one flat module of cells
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F_xz]+|\[\d+(?::\d+)?\]|\d+|[(){}.,;:\[\]]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:].rstrip()
        yield word


class Netlist:
    def __init__(self, path, lef_pins):
        self.ports = {}          # bit name -> input/output
        self.widths = {}         # vector name -> (msb, lsb)
        self.cells = {}          # name -> (master, {pin: net})
        self.drivers = {}        # net -> (cell, pin) or ("", port)
        self.loads = defaultdict(list)
        self.lef_pins = lef_pins
        self.read(path)

    def bits(self, name, rng):
        if rng is None:
            return [name]
        msb, lsb = rng
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def read(self, path):
        words = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            word = words[position]
            position += 1
            return word

        def peek():
            return words[position]

        def expression():
            # one bit-list, most significant bit first
            word = take()
            if word == "{":
                items = []
                while True:
                    items.extend(expression())
                    word = take()
                    if word == "}":
                        return items
            if re.match(r"\d+'[bh]", word):
                base = 2 if "'b" in word else 16
                width = int(word.split("'")[0])
                value = int(word.split("'")[1][1:].replace("_", ""), base)
                return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
            if peek().startswith("["):
                index = take()[1:-1]
                if ":" in index:
                    msb, lsb = (int(x) for x in index.split(":"))
                    return self.bits(word, (msb, lsb))
                return [f"{word}[{index}]"]
            if word in self.widths:
                return self.bits(word, self.widths[word])
            return [word]

        while position < len(words):
            word = take()
            if word in ("module", "endmodule"):
                if word == "module":
                    while take() != ";":
                        pass
                continue
            if word in ("input", "output", "wire", "inout"):
                rng = None
                if peek().startswith("["):
                    msb, lsb = (int(x) for x in take()[1:-1].split(":"))
                    rng = (msb, lsb)
                while True:
                    name = take()
                    if rng:
                        self.widths[name] = rng
                    if word in ("input", "output"):
                        for bit in self.bits(name, rng):
                            self.ports[bit] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            master = word
            name = take()
            if take() != "(":
                raise SystemExit(f"{path}: cannot read cell {name}")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise SystemExit(f"{path}: cannot read a pin of {name}")
                pin = take()
                take()
                if peek() == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for i, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - i}]"] = net
            take()
            self.cells[name] = (master, pins)

        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
        for name, (master, pins) in self.cells.items():
            directions = self.lef_pins.get(master)
            if directions is None:
                raise SystemExit(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions.get(pin, directions.get(base))
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return {pin: net for pin, net in pins.items()
                if directions.get(pin, directions.get(pin.split("[")[0])) != "output"}


# ----------------------------------------------------------------------------
# Database reader: the placed and routed DEF
# ----------------------------------------------------------------------------

def def_name(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.places = {}         # instance -> (x, y)
        self.masters = {}        # instance -> master
        self.raw = {}            # plain name -> DEF name
        self.net_pins = {}       # net -> [(instance, pin)]; "PIN" for ports
        self.pin_net = {}        # (instance, pin) -> net
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-":
                        name = def_name(words[1])
                        self.raw[name] = words[1]
                        self.masters[name] = words[2]
                        if "(" in words:
                            i = words.index("(")
                            self.places[name] = (int(words[i + 1]), int(words[i + 2]))
                elif section == "NETS":
                    if words[0] == "-":
                        statement = words
                    elif statement:
                        statement.extend(words)
                    if statement and (words[-1] == ";" or "+" in words):
                        self.add_net(statement)
                        statement = []

    def add_net(self, words):
        net = def_name(words[1])
        self.raw.setdefault(net, words[1])
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            instance, pin = def_name(words[i + 1]), words[i + 2]
            pins.append((instance, pin))
            self.pin_net[(instance, pin)] = net
            i += 4
        self.net_pins[net] = pins

    def driver(self, net, lef_pins):
        for instance, pin in self.net_pins.get(net, []):
            if instance == "PIN":
                continue
            master = self.masters[instance]
            if lef_pins[master].get(pin) == "output":
                return instance, pin
        return None

    def buffer_tree(self, net, lef_pins, through=BUFFER):
        """Nets reached from net through non-inverting buffers, net first."""
        found = [net]
        for current in found:
            for instance, pin in self.net_pins.get(current, []):
                if instance == "PIN":
                    continue
                master = self.masters[instance]
                if through.match(master) and lef_pins[master].get(pin) == "input":
                    for out_pin, direction in lef_pins[master].items():
                        if direction == "output":
                            out_net = self.pin_net.get((instance, out_pin))
                            if out_net and out_net not in found:
                                found.append(out_net)
        return found


def defaultdict_count(items):
    counts = defaultdict(int)
    for item in items:
        counts[item] += 1
    return counts


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tcl_name(name):
    # names keep the database's escaped brackets and go in braces
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


# ----------------------------------------------------------------------------
# ECO plan
# ----------------------------------------------------------------------------

class Eco:
    def __init__(self, args):
        self.args = args
        self.lef_pins = read_lef_pins(args.lef)
        self.old = Netlist(args.old, self.lef_pins)
        self.new = Netlist(args.new, self.lef_pins)
        self.layout = Layout(args.def_file)
        self.functions = read_functions(args.lib)
        self.old_values = Values(self.old, self.functions)
        self.new_values = Values(self.new, self.functions)
        self.old_by_value = {}
        self.tcl = []
        self.new_cells = {}      # name -> master
        self.new_nets = []
        self.copied = {}         # new-netlist net -> database net
        self.connections = []    # (cell, pin, net)
        self.reused = 0
        self.refuted = 0
        self.places = {}         # new cell -> anchor
        self.sources = {}        # copied cell -> its cell in the new netlist
        self.proof_memo = {}
        self.prove_pattern = re.compile(args.prove) if args.prove else None

    # ---------------------------------------------------------------- changed points
    def compare(self):
        """Pins whose function differs by simulation, new and removed cells by name."""
        changed, added, removed = [], [], []
        for name, (master, pins) in sorted(self.new.cells.items()):
            if cell_class(master) not in ("flop", "gate"):
                continue
            if name not in self.old.cells:
                added.append(name)
                continue
            old_pins = self.old.cells[name][1]
            for pin, net in sorted(self.new.inputs(name).items()):
                old_net = old_pins.get(pin)
                if old_net is None or self.new_values.of(net) != self.old_values.of(old_net):
                    changed.append((name, pin))
                elif self.needs_proof(net) and not self.same_function(net, old_net):
                    changed.append((name, pin))
        layout_only = re.compile(self.args.layout_only) if self.args.layout_only else None
        for name, (master, _) in sorted(self.old.cells.items()):
            if cell_class(master) in ("flop", "gate", "macro") and name not in self.new.cells:
                if layout_only and layout_only.match(name):
                    continue
                removed.append(name)
        for name, (master, _) in self.new.cells.items():
            if cell_class(master) == "macro" and name not in self.old.cells:
                raise SystemExit(f"new macro {name}: not handled by this ECO")
        # scan outputs are tied low until the layout stitches the chains
        for port, direction in self.new.ports.items():
            if port.startswith("scan_out"):
                continue
            if direction == "output" and self.new_values.of(port) != self.old_values.of(port):
                raise SystemExit(f"output {port} changes: not handled by this ECO")
            if direction == "output" and self.needs_proof(port) and not self.same_function(port, port):
                raise SystemExit(f"output {port} changes: not handled by this ECO")
        return changed, added, removed

    def needs_proof(self, net):
        """True if the net's cone in the new netlist holds a cell named by --prove."""
        if not self.args.prove:
            return False
        if net in self.proof_memo:
            return self.proof_memo[net]
        self.proof_memo[net] = False
        driver = self.new.drivers.get(net)
        result = False
        if driver is not None and driver[0]:
            cell = driver[0]
            result = bool(self.prove_pattern.match(cell))
            if not result and cell_class(self.new.cells[cell][0]) == "logic":
                result = any(self.needs_proof(other) for other in self.new.inputs(cell).values())
        self.proof_memo[net] = result
        return result

    def same_function(self, net, old_net):
        # A difference that few vectors reach can hide from simulation, so
        # cones through the changed logic are compared by proof as well
        try:
            return proved_equal(self.functions, self.new, net, self.old, old_net, self.args.out)
        except (AttributeError, TypeError):
            # a cone that folds to a constant on either side has no miter
            new_value, old_value = self.new_values.of(net), self.old_values.of(old_net)
            return new_value == old_value and new_value in (0, self.new_values.mask)

    # ---------------------------------------------------------------- database nets
    def old_net_in_layout(self, net):
        """The database net of a net of release 1.0's final netlist, if it is logic's."""
        if net not in self.layout.net_pins:
            return None
        driver = self.old.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        return net

    def nearest(self, nets, anchor, sinks=None):
        best, best_distance = None, None
        for net in nets:
            points = []
            for instance, pin in self.layout.net_pins.get(net, []):
                if instance == "PIN":
                    continue
                if sinks and not sinks(instance, pin):
                    continue
                points.append(self.layout.places.get(instance))
            place = centroid(points)
            if place is None:
                continue
            d = distance(place, anchor)
            if best is None or d < best_distance:
                best, best_distance = net, d
        return best

    def port_net(self, port, anchor):
        net = self.layout.pin_net.get(("PIN", port))
        if net is None:
            raise SystemExit(f"port {port} has no net in the layout")
        tree = self.layout.buffer_tree(net, self.lef_pins)
        # the port's own net keeps its buffer alone
        choices = tree[1:] or tree
        return self.nearest(choices, anchor) or choices[0]

    def register_net(self, cell, pin, anchor):
        net = self.layout.pin_net.get((cell, pin))
        if net is None:
            raise SystemExit(f"{cell}/{pin} has no net in the layout")
        return self.nearest(self.layout.buffer_tree(net, self.lef_pins), anchor) or net

    # ---------------------------------------------------------------- cone copy
    def fresh_net(self):
        name = f"{self.args.prefix}net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def build(self, net, anchor):
        """The database net that carries the new netlist's net."""
        if net in self.copied:
            return self.copied[net]
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} in a cone: not handled by this ECO")
        old_net = self.old_by_value.get(self.new_values.of(net))
        if old_net is not None and self.new_values.of(net) not in (0, self.new_values.mask):
            layout_net = self.old_net_in_layout(old_net)
            # equal vectors only propose a net, which a proof must confirm
            if layout_net is not None and not proved_equal(
                    self.functions, self.new, net, self.old, old_net, self.args.out):
                self.refuted += 1
                layout_net = None
            if layout_net is not None:
                self.reused += 1
                self.copied[net] = layout_net
                return layout_net
        driver = self.new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell == "":
            result = self.port_net(pin, anchor)
        else:
            master, _ = self.new.cells[cell]
            kind = cell_class(master)
            if kind in ("flop", "macro", "gate"):
                if cell in self.new_cells:
                    result = self.new_cell_output(cell, pin)
                elif cell in self.layout.masters:
                    result = self.register_net(cell, pin, anchor)
                else:
                    raise SystemExit(f"{cell} is neither in the layout nor new")
            else:
                copy = f"{self.args.prefix}cell_{len(self.new_cells)}"
                self.new_cells[copy] = master
                self.sources[copy] = cell
                self.places[copy] = anchor
                result = self.fresh_net()
                self.connections.append((copy, pin, result))
                self.copied[net] = result
                for in_pin, in_net in sorted(self.new.inputs(cell).items()):
                    self.connections.append((copy, in_pin, self.build(in_net, anchor)))
        self.copied[net] = result
        return result

    def new_cell_output(self, cell, pin):
        key = f"{cell}/{pin}"
        if key not in self.copied:
            net = self.fresh_net()
            self.copied[key] = net
            self.connections.append((cell, pin, net))
        return self.copied[key]

    # ---------------------------------------------------------------- clocks
    def clock_net(self, cell, anchor):
        """Database net for the clock pin of a new or changed register or gate."""
        net = self.new.cells[cell][1]["CLK"]
        driver = self.new.drivers[net]
        if driver[0] == "":
            root = self.layout.pin_net[("PIN", driver[1])]
        else:
            gate = driver[0]
            if gate in self.new_cells:
                return self.new_cell_output(gate, driver[1])
            root = self.layout.pin_net[(gate, driver[1])]
        tree = self.layout.buffer_tree(root, self.lef_pins)

        # A new gate hangs where release 1.0's gates hang, a flop on a leaf
        # among flops, so that both meet the tree's balanced arrival
        kind = cell_class(self.new.cells[cell][0])

        def clocked(instance, pin):
            return pin == "CLK" and cell_class(self.layout.masters[instance]) == kind

        return self.nearest(tree, anchor, clocked) or root

    def clock_source(self, cell):
        """The clock gate that drives a cell's clock pin, or None for a port."""
        driver = self.new.drivers[self.new.cells[cell][1]["CLK"]]
        return driver[0] or None

    def scan_enable_net(self, anchor):
        root = self.layout.pin_net[("PIN", "scan_en")]
        tree = self.layout.buffer_tree(root, self.lef_pins)
        return self.nearest(tree, anchor, lambda instance, pin: pin == "SE") or root

    def clock_root(self, cell):
        net = self.new.cells[cell][1]["CLK"]
        while True:
            driver = self.new.drivers[net]
            if driver[0] == "":
                return driver[1]
            net = self.new.cells[driver[0]][1]["CLK"]

    # ---------------------------------------------------------------- anchors
    def anchor_of(self, cell):
        """Centre of the placed registers, gates and macros around a new cell."""
        points = []
        seen = set()
        queue = [cell]
        while queue and len(seen) < 400:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            master, pins = self.new.cells[current]
            for pin, net in pins.items():
                if pin in ("CLK", "SE", "SI") or net.startswith("1'b"):
                    continue
                if self.lef_pins[master].get(pin) == "output":
                    neighbours = [load for load, _ in self.new.loads.get(net, [])]
                else:
                    driver = self.new.drivers.get(net)
                    neighbours = [driver[0]] if driver and driver[0] else []
                if len(neighbours) > 16:
                    continue
                for other in neighbours:
                    kind = cell_class(self.new.cells[other][0])
                    if kind == "logic":
                        queue.append(other)
                    elif other in self.layout.places:
                        points.append(self.layout.places[other])
        return centroid(points)

    # ---------------------------------------------------------------- plan
    def run(self):
        # a net of release 1.0 for each vector, one driven by logic before one
        # behind a buffer or delay cell
        for net in self.old.drivers:
            if self.old_net_in_layout(net) is None:
                continue
            value = self.old_values.of(net)
            master = self.old.cells[self.old.drivers[net][0]][0]
            if value not in self.old_by_value or (
                    DELAY.match(self.old.cells[self.old.drivers[self.old_by_value[value]][0]][0])
                    and not DELAY.match(master)):
                self.old_by_value[value] = net
        changed, added, removed = self.compare()
        if removed:
            raise SystemExit(f"registers or gates removed by the change: {removed[:5]}; not handled by this ECO")

        # new registers and gates first, so that cones can read them
        anchors = {}
        for cell in added:
            master = self.new.cells[cell][0]
            if cell_class(master) == "flop":
                match = SCAN_TWIN.match(master)
                if not match:
                    raise SystemExit(f"{cell}: {master} has no scan twin")
                master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            elif cell_class(master) == "gate":
                # a new gate drives its flops with no tree below it
                master = NEW_GATE.sub("ICGx2_", master)
            self.new_cells[cell] = master
        for cell in added:
            anchors[cell] = self.anchor_of(cell)
            if anchors[cell] is None:
                raise SystemExit(f"{cell}: nothing placed near it to anchor it")

        # Flops behind a gate of release 1.0 stand beside it. A new gate and
        # its flops stand together at the centre of the flops' own anchors,
        # so that no gated net runs far without a tree.
        groups = defaultdict(list)
        for cell in added:
            if cell_class(self.new.cells[cell][0]) == "flop" and self.clock_source(cell):
                groups[self.clock_source(cell)].append(cell)
        for gate, flops in groups.items():
            if gate in self.layout.places:
                place = self.layout.places[gate]
            else:
                place = centroid([anchors[flop] for flop in flops])
                anchors[gate] = place
            for flop in flops:
                anchors[flop] = place
        for cell in added:
            self.places[cell] = anchors[cell]
        self.sequential = [cell for cell in added]

        # cones of the changed and the new pins
        points = [(cell, pin) for cell, pin in changed]
        for cell in added:
            points.extend((cell, pin) for pin in sorted(self.new.inputs(cell)))
        edits = []
        for cell, pin in points:
            anchor = anchors.get(cell) or self.layout.places[cell]
            if pin == "CLK":
                net = self.clock_net(cell, anchor)
            elif pin == "SE" and cell_class(self.new.cells[cell][0]) == "gate":
                net = self.scan_enable_net(anchor)
            else:
                net = self.build(self.new.cells[cell][1][pin], anchor)
            edits.append((cell, pin, net))
        for cell in added:
            if cell_class(self.new.cells[cell][0]) == "flop":
                edits.append((cell, "SE", self.scan_enable_net(anchors[cell])))
            master, pins = self.new.cells[cell]
            for pin, net in pins.items():
                if self.lef_pins[master].get(pin) == "output":
                    self.new_cell_output(cell, pin)

        self.spread()
        chains = self.stitch(added, anchors)
        self.write(changed, added, edits, chains)

    # ---------------------------------------------------------------- placement hints
    def spread(self):
        nets = defaultdict(list)
        for cell, pin, net in self.connections:
            nets[net].append(cell)
        points = {}
        for net, cells in nets.items():
            points[net] = []
            for instance, pin in self.layout.net_pins.get(net, []):
                if instance != "PIN" and instance in self.layout.places:
                    points[net].append(self.layout.places[instance])
        cell_nets = defaultdict(list)
        for cell, pin, net in self.connections:
            cell_nets[cell].append(net)
        for _ in range(20):
            moved = {}
            for cell, anchor in self.places.items():
                if cell in self.layout.places or cell in self.sequential:
                    continue
                around = []
                for net in cell_nets.get(cell, []):
                    if len(self.layout.net_pins.get(net, [])) > 16:
                        continue
                    around.extend(points.get(net, []))
                    around.extend(self.places[other] for other in nets[net] if other != cell and other in self.places)
                moved[cell] = centroid(around + [anchor]) or anchor
            self.places.update(moved)

    # ---------------------------------------------------------------- scan
    def stitch(self, added, anchors):
        chains = defaultdict(list)
        for line in open(self.args.chains):
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()
            chains[int(chain)].append((clock, instance))
        flops = [cell for cell in added if cell_class(self.new.cells[cell][0]) == "flop"]
        by_clock = defaultdict(list)
        for cell in flops:
            by_clock[self.clock_root(cell)].append(cell)
        self.scan_edits = []
        used = set()
        for clock, cells in sorted(by_clock.items()):
            # parts of at most SCAN_PART flops go to different chains, so the
            # chains of one clock stay within a few flops of each other
            cells.sort(key=lambda c: anchors[c])
            parts = math.ceil(len(cells) / SCAN_PART)
            size = math.ceil(len(cells) / parts)
            for start in range(0, len(cells), size):
                part = cells[start:start + size]
                middle = centroid([anchors[c] for c in part])
                best = None
                for pass_ in ("free", "any"):
                    for chain, members in chains.items():
                        if members[0][0] != clock or (pass_ == "free" and chain in used):
                            continue
                        for index, (_, instance) in enumerate(members[:-1]):
                            place = self.layout.places.get(def_name(instance))
                            if place is None:
                                continue
                            d = distance(place, middle)
                            if best is None or d < best[0]:
                                best = (d, chain, index)
                    if best is not None:
                        break
                if best is None:
                    raise SystemExit(f"no free scan chain on {clock}")
                _, chain, index = best
                used.add(chain)
                members = chains[chain]
                after = def_name(members[index][1])
                order = []
                left = list(part)
                here = self.layout.places[after]
                while left:
                    left.sort(key=lambda c: distance(anchors[c], here))
                    order.append(left.pop(0))
                    here = anchors[order[-1]]
                next_pin = (def_name(members[index + 1][1]), "SI")
                self.scan_edits.append((after, order, next_pin))
                chains[chain] = members[:index + 1] + [(clock, c) for c in order] + members[index + 1:]
        return chains

    # ---------------------------------------------------------------- output
    def write(self, changed, added, edits, chains):
        out = self.args.out
        lines = [
            "# generated by eco/cone_copy.py: database edits of the ECO",
            "set eco_block [ord::get_db_block]",
            "set eco_db    [ord::get_db]",
            "set eco_touched {}",
            "set eco_new_cells {}",
            "set eco_new_sequential {}",
            "proc eco_inst {name} {",
            "  set inst [$::eco_block findInst $name]",
            "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
            "  return $inst",
            "}",
            "proc eco_net {name} {",
            "  set net [$::eco_block findNet $name]",
            "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
            "  return $net",
            "}",
            "proc eco_connect {inst pin net} {",
            "  set iterm [[eco_inst $inst] findITerm $pin]",
            "  if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
            "  set old [$iterm getNet]",
            "  if {$old ne \"NULL\"} {",
            "    lappend ::eco_touched [$old getName]",
            "    $iterm disconnect",
            "  }",
            "  $iterm connect [eco_net $net]",
            "  lappend ::eco_touched $net",
            "}",
            "",
            "# nets",
        ]
        for net in self.new_nets:
            lines.append(f"odb::dbNet_create $eco_block {tcl_name(net)}")
        lines.append("\n# cells, at the centre of their connections")
        for cell, master in self.new_cells.items():
            x, y = self.places[cell]
            lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {tcl_name(cell)}]")
            lines.append(f"$inst setLocation {int(x)} {int(y)}")
            lines.append("$inst setPlacementStatus PLACED")
            lines.append("lappend eco_new_cells $inst")
            if cell in self.sequential:
                lines.append("lappend eco_new_sequential $inst")
        lines.append("\n# cone connections")
        for cell, pin, net in self.connections:
            lines.append(f"eco_connect {tcl_name(cell)} {tcl_name(pin)} {tcl_name(net)}")
        lines.append("\n# changed and new register pins")
        for cell, pin, net in edits:
            lines.append(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}")
        lines.append("\n# scan segments")
        for after, order, (next_cell, next_pin) in self.scan_edits:
            into = self.layout.pin_net[(next_cell, next_pin)] if next_cell != "PIN" else None
            if next_cell == "PIN":
                raise SystemExit("a scan segment at a chain's end is not handled")
            previous = into
            for cell in order:
                lines.append(f"eco_connect {tcl_name(cell)} SI {tcl_name(previous)}")
                previous = self.copied[f"{cell}/QN"]
            lines.append(f"eco_connect {tcl_name(next_cell)} {next_pin} {tcl_name(previous)}")
        with open(f"{out}/edits.tcl", "w") as file:
            file.write("\n".join(lines) + "\n")

        with open(f"{out}/scan_chains.txt", "w") as file:
            file.write(f"# scan chains of fayette_lin after the release {self.args.release} ECO: chain position clock instance\n")
            file.write("# scan_in[chain] feeds position 0, the last position drives scan_out[chain];\n")
            file.write("# every flop shifts through QN, so each one inverts the bit\n")
            for chain in sorted(chains):
                for position, (clock, instance) in enumerate(chains[chain]):
                    file.write(f"{chain} {position} {clock} {def_name(instance)}\n")

        counts = defaultdict(int)
        for master in self.new_cells.values():
            counts[cell_class(master)] += 1
        summary = {
            "changed_pins": [f"{c}/{p}" for c, p in changed],
            "added_registers": [c for c in added if cell_class(self.new.cells[c][0]) == "flop"],
            "added_gates": [c for c in added if cell_class(self.new.cells[c][0]) == "gate"],
            "cells_added": dict(counts),
            "nets_added": len(self.new_nets),
            "nets_reused": self.reused,
            "reuses_refuted": self.refuted,
            "copied_by_unit": dict(sorted(defaultdict_count(
                source.split(".")[0] if "." in source else "(top)" for source in self.sources.values()).items())),
            "scan_segments": [{"after": a, "cells": len(o)} for a, o, _ in self.scan_edits],
        }
        with open(f"{out}/summary.json", "w") as file:
            json.dump(summary, file, indent=2)
        print(f"cone_copy: {len(changed)} changed pins, {len(added)} new registers and gates, "
              f"{sum(counts.values())} cells to add, {self.reused} nets reused, {self.refuted} refuted by proof")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    # Later releases: names of the new cells and nets, the release that the
    # chain list names, and layout cells (spares) that no netlist holds
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--release", default="1.1")
    parser.add_argument("--layout-only", default="", metavar="REGEX")
    # Compare points whose cone holds cells of these names (a changed unit's
    # logic and registers) are proved as well as simulated
    parser.add_argument("--prove", default="", metavar="REGEX")
    args = parser.parse_args()
    Eco(args).run()


if __name__ == "__main__":
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    # Cones are followed by recursion, which needs a deep stack. A failure
    # in the worker thread must still end the program with an error.
    failure = []

    def run():
        try:
            main()
        except BaseException as error:
            failure.append(error)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if failure:
        error = failure[0]
        if isinstance(error, SystemExit):
            sys.exit(error.code if isinstance(error.code, int) else f"cone_copy: {error.code}")
        raise error
