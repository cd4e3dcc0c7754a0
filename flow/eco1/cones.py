#!/usr/bin/env python3
# ============================================================================
# cones.py : changed registers of a patch and their cones
# ============================================================================
import argparse
import concurrent.futures
import fnmatch
import hashlib
import random
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


def smt_function(function, pins):
    """A Liberty function as an SMT-LIB term over the given pin terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def exclusive():
        term = primary()
        while peek() == "^":
            take()
            term = f"(xor {term} {primary()})"
        return term

    def conjunction():
        term = exclusive()
        while peek() == "*":
            take()
            term = f"(and {term} {exclusive()})"
        return term

    def disjunction():
        term = conjunction()
        while peek() == "+":
            take()
            term = f"(or {term} {conjunction()})"
        return term

    return disjunction()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match.start() for match in re.finditer(r"\bcell\s*\(", text)]
        for index, start in enumerate(starts):
            body = text[start:starts[index + 1] if index + 1 < len(starts) else len(text)]
            cell = Cell(re.match(r"cell\s*\(\s*\"?(\w+)", body).group(1))
            if re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(", body):
                cell.kind = "register"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+?)\"?\s*\)\s*\{", body))
            for position, group in enumerate(groups):
                name = group.group(2)
                if "[" in name:
                    continue
                end = groups[position + 1].start() if position + 1 < len(groups) else len(body)
                chunk = body[group.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    cell.outputs[name] = function.group(1) if function else None
                elif name not in cell.inputs:
                    cell.inputs.append(name)
            if cell.kind == "comb" and cell.outputs and all(cell.outputs.values()):
                if set(cell.outputs.values()) <= {"0", "1"}:
                    cell.kind = "tie"
                else:
                    cell.evaluate = {pin: compile(python_function(function), cell.name, "eval")
                                     for pin, function in cell.outputs.items()}
            elif cell.kind == "comb":
                cell.kind = "macro" if cell.outputs else "physical"
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        self.widths = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = plain(name)
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    self.widths[name] = (int(msb), int(lsb))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
        for cell, name, pins in pattern.findall(body):
            if cell in ("wire", "input", "output", "inout", "assign", "module"):
                continue
            self.instances[plain(name)] = (cell, {pin: self.nets(value) for pin, value in connection.findall(pins)})

    def nets(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            items = []
            for item in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1]):
                items.extend(self.nets(item))
            return items
        name = plain(value)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
            width, digits = name.split("'")
            number = int(digits[1:], 2 if digits[0] == "b" else 16)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        return [name]


def pin_bits(pin, nets):
    """Pin names of the bits of a connection, most significant first."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# A name against a pattern whose only wildcard is *: brackets are a bus's
def named(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


# Registers are paired by name without the suffix that synthesis gives them
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
PATTERNS = 16384


# Ones in each block of patterns: half, an eighth, seven eighths, and one in
# 64 from either side. Uneven and sparse blocks reach wide AND and OR terms
# and the corners near all zeros that even ones seldom do.
BLOCK_DRAWS = (1, 1, 3, -3, 6, -6, 2, -2)


def boundary(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    generator = random.Random(seed)
    block = PATTERNS // len(BLOCK_DRAWS)
    value = 0
    for index, draws in enumerate(BLOCK_DRAWS):
        word = generator.getrandbits(block)
        for _ in range(abs(draws) - 1):
            other = generator.getrandbits(block)
            word = word & other if draws > 0 else word | other
        value |= word << (index * block)
    return value


class Model:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << PATTERNS) - 1
        self.driver = {}
        self.loads = {}
        self.sources = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit(f"cones: no Liberty for {cell_name} ({name})")
            for pin, nets in pins.items():
                for bit_pin, net in pin_bits(pin, nets):
                    if pin in cell.outputs and not net.startswith("const:"):
                        self.driver[net] = (name, bit_pin)
                    elif pin not in cell.outputs:
                        self.loads.setdefault(net, []).append(name)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources[port] = ("port", port)
        self.values = {"const:0": 0, "const:1": self.mask}
        self.supports = {}

    def hold(self, port, level):
        self.sources[port] = ("const", level)

    def source_of(self, net):
        """The boundary a net comes from, or None for a gate's output."""
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in self.sources:
            return self.sources[net]
        if net not in self.driver:
            return ("const", "0")
        name, pin = self.driver[net]
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.kind == "register":
            return ("register", name, pin)
        if cell.kind == "tie":
            return ("const", cell.outputs[pin])
        if cell.kind in ("macro", "gate"):
            return (cell.kind, name, pin)
        return None

    def boundary_value(self, source):
        kind = source[0]
        if kind == "const":
            return self.mask if source[1] == "1" else 0
        if kind == "register":
            value = boundary("register " + register_key(source[1]))
            return value if source[2] == "Q" else ~value & self.mask
        return boundary(" ".join((kind,) + tuple(source[1:])))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.source_of(top)
            if source is not None:
                self.values[top] = self.boundary_value(source)
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            cell_name, pins = self.netlist.instances[name]
            inputs = [pins[pin][0] for pin in self.cells[cell_name].inputs if pin in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            known = {pin: self.values[pins[pin][0]] for pin in self.cells[cell_name].inputs if pin in pins}
            self.values[top] = eval(self.cells[cell_name].evaluate[out_pin], {}, {"pins": known}) & self.mask
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Boundary values that a net's cone reads."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            source = self.source_of(top)
            if source is not None:
                if source[0] == "register":
                    source = ("register", register_key(source[1]))
                self.supports[top] = frozenset() if source[0] == "const" else frozenset([source])
                stack.pop()
                continue
            name, _ = self.driver[top]
            cell_name, pins = self.netlist.instances[name]
            inputs = [pins[pin][0] for pin in self.cells[cell_name].inputs if pin in pins]
            missing = [item for item in inputs if item not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[top] = frozenset().union(*(self.supports[item] for item in inputs))
            stack.pop()
        return self.supports[net]

    def smt(self, net, prefix, lines, inputs, names=None):
        """Definitions of a net's cone for the SMT solver; its term. Terms
        given in names stand for their nets."""
        names = dict(names or {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            source = self.source_of(top)
            if source is not None:
                if source[0] == "const":
                    names[top] = "true" if source[1] == "1" else "false"
                else:
                    if source[0] == "register":
                        key = f"register {register_key(source[1])}"
                    else:
                        key = " ".join(source)
                    inputs.setdefault(key, f"i{len(inputs)}")
                    names[top] = inputs[key] if source[0] != "register" or source[2] == "Q" \
                        else f"(not {inputs[key]})"
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            cell_name, pins = self.netlist.instances[name]
            inputs_of = [pins[pin][0] for pin in self.cells[cell_name].inputs if pin in pins]
            missing = [item for item in inputs_of if item not in names]
            if missing:
                stack.extend(missing)
                continue
            term = smt_function(self.cells[cell_name].outputs[out_pin],
                                {pin: names[pins[pin][0]] for pin in self.cells[cell_name].inputs if pin in pins})
            names[top] = f"{prefix}{len(lines)}_{len(names)}"
            lines.append(f"(define-fun {names[top]} () Bool {term})")
            stack.pop()
        return names[net]

    def reach(self, registers):
        """Nets whose cone holds an output of the given registers."""
        found = set()
        level = [net for name in registers
                 for pin, nets in self.netlist.instances[name][1].items()
                 if pin in self.cells[self.netlist.instances[name][0]].outputs for net in nets]
        while level:
            following = []
            for net in level:
                if net in found:
                    continue
                found.add(net)
                for name in self.loads.get(net, []):
                    cell_name, pins = self.netlist.instances[name]
                    if self.cells[cell_name].kind != "comb":
                        continue
                    for pin, nets in pins.items():
                        if pin in self.cells[cell_name].outputs:
                            following.extend(nets)
            level = following
        return found

    def fanout(self, net):
        """Nets in the combinational fanout of a net, the net itself first."""
        order = []
        seen = {net}
        level = [net]
        while level:
            following = []
            for item in level:
                order.append(item)
                for name in self.loads.get(item, []):
                    cell_name, pins = self.netlist.instances[name]
                    if self.cells[cell_name].kind != "comb":
                        continue
                    for pin, nets in pins.items():
                        if pin in self.cells[cell_name].outputs and nets[0] not in seen:
                            seen.add(nets[0])
                            following.append(nets[0])
            level = following
        return order

    def replaced(self, net, value):
        """Values of a net's fanout with the net's value replaced."""
        cone = set(self.fanout(net))
        values = {net: value}
        for top in self.fanout(net):
            stack = [top]
            while stack:
                item = stack[-1]
                if item in values:
                    stack.pop()
                    continue
                name, out_pin = self.driver[item]
                cell_name, pins = self.netlist.instances[name]
                inputs = [pins[pin][0] for pin in self.cells[cell_name].inputs if pin in pins]
                missing = [other for other in inputs if other in cone and other not in values]
                if missing:
                    stack.extend(missing)
                    continue
                known = {pin: values.get(pins[pin][0], self.value(pins[pin][0]))
                         for pin in self.cells[cell_name].inputs if pin in pins}
                values[item] = eval(self.cells[cell_name].evaluate[out_pin], {}, {"pins": known}) & self.mask
                stack.pop()
        return values

    def fanin(self, nets):
        """Gate outputs in the combinational fanin of the given nets."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found or self.source_of(net) is not None:
                continue
            found.add(net)
            name, _ = self.driver[net]
            cell_name, pins = self.netlist.instances[name]
            stack.extend(pins[pin][0] for pin in self.cells[cell_name].inputs if pin in pins)
        return found

    def endpoints(self, inserted):
        """Every register, clock gate and macro input and every output port,
        scan pins and the ports that scan adds aside."""
        points = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if cell.kind not in ("register", "gate", "macro"):
                continue
            owner = register_key(name) if cell.kind == "register" else name
            for pin, nets in pins.items():
                if pin in cell.outputs or (cell.kind == "register" and pin in ("SCD", "SCE")):
                    continue
                for bit_pin, net in pin_bits(pin, nets):
                    points[(cell.kind, owner, bit_pin)] = (name, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatch(port, item) for item in inserted):
                points[("port", port, "")] = (port, port)
        return points


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release's final layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 in both netlists")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that the layout adds")
    parser.add_argument("--cones", help="cone list to write")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    parser.add_argument("--proof-seconds", type=int, default=300,
                        help="time that the solver has for one proof; one that it does not finish is not proved")
    parser.add_argument("--whole", help="file of registers (* as wildcard), one a line, # for comments: "
                        "write only whole copies of their next-state cones, with names of their own")
    parser.add_argument("--compare", action="store_true",
                        help="only compare the two netlists: the release netlist is then the ECO's")
    arguments = parser.parse_args()
    if not arguments.compare and not (arguments.cones and arguments.report):
        parser.error("--cones and --report are needed unless --compare is given")

    # The release is read from its layout, not from its synthesis: repair
    # rebuilt logic under the synthesis names, so a name alone does not give
    # a gate's function.
    cells = read_liberty(arguments.liberty)
    release = Model(Netlist(arguments.release), cells)
    patched = Model(Netlist(arguments.patched), cells)
    for item in arguments.hold:
        port, level = item.split("=")
        release.hold(port, level)
        patched.hold(port, level)

    release_points = release.endpoints(arguments.inserted)
    patched_points = patched.endpoints(arguments.inserted)
    release_registers = {register_key(name): name for name, (cell, _) in release.netlist.instances.items()
                         if cells[cell].kind == "register"}
    patched_registers = {register_key(name): name for name, (cell, _) in patched.netlist.instances.items()
                         if cells[cell].kind == "register"}

    # The ECO's layout against the patched synthesis, by the same random
    # values. This is no proof, but it stops a wrong layout before sign-off.
    if arguments.compare:
        differing = [key for key, (owner, net) in sorted(patched_points.items())
                     if key not in release_points or patched.value(net) != release.value(release_points[key][1])]
        missing = sorted(set(patched_registers) - set(release_registers))
        for key in differing[:20]:
            print(f"differs  {' '.join(key)}")
        print(f"{len(patched_points)} inputs compared over {PATTERNS} patterns: {len(differing)} differ, "
              f"{len(missing)} registers missing")
        sys.exit(1 if differing or missing else 0)

    new_registers = sorted(set(patched_registers) - set(release_registers))
    removed_registers = sorted(set(release_registers) - set(patched_registers))

    # Whole copies: registers whose next state did not change, but whose
    # cones the patched synthesis built from other gates. Their cones are
    # copied down to registers, ports and constants, with no release net
    # reused between, so that the layout holds the patched synthesis's
    # gates there. Names start with eco1_w_, apart from the main list's.
    prefix = "eco1_"
    if arguments.whole:
        prefix = "eco1_w_"
        patterns = [line.split("#", 1)[0].strip() for line in open(arguments.whole)]
        patterns = [item for item in patterns if item]
        whole = {}
        for item in patterns:
            found = [key for key in patched_points
                     if key[0] == "register" and key[2] == "D" and named(key[1], item)]
            if not found:
                sys.exit(f"cones: {item} names no register of the patched netlist")
            for key in found:
                if key[1] not in release_registers:
                    sys.exit(f"cones: {key[1]} is new, so its cone is copied anyway")
                whole[key] = patched_points[key]
        new_registers = []
        removed_registers = []
    # An input is changed where the values differ, or where its cone reads a
    # register that only one netlist has. Random values seldom meet a wide
    # decode, so the second rule finds most of what reads new registers.
    reads_new = patched.reach([patched_registers[key] for key in new_registers])
    reads_removed = release.reach([release_registers[key] for key in removed_registers])
    changed = {}
    for key, (owner, net) in sorted(patched_points.items()) if not arguments.whole else []:
        kind, name, pin = key
        if kind == "register" and name in new_registers:
            continue
        if key not in release_points:
            sys.exit(f"cones: {kind} {name} {pin} has no counterpart in the release netlist")
        release_net = release_points[key][1]
        if patched.value(net) != release.value(release_net) or net in reads_new or release_net in reads_removed:
            changed[key] = (owner, net)
    if arguments.whole:
        changed = whole
    for key in sorted(set(release_points) - set(patched_points)):
        if key[0] == "register" and key[1] not in removed_registers and not arguments.whole:
            sys.exit(f"cones: {' '.join(key)} is gone from the patched netlist")

    # Only a register's data input may change: clocks and resets belong to
    # trees that the ECO keeps.
    for kind, name, pin in changed:
        if kind in ("register", "gate") and pin not in ("D", "GATE"):
            sys.exit(f"cones: the {pin} pin of {name} changed, which the ECO cannot copy")

    # Nets of the release's gates by their value, for the cones to reuse
    reusable = {}
    for net, (name, pin) in release.driver.items() if not arguments.whole else []:
        if release.source_of(net) is not None:
            continue
        reusable.setdefault(release.value(net), []).append((name, pin, net))

    # A net is reused only where the SMT solver proves the two cones equal:
    # cones that agreed on every random pattern still differed where a wide
    # decode holds. Nets behind a point of change carry new values, so they
    # are not reused.
    behind_changes = set()

    proofs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs))

    def solve(query):
        result = subprocess.run(["z3", f"-T:{arguments.proof_seconds}", "-in", "-smt2"], input=query,
                                capture_output=True, text=True)
        return result.stdout.strip() == "unsat"

    def start(pairs, replaced=None):
        """The SMT solver's proof, started in the background, that every pair
        of a patched net and a release net agrees, or is complementary where
        marked, with the release net replaced by a patched one if given."""
        key = (tuple(pairs), replaced)
        if key not in proofs:
            lines = []
            inputs = {}
            differences = []
            override = {}
            if replaced:
                override[replaced[0]] = patched.smt(replaced[1], "s", lines, inputs)
            for net, release_net, inverted in pairs:
                left = patched.smt(net, f"p{len(differences)}_", lines, inputs)
                right = release.smt(release_net, f"r{len(differences)}_", lines, inputs, override)
                differences.append(f"({'=' if inverted else 'xor'} {left} {right})")
            declarations = [f"(declare-const {name} Bool)" for name in inputs.values()]
            query = "\n".join(declarations + lines + [f"(assert (or false {' '.join(differences)}))", "(check-sat)"])
            proofs[key] = pool.submit(solve, query)
        return proofs[key]

    def proved(pairs, replaced=None):
        """The result of that proof. A proof that the solver does not finish
        in its time is not proved."""
        return start(pairs, replaced).result()

    def candidates_of(net, value):
        """Up to eight release nets that may stand for a patched net. Where
        more share its random values, as the nets of a wide AND that random
        values seldom set do, those that read the same inputs come first,
        where before the first eight in the netlist's order were taken."""
        inverted = value != patched.value(net)
        found = [item for item in reusable.get(value, []) if item[2] not in behind_changes]
        if len(found) > 8:
            inputs = patched.support(net)
            same = [item for item in found if release.support(item[2]) == inputs]
            found = same + [item for item in found if release.support(item[2]) != inputs]
        return [(name, pin, release_net, inverted) for name, pin, release_net in found[:8]]

    def prefetch(net):
        """Proofs for a net that a cone may reuse, started before they are
        needed, so that they run side by side. The choice between them stays
        the order of the candidates, so it does not depend on their timing."""
        if patched.source_of(net) is not None:
            return
        value = patched.value(net)
        for wanted in (value, ~value & patched.mask):
            for _, _, release_net, inverted in candidates_of(net, wanted):
                start([(net, release_net, inverted)])

    def reuse(net, value):
        found = candidates_of(net, value)
        for _, _, release_net, inverted in found:
            start([(net, release_net, inverted)])
        for name, pin, release_net, inverted in found:
            if proved([(net, release_net, inverted)]):
                return name, pin
        return None

    # ------------------------------------------------------------------------
    # Points of change
    # ------------------------------------------------------------------------
    # A changed input is best mended where the change starts: a release net
    # that, given the value of a new net of the patched netlist, makes every
    # input that it reaches take its patched value. Its loads then move to
    # the new net, and the logic behind them, which repair shaped for its
    # timing, stays. Candidates are the release's nets that read the same
    # inputs and differ least from the new net, and the new nets are tried
    # from their inputs on.
    release_endpoint_nets = {}
    for key, (owner, net) in release_points.items():
        release_endpoint_nets.setdefault(net, []).append(key)
    open_points = {key for key in changed if key[0] == "register" and not arguments.whole}
    fixed = set()
    substitutions = []
    candidates = list(release.fanin([release_points[key][1] for key in open_points]))
    new_logic = [net for net in patched.fanin([patched_points[key][1] for key in open_points])
                 if patched.value(net) not in reusable]
    for net in sorted(new_logic, key=lambda item: len(patched.fanin([item]))):
        if not open_points - fixed:
            break
        value = patched.value(net)
        inputs = {item for item in patched.support(net)
                  if not (item[0] == "register" and item[1] in new_registers)}
        nearest = sorted(candidates, key=lambda item: (release.value(item) ^ value).bit_count())[:8]
        for release_net in nearest:
            if (release.value(release_net) ^ value).bit_count() > PATTERNS // 8:
                break
            # The release net must read what the new one reads, new registers
            # aside: agreement on random values alone let wrong ones through
            if release.support(release_net) != inputs:
                continue
            values = release.replaced(release_net, value)
            reached = [key for item in values for key in release_endpoint_nets.get(item, [])]
            if any(values[release_points[key][1]] != patched.value(patched_points[key][1]) for key in reached):
                continue
            mended = [key for key in reached if key in open_points and key not in fixed]
            if not mended:
                continue
            pairs = [(patched_points[key][1], release_points[key][1], False) for key in reached]
            if not proved(pairs, (release_net, net)):
                continue
            release.values.update(values)
            behind_changes.update(values)
            # The replaced net keeps its driver, and with it the release's
            # value, which a cone may read: the patched logic around a point
            # of change often takes the old value as one of its inputs
            behind_changes.discard(release_net)
            fixed.update(mended)
            substitutions.append((release.driver[release_net], net, len(mended)))
            break

    lines = []
    gates = []
    inverters = {}
    new_nets = {}
    tie_count = [0]

    # The new loads of a release net hang on a buffer of their own, placed at
    # the net, so that the net's own paths see one small load more
    taps = {}

    def tap(name, pin):
        if (name, pin) not in taps:
            taps[(name, pin)] = f"{prefix}tap_{len(taps)}"
            lines.append(f"gate {taps[(name, pin)]} sg13g2_buf_1 A {{pin {name} {pin}}} X {{new {taps[(name, pin)]}_net}}")
        return f"new {taps[(name, pin)]}_net"

    def reference(net):
        """A cone's net as the layout script names it, copying gates as needed;
        whole copies reuse no release net."""
        source = patched.source_of(net)
        if source is None and arguments.whole:
            if net not in new_nets:
                new_nets[net] = f"{prefix}net_{len(new_nets)}"
                copy_gate(*patched.driver[net])
            return f"new {new_nets[net]}"
        if source is None:
            value = patched.value(net)
            found = reuse(net, value)
            if found:
                return tap(*found)
            found = reuse(net, ~value & patched.mask)
            if found:
                if found not in inverters:
                    inverters[found] = f"{prefix}inv_{len(inverters)}"
                    lines.append(f"gate {inverters[found]} sg13g2_inv_1 A {{pin {found[0]} {found[1]}}} "
                                 f"Y {{new {inverters[found]}_net}}")
                return f"new {inverters[found]}_net"
            if net not in new_nets:
                new_nets[net] = f"{prefix}net_{len(new_nets)}"
                copy_gate(*patched.driver[net])
            return f"new {new_nets[net]}"
        kind = source[0]
        if kind == "const":
            tie_count[0] += 1
            tie = f"{prefix}tie_{tie_count[0]}"
            cell = "sg13g2_tiehi" if source[1] == "1" else "sg13g2_tielo"
            pin = "L_HI" if source[1] == "1" else "L_LO"
            lines.append(f"gate {tie} {cell} {pin} {{new {tie}_net}}")
            return f"new {tie}_net"
        if kind == "register":
            key = register_key(source[1])
            name = release_registers.get(key, patched_registers[key])
            if source[2] == "Q_N" and key in release_registers:
                found = (name, "Q")
                if found not in inverters:
                    inverters[found] = f"{prefix}inv_{len(inverters)}"
                    lines.append(f"gate {inverters[found]} sg13g2_inv_1 A {{pin {name} Q}} Y {{new {inverters[found]}_net}}")
                return f"new {inverters[found]}_net"
            if key in release_registers:
                return tap(name, source[2])
            return f"pin {name} {source[2]}"
        if kind == "port":
            return f"port {source[1]}"
        return tap(source[1], source[2])

    def copy_gate(name, out_pin):
        cell_name, pins = patched.netlist.instances[name]
        gate_name = f"{prefix}{len(gates)}"
        gates.append(gate_name)
        for pin, nets in pins.items():
            if pin not in cells[cell_name].outputs and nets[0] not in new_nets and not arguments.whole:
                prefetch(nets[0])
        parts = []
        for pin, nets in pins.items():
            if pin in cells[cell_name].outputs:
                if nets and nets[0] in new_nets:
                    parts.append(f"{pin} {{new {new_nets[nets[0]]}}}")
                elif nets and not nets[0].startswith("const:"):
                    new_nets[nets[0]] = f"{prefix}net_{len(new_nets)}"
                    parts.append(f"{pin} {{new {new_nets[nets[0]]}}}")
            else:
                parts.append(f"{pin} {{{reference(nets[0])}}}")
        lines.append(f"gate {gate_name} {cell_name} {' '.join(parts)}")

    # New registers first, so that cones may read them
    for key in new_registers:
        name = patched_registers[key]
        lines.append(f"register {name} {patched.netlist.instances[name][0]}")

    # Data inputs of the new and the changed registers, and any other changed input
    targets = []
    for key in new_registers:
        name = patched_registers[key]
        cell_name, pins = patched.netlist.instances[name]
        for pin, nets in pins.items():
            if pin not in cells[cell_name].outputs and pin not in ("CLK", "RESET_B", "SET_B"):
                targets.append((name, pin, nets[0]))
    for (name, pin), net, _ in substitutions:
        lines.append(f"replace {name} {pin} {{{reference(net)}}}")
    for (kind, owner, pin), (instance, net) in changed.items():
        if (kind, owner, pin) in fixed:
            continue
        if kind == "register":
            targets.append((release_registers[owner], pin, net))
        elif kind == "port":
            targets.append(("port", owner, net))
        else:
            targets.append((instance, pin, net))
    for _, _, net in targets if not arguments.whole else []:
        prefetch(net)
    for instance, pin, net in targets:
        lines.append(f"connect {instance} {pin} {{{reference(net)}}}")

    # Clock and reset of each new register, by the root of its tree
    def root(model, net):
        parity = 0
        while True:
            source = model.source_of(net)
            if source is not None:
                return source, parity
            name, _ = model.driver[net]
            cell_name, pins = model.netlist.instances[name]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", cell_name):
                return ("gate", name, "X"), parity
            if cell_name.startswith("sg13g2_inv"):
                parity ^= 1
            net = pins["A"][0]

    for key in new_registers:
        name = patched_registers[key]
        pins = patched.netlist.instances[name][1]
        for pin, kind in (("CLK", "clock"), ("RESET_B", "reset")):
            if pin not in pins:
                continue
            source, parity = root(patched, pins[pin][0])
            if source[0] == "const":
                lines.append(f"connect {name} {pin} {{{reference(pins[pin][0])}}}")
            else:
                lines.append(f"{kind} {name} {parity} {' '.join(source)}")

    for key in removed_registers:
        lines.append(f"removed {release_registers[key]}")

    pool.shutdown(wait=False, cancel_futures=True)

    with open(arguments.cones, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.cones + ".nets", "w") as handle:
        handle.write("".join(f"{new} {net}\n" for net, new in sorted(new_nets.items())))

    with open(arguments.report, "w") as handle:
        def say(text):
            handle.write(text + "\n")
            print(text)
        say(f"patterns               {PATTERNS}")
        say(f"registers, release     {len(release_registers)}")
        say(f"registers, patched     {len(patched_registers)}")
        say(f"new registers          {len(new_registers)}")
        say(f"changed registers      {len({owner for kind, owner, _ in changed if kind == 'register'})}")
        say(f"other changed inputs   {len([key for key in changed if key[0] != 'register'])}")
        say(f"removed registers      {len(removed_registers)}")
        say(f"points of change       {len(substitutions)}, mending {len(fixed)} inputs")
        say(f"gates copied           {len(gates)}")
        say(f"inverters added        {len(inverters)}")
        say(f"buffers at release nets {len(taps)}")
        say(f"constants              {tie_count[0]}")
        say("")
        for key in new_registers:
            say(f"new      {patched_registers[key]}")
        for kind, owner, pin in sorted(changed):
            say(f"changed  {kind} {owner} {pin}{'  (mended upstream)' if (kind, owner, pin) in fixed else ''}")
        for (name, pin), net, count in substitutions:
            say(f"replaced {name}/{pin} by the patched net {net}, mending {count} inputs")
        for key in removed_registers:
            say(f"removed  {release_registers[key]}")


if __name__ == "__main__":
    main()
