#!/usr/bin/env python3
"""Finds the logic that a functional change touches and writes the edits that take it into the routed database.

Both synthesized netlists are read flat. Each net gets a hash of the logic that drives it, down to the leaves
(registers by name, input ports, macro outputs, clock gate outputs and constants), with cell sizes and flavours
ignored. An endpoint (register D and CLK, clock gate input, macro input pin or output port) whose hash differs
is compared in function: random simulation finds those that differ, and ABC's equivalence check must prove the
rest equal, or they count as changed too. Unnamed registers (recoded state machines) match only by the hash of
their input logic; the others are removed and added.

Usage: eco_points.py OLD_SYNTH NEW_SYNTH DATABASE_NETLIST LEF_FOLDER REPORT PLAN
"""
import glob
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\d+(?::\d+)?\])|(\d+'[bh][0-9a-fxzA-FXZ]+)|(/\*.*?\*/)|(\S)",
                   re.S)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FUNCTION = re.compile(r"^([A-Z]+[0-9]*[A-Z]*?)(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_(L|R|SL)$")


def read_lef_directions(folder):
    directions = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin.split("[")[0]] = words[1]
    return directions


class Netlist:
    """One flat structural module as yosys or OpenROAD writes it."""

    def __init__(self, path, directions, allow_assign=False):
        with open(path) as source:
            text = source.read()
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, select, constant, comment, other = match.groups()
            if comment:
                continue
            if escaped is not None:
                tokens.append(("name", escaped))
            elif word is not None:
                tokens.append(("name", word))
            elif select is not None:
                tokens.append(("select", select))
            elif constant is not None:
                tokens.append(("const", constant))
            else:
                tokens.append(("punct", other))
        statements = []
        current = []
        for token in tokens:
            if token == ("punct", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            kind, value = statement[0]
            if kind == "name" and value == "module":
                continue
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declare(value, statement[1:])
                continue
            if kind == "name" and value == "assign":
                if allow_assign:
                    continue
                raise SystemExit("%s: assign statements are not supported" % path)
            if kind == "name" and value == "endmodule":
                continue
            if kind == "name" and len(statement) > 2 and statement[1][0] == "name":
                self.instance(value, statement[1][1], statement[2:], directions)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))

    def declare(self, kind, rest):
        width = None
        names = []
        for token_kind, value in rest:
            if token_kind == "select":
                width = value
            elif token_kind == "name":
                names.append(value)
        if kind == "wire":
            return
        for name in names:
            if width:
                msb, lsb = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports["%s[%d]" % (name, bit)] = kind
            else:
                self.ports[name] = kind

    def instance(self, master, name, rest, directions):
        pins = {}
        index = 0
        while index < len(rest):
            kind, value = rest[index]
            if kind == "punct" and value == "." and index + 1 < len(rest):
                pin = rest[index + 1][1]
                depth = 0
                items = []
                concatenation = False
                index += 2
                while index < len(rest):
                    kind, value = rest[index]
                    if kind == "punct" and value == "(":
                        depth += 1
                    elif kind == "punct" and value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif kind == "punct" and value == "{":
                        concatenation = True
                    elif kind == "name":
                        items.append(value)
                    elif kind == "select":
                        items[-1] += value
                    elif kind == "const":
                        items.append("const:" + value)
                    index += 1
                if concatenation:
                    width = len(items)
                    for position, item in enumerate(items):
                        pins["%s[%d]" % (pin, width - 1 - position)] = item
                elif len(items) == 1:
                    pins[pin] = items[0]
                elif items:
                    raise SystemExit("%s/%s: unexpected connection %s" % (name, pin, items))
            index += 1
        pin_directions = directions.get(master, {})
        cell = {"master": master, "pins": pins, "outputs": []}
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = pin_directions.get(base)
            if direction is None:
                raise SystemExit("no direction for %s/%s" % (master, base))
            if direction == "OUTPUT":
                cell["outputs"].append(pin)
                if net.startswith("const:"):
                    continue
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads.setdefault(net, []).append(("cell", name, pin))
        self.cells[name] = cell


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


class Hasher:
    def __init__(self, netlist, anonymous_keys=None):
        self.netlist = netlist
        self.memo = {}
        self.anonymous_keys = anonymous_keys or {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        _, name, pin = driver
        master = self.netlist.cells[name]["master"]
        kind = kind_of(master)
        if kind == "register":
            if anonymous(name):
                return ("register", self.anonymous_keys.get(name, "anonymous"))
            return ("register", register_key(name))
        if kind == "gate":
            return ("gate", name)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "one":
            return ("const", "1")
        if kind == "zero":
            return ("const", "0")
        return None

    def net(self, net):
        if net.startswith("const:"):
            return hashlib.sha1(repr(("literal", net)).encode()).hexdigest()
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                continue
            _, name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in cell["pins"].items() if p not in cell["outputs"])
            if not expanded:
                if current in open_nets:
                    raise SystemExit("combinational loop through %s" % current)
                open_nets.add(current)
                stack.append((current, True))
                for _, input_net in inputs:
                    if not input_net.startswith("const:") and input_net not in self.memo:
                        if input_net in open_nets:
                            raise SystemExit("combinational loop through %s" % input_net)
                        stack.append((input_net, False))
                continue
            open_nets.discard(current)
            key = (function_of(cell["master"]), pin, tuple((p, self.net(n)) for p, n in inputs))
            self.memo[current] = hashlib.sha1(repr(key).encode()).hexdigest()
        return self.memo[net]


def endpoints(netlist, hasher, hashed=True):
    """endpoint key -> (hash, object, pin, net); with hashed False the hash is None, for callers that need only the
    keys and nets (the structural hash of every endpoint is most of the time of a call)"""
    points = {}

    def hash_of(net):
        return hasher.net(net) if hashed else None

    for name, cell in netlist.cells.items():
        kind = kind_of(cell["master"])
        if kind == "register":
            key = hasher.anonymous_keys.get(name, register_key(name)) if anonymous(name) else register_key(name)
            for pin in ("D", "CLK"):
                net = cell["pins"].get(pin)
                points[("register", key, pin)] = (hash_of(net) if net else "open", name, pin, net)
        elif kind == "gate":
            for pin in ("ENA", "CLK"):
                net = cell["pins"].get(pin)
                points[("gate", name, pin)] = (hash_of(net) if net else "open", name, pin, net)
        elif kind == "macro":
            for pin, net in cell["pins"].items():
                if pin not in cell["outputs"]:
                    points[("macro", name, pin)] = (hash_of(net), name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port, "")] = (hash_of(port), port, "", port)
    return points


def anonymous_keys(netlist):
    """anonymous registers named by the hash of their input logic"""
    plain = Hasher(netlist)
    keys = {}
    for name, cell in netlist.cells.items():
        if kind_of(cell["master"]) == "register" and anonymous(name):
            keys[name] = "anonymous:" + plain.net(cell["pins"]["D"])[:16]
    return keys


def named_fanout(netlist, name):
    """the named endpoints that an unnamed register's output reaches through logic: (kind, name, pin)"""
    cell = netlist.cells[name]
    start = [cell["pins"][pin] for pin in cell["outputs"]]
    seen = set()
    ends = set()
    while start:
        net = start.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                if not load[1].startswith("scan_out"):
                    ends.add(("port", load[1], ""))
                continue
            _, load_name, pin = load
            load_cell = netlist.cells[load_name]
            kind = kind_of(load_cell["master"])
            if kind == "logic":
                start.extend(load_cell["pins"][output] for output in load_cell["outputs"])
            elif kind == "register":
                if not anonymous(load_name):
                    ends.add(("register", register_key(load_name), pin))
            elif kind in ("gate", "macro"):
                ends.add((kind, load_name, pin))
    return frozenset(ends)


def match_anonymous(old, new, functions, limit=5040):
    """Unnamed registers (state machines that synthesis recoded) get new numbers in every synthesis, and their
    input logic changes with the change itself, so neither name nor structure matches them. They are grouped by
    the named endpoints that they reach, and within each group the pairing is chosen that makes the fewest of
    those endpoints and of the pairs' own inputs differ in a random simulation of both netlists. Returns the keys
    for both netlists (a pair shares its key) and a report."""
    olds = sorted((n for n, c in old.cells.items() if kind_of(c["master"]) == "register" and anonymous(n)),
                  key=lambda n: int(n.strip("_")))
    news = sorted((n for n, c in new.cells.items() if kind_of(c["master"]) == "register" and anonymous(n)),
                  key=lambda n: int(n.strip("_")))
    old_fanout = {n: named_fanout(old, n) for n in olds}
    new_fanout = {n: named_fanout(new, n) for n in news}
    groups = {}
    for n in olds:
        groups.setdefault(old_fanout[n], ([], []))[0].append(n)
    for n in news:
        groups.setdefault(new_fanout[n], ([], []))[1].append(n)
    choices = []
    combinations = 1
    for signature, (group_old, group_new) in sorted(groups.items(), key=lambda item: sorted(item[1][0] + item[1][1])):
        if len(group_old) != len(group_new) or not group_old:
            continue
        permutations = list(itertools.permutations(group_new))
        combinations *= len(permutations)
        choices.append((group_old, permutations, signature))
    if combinations > limit:
        raise SystemExit("unnamed registers: %d pairings to try, more than %d" % (combinations, limit))
    compiled = compile_functions(functions)
    compared = set()
    for group_old, _, signature in choices:
        compared |= set(signature)
    compared = sorted(compared)
    best = None
    report = []
    for pick in itertools.product(*[permutations for _, permutations, _ in choices]):
        pairs = {}
        for (group_old, _, _), group_new in zip(choices, pick):
            pairs.update(zip(group_old, group_new))
        old_keys = {n: "anonymous:" + n for n in olds}
        new_keys = {n: "anonymous-new:" + n for n in news}
        for old_name, new_name in pairs.items():
            new_keys[new_name] = "anonymous:" + old_name
        old_hasher = Hasher(old, old_keys)
        new_hasher = Hasher(new, new_keys)
        # the pairing is judged by simulation alone, so the endpoints' structural hashes are not computed
        old_points = endpoints(old, old_hasher, hashed=False)
        new_points = endpoints(new, new_hasher, hashed=False)
        keys = [key for key in compared if key in old_points and key in new_points]
        keys += [("register", old_keys[o], "D") for o in pairs]
        # the change itself makes some endpoints differ under the right pairing too, but only on the inputs that
        # reach the changed logic; a wrong pairing makes them differ on about half of all inputs, so the pairings
        # are ranked by the number of differing simulation bits, and a tie is an error
        differ = 0
        bits = 0
        leaf_values = {}
        width = 4096
        old_values = simulate(old, old_hasher, [old_points[key][3] for key in keys], compiled, leaf_values, width)
        new_values = simulate(new, new_hasher, [new_points[key][3] for key in keys], compiled, leaf_values, width)
        for key in keys:
            difference = old_values[old_points[key][3]] ^ new_values[new_points[key][3]]
            if difference:
                differ += 1
                bits += bin(difference).count("1")
        report.append("pairing %s: %d of %d endpoints differ, in %d simulation bits" % (
            ", ".join("%s=%s" % item for item in sorted(pairs.items())), differ, len(keys), bits))
        if best is None or bits < best[0]:
            best = (bits, old_keys, new_keys, pairs, 1)
        elif bits == best[0]:
            best = best[:4] + (best[4] + 1,)
    if best is None:
        return anonymous_keys(old), anonymous_keys(new), ["no unnamed registers to pair"]
    if best[4] > 1:
        raise SystemExit("unnamed registers: %d pairings tie at %d differing bits" % (best[4], best[0]))
    report.append("chosen: %s with %d differing simulation bits" % (
        ", ".join("%s=%s" % item for item in sorted(best[3].items())), best[0]))
    return best[1], best[2], report


def read_functions(folder):
    """master -> {output pin: Verilog expression over its input pins}, from the slow corner's Liberty files"""
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def cone_cells(netlist, hasher, nets):
    """logic cells behind the nets, up to the leaves"""
    cells = set()
    stack = [n for n in nets if n and not n.startswith("const:")]
    seen = set(stack)
    while stack:
        net = stack.pop()
        if hasher.leaf(net) is not None:
            continue
        _, name, _ = netlist.driver[net]
        if name in cells:
            continue
        cells.add(name)
        cell = netlist.cells[name]
        for pin, input_net in cell["pins"].items():
            if pin not in cell["outputs"] and not input_net.startswith("const:") and input_net not in seen:
                seen.add(input_net)
                stack.append(input_net)
    return cells


def compile_functions(functions):
    """master -> {output pin: (input pins, Python function over bit-parallel integers)}"""
    compiled = {}
    for master, pins in functions.items():
        compiled[master] = {}
        for pin, expression in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
            # a constant function gives 0 or -1, all ones once masked
            code = expression if expression.strip() not in ("0", "1") else "-int(%s)" % expression
            compiled[master][pin] = (names, eval("lambda %s: %s" % (", ".join(["_"] + names), code)))
    return compiled


def leaf_value(leaf, width, salt):
    """pseudo-random bits of a leaf, the same in every run and for the same leaf in both netlists"""
    value = bytearray()
    counter = 0
    while len(value) < width // 8:
        value += hashlib.sha256(repr((salt, leaf, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(bytes(value[:width // 8]), "little")


def simulate(netlist, hasher, nets, compiled, leaf_values, width, salt=0):
    """values of the nets under the leaves' random values, bit-parallel over width bits"""
    mask = (1 << width) - 1
    values = {}
    for net in nets:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            if current.startswith("const:"):
                values[current] = mask if current.endswith("1") else 0
                continue
            leaf = hasher.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    values[current] = mask if leaf[1] == "1" else 0
                else:
                    values[current] = leaf_values.setdefault(leaf, leaf_value(leaf, width, salt))
                continue
            _, name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            inputs = [n for p, n in cell["pins"].items() if p not in cell["outputs"]]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in values)
                continue
            names, function = compiled[cell["master"]][pin]
            values[current] = function(None, *[values[cell["pins"][n]] for n in names]) & mask
    return values


def write_cones(path, module, netlist, hasher, labelled, leaf_names, inputs):
    """the labelled nets' logic as assignments, leaves as inputs, labels as outputs"""
    functions = write_cones.functions
    cells = cone_cells(netlist, hasher, [net for _, net in labelled])
    wires = {}

    def signal(net):
        if net.startswith("const:"):
            return "1'b1" if net.endswith("1") else "1'b0"
        leaf = hasher.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b%s" % leaf[1]
            return leaf_names[leaf]
        if net not in wires:
            wires[net] = "w%d" % len(wires)
        return wires[net]

    body = []
    for name in sorted(cells):
        cell = netlist.cells[name]
        operands = {pin: signal(net) for pin, net in cell["pins"].items() if pin not in cell["outputs"]}
        for output in cell["outputs"]:
            text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: operands.get(m.group(0), m.group(0)),
                          functions[cell["master"]][output])
            body.append("  assign %s = %s;" % (signal(cell["pins"][output]), text))
    for label, net in labelled:
        body.append("  assign %s = %s;" % (label, signal(net)))
    labels = [label for label, _ in labelled]
    with open(path, "w") as out:
        out.write("module %s(%s);\n" % (module, ", ".join(inputs + labels)))
        out.write("".join("  input %s;\n" % name for name in inputs))
        out.write("".join("  output %s;\n" % name for name in labels))
        out.write("".join("  wire %s;\n" % name for name in wires.values()))
        out.write("\n".join(body) + "\nendmodule\n")


def proven_equal(old, new, old_hasher, new_hasher, keys, old_points, new_points, work):
    """whether ABC's combinational equivalence check proves every endpoint of keys equal in both netlists"""
    leaves = set()
    for netlist, hasher, points in ((old, old_hasher, old_points), (new, new_hasher, new_points)):
        cells = cone_cells(netlist, hasher, [points[key][3] for key in keys])
        for name in cells:
            cell = netlist.cells[name]
            for pin, net in cell["pins"].items():
                if pin not in cell["outputs"] and not net.startswith("const:"):
                    leaf = hasher.leaf(net)
                    if leaf is not None and leaf[0] != "const":
                        leaves.add(leaf)
        for key in keys:
            leaf = hasher.leaf(points[key][3]) if not points[key][3].startswith("const:") else None
            if leaf is not None and leaf[0] != "const":
                leaves.add(leaf)
    leaf_names = {leaf: "leaf%d" % index for index, leaf in enumerate(sorted(leaves, key=repr))}
    inputs = [leaf_names[leaf] for leaf in sorted(leaves, key=repr)]
    aigers = []
    for module, netlist, hasher, points in (("gold", old, old_hasher, old_points), ("gate", new, new_hasher, new_points)):
        verilog = os.path.join(work, "eco_cones_%s.v" % module)
        aiger = os.path.join(work, "eco_cones_%s.aig" % module)
        write_cones(verilog, "cones", netlist, hasher, [("point%d" % i, points[key][3]) for i, key in enumerate(keys)],
                    leaf_names, inputs)
        run = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; hierarchy -top cones; proc; opt_clean; techmap; "
                              "opt -fast; aigmap; opt_clean; write_aiger -symbols %s" % (verilog, aiger)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0:
            raise SystemExit("yosys could not write %s:\n%s" % (aiger, run.stdout[-2000:]))
        aigers.append(aiger)
    run = subprocess.run(["yosys-abc", "-c", "cec -C 100000 %s %s" % tuple(aigers)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    if "Networks are equivalent" in run.stdout:
        return True
    if "NOT EQUIVALENT" in run.stdout or "are not equivalent" in run.stdout.lower():
        return False
    if "UNDECIDED" in run.stdout.upper() or "undecided" in run.stdout:
        return False
    raise SystemExit("ABC gave no verdict:\n%s" % run.stdout[-2000:])


def functional_changes(old, new, old_hasher, new_hasher, keys, old_points, new_points, functions, work):
    """endpoints among keys that are not proven equal in function: random simulation finds those that differ,
    and ABC must prove the rest equal, in halves where a group fails"""
    compiled = compile_functions(functions)
    write_cones.functions = functions
    leaf_values = {}
    width = 4096
    differ = set()
    for salt in range(2):
        old_values = simulate(old, old_hasher, [old_points[key][3] for key in keys], compiled, leaf_values, width, salt)
        new_values = simulate(new, new_hasher, [new_points[key][3] for key in keys], compiled, leaf_values, width, salt)
        for key in keys:
            if old_values[old_points[key][3]] != new_values[new_points[key][3]]:
                differ.add(key)
        leaf_values.clear()
    same = [key for key in keys if key not in differ]
    unproven = []
    groups = [same] if same else []
    checks = 0
    while groups:
        group = groups.pop()
        checks += 1
        if proven_equal(old, new, old_hasher, new_hasher, group, old_points, new_points, work):
            continue
        if len(group) == 1:
            unproven.extend(group)
        else:
            groups.append(group[:len(group) // 2])
            groups.append(group[len(group) // 2:])
    print("functional check: %d endpoints differ in simulation, %d proven equal, %d unproven, %d ABC runs"
          % (len(differ), len(same) - len(unproven), len(unproven), checks))
    return sorted(differ) + unproven

def functional_nets(old, new, old_hasher, new_hasher, changed, new_points, reusable, functions, work):
    """new cone net -> database net of the old netlist with the same function, proven by ABC"""
    compiled = compile_functions(functions)
    write_cones.functions = functions
    cone_nets = set()
    for name in cone_cells(new, new_hasher, [new_points[key][3] for key in changed]):
        cell = new.cells[name]
        cone_nets.update(cell["pins"][output] for output in cell["outputs"])
    candidates = sorted(set(reusable.values()))
    width = 2048
    mask = (1 << width) - 1
    leaf_values = {}
    new_values = simulate(new, new_hasher, sorted(cone_nets), compiled, leaf_values, width)
    old_values = simulate(old, old_hasher, candidates, compiled, leaf_values, width)
    by_value = {}
    for net in candidates:
        value = old_values[net]
        # a net that random values leave nearly constant pairs by chance; such nets are not taken
        ones = bin(value).count("1")
        if width // 64 <= ones <= width - width // 64:
            by_value.setdefault(value, net)
    pairs = []
    for net in sorted(cone_nets):
        value = new_values[net] & mask
        if value in by_value:
            pairs.append((net, by_value[value]))
    old_points = {("net", index): (None, None, None, pair[1]) for index, pair in enumerate(pairs)}
    new_points_of_pairs = {("net", index): (None, None, None, pair[0]) for index, pair in enumerate(pairs)}
    groups = [sorted(old_points)] if pairs else []
    proven = []
    checks = 0
    while groups:
        group = groups.pop()
        checks += 1
        if proven_equal(old, new, old_hasher, new_hasher, group, old_points, new_points_of_pairs, work):
            proven.extend(group)
        elif len(group) > 1:
            groups.append(group[:len(group) // 2])
            groups.append(group[len(group) // 2:])
    print("equal nets: %d cone nets, %d paired by simulation, %d proven by ABC in %d runs"
          % (len(cone_nets), len(pairs), len(proven), checks))
    return {pairs[key[1]][0]: pairs[key[1]][1] for key in proven}


def main():
    old_path, new_path, database_path, lef_folder, report_path, plan_path = sys.argv[1:7]
    sys.setrecursionlimit(100000)
    directions = read_lef_directions(lef_folder)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    database = Netlist(database_path, directions, allow_assign=True)

    functions = read_functions(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM"))
    old_keys, new_keys, pairing = match_anonymous(old, new, functions)
    for line in pairing:
        print("unnamed registers: " + line)
    old_hasher = Hasher(old, old_keys)
    new_hasher = Hasher(new, new_keys)
    old_points = endpoints(old, old_hasher)
    new_points = endpoints(new, new_hasher)

    old_registers = {key[1]: value[1] for key, value in old_points.items() if key[0] == "register"}
    new_registers = {key[1]: value[1] for key, value in new_points.items() if key[0] == "register"}
    added = sorted(set(new_registers) - set(old_registers))

    def new_key(name):
        return new_hasher.anonymous_keys[name] if anonymous(name) else register_key(name)

    removed = sorted(set(old_registers) - set(new_registers))
    # an unnamed register (a recoded state machine) that has no match by its input logic is removed and added; the
    # added one takes a name that no instance of the database has
    database_names = {}
    for key in added:
        name = new_registers[key]
        database_names[name] = "eco_register%s" % name if anonymous(name) else name
        if database_names[name] in database.cells:
            raise SystemExit("new register %s has the name of a database instance" % name)
    missing = [old_registers[key] for key in old_registers if old_registers[key] not in database.cells]
    if missing:
        raise SystemExit("registers of the synthesized netlist missing from the database: %s" % missing[:10])

    changed = []
    for key, (digest, name, pin, net) in sorted(new_points.items()):
        if key[0] == "register" and key[1] in added:
            continue
        if key not in old_points:
            if key[0] in ("gate", "port"):
                raise SystemExit("new %s %s is not supported" % (key[0], key[1]))
            changed.append(key)
        elif old_points[key][0] != digest:
            changed.append(key)
    vanished = sorted(key for key in old_points if key not in new_points and key[0] not in ("register",))

    # endpoints of another structure that ABC proves equal in function stay as they are
    structural = len(changed)
    compared = [key for key in changed if key in old_points]
    work = os.path.dirname(os.path.abspath(plan_path))
    unproven = set(functional_changes(old, new, old_hasher, new_hasher, compared, old_points, new_points,
                                      functions, work))
    changed = [key for key in changed if key not in old_points or key in unproven]

    # nets of the old netlist by hash, kept where the database still has the net with the same driver
    reusable = {}
    for net, digest in old_hasher.memo.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        db_driver = database.driver.get(net)
        if db_driver and db_driver[0] == "cell" and db_driver[1] == driver[1] and db_driver[2] == driver[2]:
            reusable.setdefault(digest, net)

    # nets of the new cones that equal a database net in function take that net: random simulation pairs them,
    # and ABC must prove each group of pairs, in halves where a group fails
    equal_nets = functional_nets(old, new, old_hasher, new_hasher, changed, new_points, reusable, functions, work)

    plan = []
    cells = {}
    references = {}
    counter = [0]

    def reference(net):
        if net in references:
            return references[net]
        if net.startswith("const:"):
            value = "1" if net.endswith("1") else "0"
            result = "const:" + value
            references[net] = result
            return result
        leaf = new_hasher.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "port":
                result = "port:" + net
            elif kind == "register":
                key = leaf[1]
                result = ("q:" + old_registers[key]) if key in old_registers else \
                    ("newq:" + database_names[new_registers[key]])
            elif kind == "gate":
                result = "pin:%s:GCLK" % leaf[1]
            elif kind == "macro":
                result = "pin:%s:%s" % (leaf[1], leaf[2])
            elif kind == "const":
                result = "const:" + leaf[1]
            else:
                raise SystemExit("net %s has no driver in the new netlist" % net)
            references[net] = result
            return result
        digest = new_hasher.net(net)
        if digest in reusable:
            result = "net:" + reusable[digest]
            references[net] = result
            return result
        if net in equal_nets:
            result = "net:" + equal_nets[net]
            references[net] = result
            return result
        _, name, pin = new.driver[net]
        cell = new.cells[name]
        if name not in cells:
            counter[0] += 1
            cells[name] = "eco_%d" % counter[0]
            outputs = {}
            for output in cell["outputs"]:
                counter[0] += 1
                outputs[output] = "eco_net_%d" % counter[0]
            references.update({cell["pins"][o]: "new:" + outputs[o] for o in cell["outputs"]})
            inputs = [(p, reference(n)) for p, n in sorted(cell["pins"].items()) if p not in cell["outputs"]]
            plan.append(["cell", cells[name], cell["master"],
                         [item for o in cell["outputs"] for item in (o, "new:" + outputs[o])],
                         [item for pair in inputs for item in pair]])
        return references[net]

    # new registers first, so that cones may read them
    for key in added:
        name = new_registers[key]
        cell = new.cells[name]
        clock_net = cell["pins"]["CLK"]
        siblings = sorted(old_registers[new_key(load[1])] for load in new.loads.get(clock_net, [])
                          if load[0] == "cell" and kind_of(new.cells[load[1]]["master"]) == "register"
                          and new_key(load[1]) in old_registers)
        if not siblings:
            raise SystemExit("new register %s has no existing register on its clock %s" % (name, clock_net))
        plan.append(["register", database_names[name], cell["master"], siblings])
    for key in changed:
        digest, name, pin, net = new_points[key]
        if key[0] == "register":
            target = old_registers.get(key[1], name)
            if pin == "CLK":
                siblings = sorted(old_registers[new_key(load[1])] for load in new.loads.get(net, [])
                                  if load[0] == "cell" and kind_of(new.cells[load[1]]["master"]) == "register"
                                  and new_key(load[1]) in old_registers and new_key(load[1]) != key[1])
                plan.append(["clock", target, siblings])
                continue
            plan.append(["connect", target, pin, reference(net)])
        elif key[0] in ("gate", "macro"):
            plan.append(["connect", name, pin, reference(net)])
        else:
            plan.append(["port", name, reference(net)])
    for key in added:
        name = new_registers[key]
        plan.append(["connect", database_names[name], "D", reference(new.cells[name]["pins"]["D"])])
    for key in removed:
        plan.append(["remove", old_registers[key]])

    # the rest of the plan refers to cells in creation order
    order = {"register": 0, "cell": 1, "connect": 2, "clock": 2, "port": 2, "remove": 3}
    plan.sort(key=lambda item: order[item[0]])

    with open(report_path, "w") as report:
        report.write("old netlist %s\nnew netlist %s\ndatabase netlist %s\n" % (old_path, new_path, database_path))
        report.write("endpoints old %d new %d\n" % (len(old_points), len(new_points)))
        report.write("endpoints of another structure %d, of which ABC proved %d equal in function\n"
                     % (structural, structural - len(changed)))
        for line in pairing:
            report.write("unnamed registers: %s\n" % line)
        report.write("changed endpoints %d\n" % len(changed))
        report.write("new registers %d\n" % len(added))
        report.write("removed registers %d\n" % len(removed))
        report.write("removed endpoints other than registers %d\n" % len(vanished))
        report.write("cells to create %d\n" % len(cells))
        report.write("nets reused from the database %d\n" % sum(1 for r in references.values() if r.startswith("net:")))
        for key in changed:
            report.write("changed %s %s %s\n" % key)
        for key in added:
            name = new_registers[key]
            report.write("new register %s as %s (%s)\n" % (name, database_names[name], new.cells[name]["master"]))
        for key in removed:
            report.write("removed register %s\n" % old_registers[key])
        for key in vanished:
            report.write("removed endpoint %s %s %s\n" % key)
    with open(plan_path, "w") as plan_file:
        plan_file.write("# generated by scripts/eco_points.py from %s and %s\n" % (old_path, new_path))
        for item in plan:
            plan_file.write(tcl_list(item) + "\n")
    print("changed endpoints %d, new registers %d, removed registers %d, cells to create %d"
          % (len(changed), len(added), len(removed), len(cells)))
    if vanished:
        raise SystemExit("endpoints that are neither registers nor kept: %s" % vanished[:10])


def tcl_list(item):
    if isinstance(item, list):
        return " ".join("{%s}" % tcl_list(element) if isinstance(element, list) else "{%s}" % element
                        for element in item)
    return "{%s}" % item


if __name__ == "__main__":
    main()
