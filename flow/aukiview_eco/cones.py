# Functional ECO: the patched netlist's changed cones as edits of the frozen layout

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


# Read a flat gate-level netlist into cells, ports and aliases, one name a bit
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    widths = {}
    ports = {}
    cells = {}
    aliases = []
    at = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def rng():
        nonlocal at
        if tokens[at] != "[":
            return None
        high, low = int(tokens[at + 1]), int(tokens[at + 3])
        at += 5
        return high, low

    def expression():
        nonlocal at
        token = tokens[at]
        if token == "{":
            at += 1
            bits = []
            while tokens[at] != "}":
                bits += expression()
                if tokens[at] == ",":
                    at += 1
            at += 1
            return bits
        if "'" in token:
            at += 1
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if not re.search("[xXzZ]", digits) else 0
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        at += 1
        base = name(token)
        if at < len(tokens) and tokens[at] == "[":
            if tokens[at + 2] == ":":
                high, low = int(tokens[at + 1]), int(tokens[at + 3])
                at += 5
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            bit = int(tokens[at + 1])
            at += 3
            return [f"{base}[{bit}]"]
        if base in widths and widths[base] is not None:
            high, low = widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    while tokens[at] != "module":
        at += 1
    while tokens[at] != ";":
        at += 1
    at += 1
    while tokens[at] != "endmodule":
        keyword = tokens[at]
        if keyword in ("input", "output", "inout", "wire"):
            at += 1
            width = rng()
            while tokens[at] != ";":
                if tokens[at] != ",":
                    signal = name(tokens[at])
                    widths[signal] = width
                    if keyword != "wire":
                        bits = [signal] if width is None else \
                            [f"{signal}[{bit}]" for bit in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                              -1 if width[0] >= width[1] else 1)]
                        for bit in bits:
                            ports[bit] = keyword
                at += 1
            at += 1
        elif keyword == "assign":
            at += 1
            left = expression()
            at += 1
            right = expression()
            at += 1
            aliases += list(zip(left, right))
        else:
            kind = tokens[at]
            instance = name(tokens[at + 1])
            at += 2
            if tokens[at] == "#":
                raise SystemExit(f"cones: parameters on {instance} are not read")
            at += 1
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                pin = name(tokens[at + 1])
                at += 3
                bits = [] if tokens[at] == ")" else expression()
                at += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            at += 2
            cells[instance] = (kind, pins)
    return cells, ports, aliases


# Read pin directions from LEF, and which cells hold state from Liberty
def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_sequential(liberty):
    text = open(liberty).read()
    names = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", body):
            names.add(match.group(1))
    return names


class Design:
    def __init__(self, path, directions, logic):
        self.cells, self.ports, aliases = read_netlist(path)
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                if b.startswith("1'b") or b in self.ports:
                    a, b = b, a
                parent[b] = a
        self.find = find
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (kind, pins) in self.cells.items():
            if kind not in directions:
                raise SystemExit(f"cones: no LEF for {kind} ({instance})")
            for pin, bit in pins.items():
                net = find(bit)
                direction = directions[kind].get(pin)
                if direction is None:
                    raise SystemExit(f"cones: {kind} has no pin {pin} ({instance})")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
        self.logic = logic
        self.directions = directions

    def is_logic(self, instance):
        return self.cells[instance][0] in self.logic


# Read each combinational cell's output functions from Liberty
def read_functions(liberty, logic):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        kind = match.group(1)
        if kind not in logic:
            continue
        end = text.find("\n  cell", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "zero", re.sub(r"\b1\b", "one", expression))
            functions[(kind, pin)] = compile(expression, f"{kind}/{pin}", "eval")
            functions[("source", kind, pin)] = function
    return functions


# Simulate every net of a design on the same random values of the boundary
# Registers, blocks, pads, ports and constants are the boundary, named alike
# in both netlists, so two nets of equal value compute the same function on
# every pattern tried.
class Simulator:
    def __init__(self, patterns, seed):
        self.mask = (1 << patterns) - 1
        self.random = __import__("random").Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def values(self, design, functions):
        memo = {}
        sys.setrecursionlimit(100000)
        mask = self.mask

        def value(net):
            if net in memo:
                return memo[net]
            if net.startswith("1'b"):
                result = mask if net.endswith("1") else 0
            elif net not in design.driver:
                result = self.leaf(("port", net))
            else:
                instance, pin = design.driver[net]
                kind, pins = design.cells[instance]
                if not design.is_logic(instance):
                    result = self.leaf(("leaf", instance, pin))
                else:
                    scope = {"zero": 0, "one": mask}
                    for name, bit in pins.items():
                        if design.directions[kind].get(name) == "INPUT":
                            scope[name] = value(design.find(bit))
                    result = eval(functions[(kind, pin)], {}, scope) & mask
            memo[net] = result
            return result

        return value


# Turn a Liberty function into an SMT-LIB term over its pins
def smt_term(function, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    at = 0

    def primary():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            at += 1
            return term
        if token in "01":
            return "true" if token == "1" else "false"
        return pins[token]

    def conjunction():
        nonlocal at
        terms = [primary()]
        while at < len(tokens) and tokens[at] == "*":
            at += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        nonlocal at
        terms = [conjunction()]
        while at < len(tokens) and tokens[at] == "^":
            at += 1
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        nonlocal at
        terms = [exclusive()]
        while at < len(tokens) and tokens[at] == "+":
            at += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


# Decide pairs of nets, one of each design, equal or not with an SMT solver
# Both designs' nets are defined once over the shared boundary, and each pair
# is a query of its own; an answer other than sat or unsat stops the run.
class Prover:
    def __init__(self, designs, sources, solver, timeout):
        self.designs = designs
        self.sources = sources
        self.solver = solver
        self.timeout = timeout

    def decide(self, pairs, path, chunk=400, workers=4):
        import subprocess
        jobs = []
        for first in range(0, len(pairs), chunk):
            part = f"{path}.{first // chunk}.smt2"
            self.write(pairs[first: first + chunk], part)
            jobs.append(part)
        answers = []
        running = []
        results = {}
        pending = list(jobs)
        while pending or running:
            while pending and len(running) < workers:
                part = pending.pop(0)
                running.append((part, subprocess.Popen([self.solver, part], stdout=subprocess.PIPE,
                                                       stderr=subprocess.PIPE, text=True)))
            part, process = running.pop(0)
            try:
                out, err = process.communicate(timeout=self.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise SystemExit(f"cones: the solver took over {self.timeout} s on {part}")
            results[part] = (out.split(), process.returncode, err)
        for part in jobs:
            words, code, err = results[part]
            answers += words
            if any(word not in ("sat", "unsat") for word in words):
                raise SystemExit(f"cones: the solver gave {sorted(set(words))[:4]} on {part}, exit {code}: {err[:200]}")
        if len(answers) != len(pairs):
            raise SystemExit(f"cones: the solver gave {len(answers)} answers for {len(pairs)} queries")
        return [answer == "sat" for answer in answers]

    def write(self, pairs, path):
        lines = ["(set-logic QF_UF)"]
        defined = set()
        declared = set()
        sys.setrecursionlimit(100000)
        ids = {}

        def ident(key):
            return ids.setdefault(key, len(ids))

        def leaf(key):
            name = f"b{ident(key)}"
            if name not in declared:
                declared.add(name)
                lines.append(f"(declare-const {name} Bool)")
            return name

        def define(tag, net):
            design = self.designs[tag]
            name = f"{tag}{ident((tag, net))}"
            if name in defined:
                return name
            if net.startswith("1'b"):
                term = "true" if net.endswith("1") else "false"
            elif net not in design.driver:
                term = leaf(("port", net))
            else:
                instance, pin = design.driver[net]
                kind, pins = design.cells[instance]
                if not design.is_logic(instance):
                    term = leaf(("leaf", instance, pin))
                else:
                    inputs = {name: define(tag, design.find(bit)) for name, bit in pins.items()
                              if design.directions[kind].get(name) == "INPUT"}
                    term = smt_term(self.sources[("source", kind, pin)], inputs)
            defined.add(name)
            lines.append(f"(define-fun {name} () Bool {term})")
            return name

        for old, new in pairs:
            a, b = define("o", old), define("n", new)
            lines.append(f"(push 1)(assert (xor {a} {b}))(check-sat)(pop 1)")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist that the frozen layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells' Liberty, for the cells that hold state")
    parser.add_argument("--scan-map", nargs="+", default=[], help="FLOP:SCAN_FLOP pairs")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--loads", type=int, default=400, help="loads of a reused net listed for the nearest pick")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns simulated on both netlists")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the solver on one part")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    sequential = read_sequential(args.liberty)
    standard = {kind for kind in directions if kind.startswith("sg13g2_") and not kind.startswith("sg13g2_IOPad")}
    logic = {kind for kind in standard if kind not in sequential}
    frozen = Design(args.frozen, directions, logic)
    patched = Design(args.patched, directions, logic)
    placed = set(Design(args.layout, directions, logic).cells)
    scan_map = dict(pair.split(":") for pair in args.scan_map)
    print(f"cones: frozen {len(frozen.cells)} cells, patched {len(patched.cells)} cells, layout {len(placed)} cells")

    functions = read_functions(args.liberty, logic)
    simulator = Simulator(args.patterns, args.seed)
    frozen_value = simulator.values(frozen, functions)
    patched_value = simulator.values(patched, functions)

    # Index the frozen nets by value, keeping those whose driver is in the layout
    frozen_nets = {}
    for net, (instance, pin) in frozen.driver.items():
        if instance in placed:
            frozen_nets.setdefault(frozen_value(net), net)

    # Find the endpoints whose cone changed, and the new state-holding cells
    new_cells = [instance for instance in patched.cells if instance not in frozen.cells]
    gone = [instance for instance in frozen.cells if instance not in patched.cells and not frozen.is_logic(instance)]
    if gone:
        print(f"cones: {len(gone)} registers or blocks of the frozen netlist are not in the patched one: {gone[:8]}")
    changed = []
    alike = []
    for instance, (kind, pins) in patched.cells.items():
        if patched.is_logic(instance) or instance not in frozen.cells:
            continue
        old_pins = frozen.cells[instance][1]
        for pin, bit in pins.items():
            if directions[kind].get(pin) != "INPUT":
                continue
            net = patched.find(bit)
            old = old_pins.get(pin)
            if old is None or patched_value(net) != frozen_value(frozen.find(old)):
                changed.append((instance, pin, net))
            else:
                alike.append((instance, pin, net, frozen.find(old)))
    prover = Prover({"o": frozen, "n": patched}, functions, args.solver, args.timeout)
    differs = prover.decide([(old, net) for instance, pin, net, old in alike], args.edits + ".endpoints.smt2")
    rare = [(instance, pin, net) for (instance, pin, net, old), differ in zip(alike, differs) if differ]
    print(f"cones: {len(changed)} endpoint pins differ in simulation, {len(rare)} more of {len(alike)} by the solver")
    changed += rare
    new_registers = [instance for instance in new_cells if not patched.is_logic(instance)]
    print(f"cones: {len(changed)} endpoint pins with a changed cone, {len(new_registers)} new registers or blocks")

    # Realize each needed net: reuse a frozen net of the same function, else copy its driver
    # A reuse is kept only once the solver proves the two nets equal; a net
    # found to differ is struck off and the cones are realized again.
    struck = set()
    for attempt in range(8):
        realized = {}
        copies = []
        reuses = []

        def realize(net):
            if net in realized:
                return realized[net]
            identity = patched_value(net)
            old = frozen_nets.get(identity)
            if net.startswith("1'b"):
                ref = ["tie", net[-1]]
            elif old is not None and (old, net) not in struck:
                instance, pin = frozen.driver[old]
                loads = [load for load in frozen.loads[old] if load[0] in placed]
                if len(loads) > args.loads:
                    loads = loads[:: len(loads) // args.loads + 1]
                ref = ["reuse", instance, pin, loads]
                reuses.append((old, net))
            elif net not in patched.driver:
                if patched.ports.get(net) != "input":
                    raise SystemExit(f"cones: net {net} of the patched netlist has no driver")
                ref = ["port", net]
            else:
                instance, pin = patched.driver[net]
                if not patched.is_logic(instance):
                    if instance not in new_registers:
                        raise SystemExit(f"cones: {instance}/{pin} drives a changed cone but has no frozen twin")
                    ref = ["cell", instance, pin]
                else:
                    copy = f"eco_{instance.strip('_').replace('.', '_')}"
                    ref = ["cell", copy, pin]
                    realized[net] = ref
                    kind, pins = patched.cells[instance]
                    connections = []
                    for name, bit in pins.items():
                        if name != pin and directions[kind].get(name) == "INPUT":
                            connections.append((name, realize(patched.find(bit))))
                    copies.append((copy, kind, connections))
                    return ref
            realized[net] = ref
            return ref

        rewires = [(instance, pin, realize(net)) for instance, pin, net in changed]
        registers = []
        for instance in new_registers:
            kind, pins = patched.cells[instance]
            connections = [(name, realize(patched.find(bit))) for name, bit in pins.items()
                           if directions[kind].get(name) == "INPUT"]
            registers.append((instance, scan_map.get(kind, kind), connections))
        differs = prover.decide(reuses, args.edits + ".reuse.smt2")
        wrong = [pair for pair, differ in zip(reuses, differs) if differ]
        print(f"cones: round {attempt + 1}, {len(reuses)} frozen nets reused, {len(wrong)} of them differ")
        if not wrong:
            break
        struck.update(wrong)
    else:
        raise SystemExit("cones: reused nets still differ after 8 rounds")
    reused = len(reuses)

    # Write the edits as Tcl lists
    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s$\[\]{}\\;\"]", text) or not text else text

    with open(args.edits, "w") as out:
        out.write("# Generated by flow/aukiview_eco/cones.py; not committed\n")
        out.write(f"set eco_copies {tcl(copies)}\n")
        out.write(f"set eco_registers {tcl(registers)}\n")
        out.write(f"set eco_rewires {tcl(rewires)}\n")
    counts = defaultdict(int)
    for copy, kind, connections in copies:
        counts[kind] += 1
    print(f"cones: {len(copies)} gates copied, {len(registers)} registers added, {reused} frozen nets reused, "
          f"{len(rewires)} pins rewired")
    print("cones: gates by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for instance, pin, net in changed:
        print(f"cones: changed {instance}/{pin}")
    print(f"cones: wrote {args.edits}")


if __name__ == "__main__":
    main()
