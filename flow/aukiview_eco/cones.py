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

    def set_pattern(self, position, values):
        for key, value in values.items():
            word = self.leaf(key) & ~(1 << position)
            self.leaves[key] = word | (int(value) << position)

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

    def write(self, pairs, path, models=False):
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
            show = f"(get-value ({' '.join(sorted(declared))}))" if models and declared else ""
            lines.append(f"(push 1)(assert (xor {a} {b}))(check-sat){show}(pop 1)")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return {f"b{number}": key for key, number in ids.items() if key[0] in ("port", "leaf")}

    # Give a pattern of the boundary for each pair known to differ
    def counterexamples(self, pairs, path):
        import subprocess
        names = self.write(pairs, path, models=True)
        try:
            run = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"cones: the solver took over {self.timeout} s on {path}")
        models = []
        for match in re.finditer(r"\bunsat\b|\bsat\b|\((b\d+) (true|false)\)|\(error[^\n]*", run.stdout):
            if match.group(0) == "sat":
                models.append({})
            elif match.group(1):
                if not models:
                    raise SystemExit(f"cones: a value before any answer in {path}")
                models[-1][names[match.group(1)]] = match.group(2) == "true"
            else:
                raise SystemExit(f"cones: no counterexample in {path}: {match.group(0)[:200]}")
        if len(models) != len(pairs):
            raise SystemExit(f"cones: {len(models)} counterexamples for {len(pairs)} pairs in {path}")
        return models


# The frozen layout's netlist with the patch's edits applied
class Edited:
    def __init__(self, base):
        self.cells = dict(base.cells)
        self.find = base.find
        self.directions = base.directions
        self.logic = base.logic
        self.ports = base.ports
        self.driver = dict(base.driver)
        self.loads = defaultdict(list, {net: list(loads) for net, loads in base.loads.items()})

    def is_logic(self, instance):
        return self.cells[instance][0] in self.logic

    def net(self, instance, pin):
        return self.find(self.cells[instance][1][pin])

    def connect(self, instance, pin, net):
        kind, pins = self.cells[instance]
        old = self.find(pins[pin])
        self.loads[old].remove((instance, pin))
        pins = dict(pins)
        pins[pin] = net
        self.cells[instance] = (kind, pins)
        self.loads[net].append((instance, pin))

    def add(self, instance, kind, pins):
        self.cells[instance] = (kind, dict(pins))
        for pin, net in pins.items():
            if self.directions[kind].get(pin) == "OUTPUT":
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def outputs(self, instance):
        kind, pins = self.cells[instance]
        return [self.find(bit) for pin, bit in pins.items() if self.directions[kind].get(pin) == "OUTPUT"]

    def inputs(self, instance):
        kind, pins = self.cells[instance]
        return [(pin, self.find(bit)) for pin, bit in pins.items() if self.directions[kind].get(pin) == "INPUT"]


def is_buffer(kind):
    return kind.startswith("sg13g2_buf_") or kind.startswith("sg13g2_dlygate")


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
    parser.add_argument("--depth", type=int, default=6, help="gate levels above a changed pin searched for a rewire")
    parser.add_argument("--fanout-cone", type=int, default=300, help="largest fanout cone of a rewired pin")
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
    layout = Design(args.layout, directions, logic)
    scan_map = dict(pair.split(":") for pair in args.scan_map)
    print(f"cones: frozen {len(frozen.cells)} cells, patched {len(patched.cells)} cells, layout {len(layout.cells)} cells")

    functions = read_functions(args.liberty, logic)
    extra = 512
    simulator = Simulator(args.patterns + extra, args.seed)
    frozen_value = simulator.values(frozen, functions)
    patched_value = simulator.values(patched, functions)

    # Find the endpoints whose cone changed, and the new state-holding cells
    new_cells = [instance for instance in patched.cells if instance not in frozen.cells]
    gone = [instance for instance in frozen.cells if instance not in patched.cells and not frozen.is_logic(instance)]
    if gone:
        print(f"cones: {len(gone)} registers or blocks of the frozen netlist are not in the patched one: {gone[:8]}")
    missing = [instance for instance in frozen.cells if not frozen.is_logic(instance) and instance not in layout.cells]
    if missing:
        raise SystemExit(f"cones: {len(missing)} registers or blocks are not in the layout: {missing[:8]}")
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
    rare = [(instance, pin, net, old) for (instance, pin, net, old), differ in zip(alike, differs) if differ]
    print(f"cones: {len(changed)} endpoint pins differ in simulation, {len(rare)} more of {len(alike)} by the solver")
    changed += [(instance, pin, net) for instance, pin, net, old in rare]
    new_registers = [instance for instance in new_cells if not patched.is_logic(instance)]
    print(f"cones: {len(changed)} endpoint pins with a changed cone, {len(new_registers)} new registers or blocks")

    # Add a pattern for each pin that only the solver told apart, so that the
    # search below sees every changed pin differ
    if len(rare) > extra:
        raise SystemExit(f"cones: {len(rare)} pins differ only by the solver, more than {extra} spare patterns")
    if rare:
        models = prover.counterexamples([(old, net) for instance, pin, net, old in rare], args.edits + ".patterns.smt2")
        for index, model in enumerate(models):
            simulator.set_pattern(args.patterns + index, model)
        patched_value = simulator.values(patched, functions)
        frozen_value = simulator.values(frozen, functions)
        still = [item for item in rare if patched_value(item[2]) == frozen_value(item[3])]
        if still:
            raise SystemExit(f"cones: {len(still)} counterexamples do not tell their pins apart, first {still[0][:2]}")
        print(f"cones: {len(models)} patterns added from the solver's counterexamples")

    # Every changed input pin of a register, block or pad must end with the
    # patched netlist's function, and every other one with its frozen
    # function in the layout, which has the scan links besides
    layout_value = simulator.values(layout, functions)
    changed_pins = {(instance, pin): net for instance, pin, net in changed}
    wanted = {}
    for instance, (kind, pins) in layout.cells.items():
        if layout.is_logic(instance):
            continue
        for pin, bit in pins.items():
            if directions[kind].get(pin) != "INPUT":
                continue
            if (instance, pin) in changed_pins:
                wanted[(instance, pin)] = ("n", changed_pins[(instance, pin)])
            else:
                wanted[(instance, pin)] = ("o", layout.find(bit))
    absent = [pin for pin in changed_pins if pin not in wanted]
    if absent:
        raise SystemExit(f"cones: {len(absent)} changed pins are not in the layout, first {absent[0]}")

    def wanted_value(endpoint):
        tag, net = wanted[endpoint]
        return patched_value(net) if tag == "n" else layout_value(net)

    forced = set()
    struck = set()
    misses = defaultdict(int)
    spare = extra - len(rare)
    for attempt in range(12):
        edited, copies, registers, rewires, reuses = patch(
            args, layout, patched, simulator, functions, patched_value, wanted, wanted_value, changed_pins,
            new_registers, scan_map, forced, struck)

        # Prove every reused net and every endpoint downstream of an edit
        prover = Prover({"o": edited, "n": patched}, functions, args.solver, args.timeout)
        differs = prover.decide(reuses, args.edits + ".reuse.smt2")
        wrong = [pair for pair, differ in zip(reuses, differs) if differ]
        starts = [net for net in edited.driver if net.startswith("eco_")]
        for instance, pin, ref in rewires:
            if edited.is_logic(instance):
                starts += edited.outputs(instance)
        touched = downstream(edited, starts)
        rewired = {(instance, pin) for instance, pin, ref in rewires}
        checks = [(endpoint, edited.net(*endpoint)) for endpoint in wanted
                  if endpoint in changed_pins or endpoint in rewired or edited.net(*endpoint) in touched]
        to_patched = [(net, wanted[endpoint][1]) for endpoint, net in checks if wanted[endpoint][0] == "n"]
        to_layout = [(net, wanted[endpoint][1]) for endpoint, net in checks if wanted[endpoint][0] == "o"]
        keeper = Prover({"o": edited, "n": layout}, functions, args.solver, args.timeout)
        differs = prover.decide(to_patched, args.edits + ".check.smt2")
        if to_layout:
            differs += keeper.decide(to_layout, args.edits + ".keep.smt2")
        pairs = to_patched + to_layout
        failed = [(endpoint, pair) for (endpoint, net), pair, differ in zip(
            [item for item in checks if wanted[item[0]][0] == "n"] + [item for item in checks if wanted[item[0]][0] == "o"],
            pairs, differs) if differ]
        print(f"cones: round {attempt + 1}, {len(reuses)} frozen nets reused, {len(wrong)} of them differ; "
              f"{len(checks)} endpoints proved, {len(failed)} differ")
        if not wrong and not failed:
            break
        struck.update(wrong)

        # Add the solver's counterexamples as patterns while there is room;
        # an endpoint that keeps failing takes its copied cone
        models = []
        if wrong and spare:
            models += prover.counterexamples(wrong[:spare], args.edits + ".reuse_patterns.smt2")
        todo = [(endpoint, pair) for endpoint, pair in failed if endpoint not in forced]
        for endpoint, pair in failed:
            misses[endpoint] += 1
            if misses[endpoint] >= 3 or not spare:
                forced.add(endpoint)
        room = max(0, spare - len(models))
        to_patched_failed = [pair for endpoint, pair in todo if wanted[endpoint][0] == "n"][:room]
        if to_patched_failed:
            models += prover.counterexamples(to_patched_failed, args.edits + ".check_patterns.smt2")
        room = max(0, spare - len(models))
        to_layout_failed = [pair for endpoint, pair in todo if wanted[endpoint][0] == "o"][:room]
        if to_layout_failed:
            models += keeper.counterexamples(to_layout_failed, args.edits + ".keep_patterns.smt2")
        for model in models:
            simulator.set_pattern(args.patterns + extra - spare, model)
            spare -= 1
        patched_value = simulator.values(patched, functions)
        layout_value = simulator.values(layout, functions)
        print(f"cones: {len(models)} patterns added, {spare} spare; {len(forced)} endpoints take a copied cone")
    else:
        raise SystemExit("cones: the patch still differs after 12 rounds")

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
    inner = sum(1 for instance, pin, ref in rewires if (instance, pin) not in wanted)
    print(f"cones: {len(copies)} gates copied, {len(registers)} registers added, {len(reuses)} frozen nets reused, "
          f"{len(rewires)} pins rewired ({inner} of them gate inputs)")
    print("cones: gates by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for instance, pin, net in changed:
        print(f"cones: changed {instance}/{pin}")
    print(f"cones: wrote {args.edits}")


# Collect the nets in the fanout cones of some nets, up to the registers
def downstream(design, nets):
    seen = set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        for instance, pin in design.loads.get(net, []):
            if not design.is_logic(instance):
                continue
            for out in design.outputs(instance):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return seen


# Patch the layout's netlist: rewire gate inputs where one new signal mends
# several endpoints, then realize what is left at the endpoints by copying
# the patched cones
def patch(args, layout, patched, simulator, functions, patched_value, wanted, wanted_value, changed_pins,
          new_registers, scan_map, forced, struck):
    edited = Edited(layout)
    mask = simulator.mask
    copies = []
    registers = []
    rewires = []
    reuses = []
    protected = set()
    realized = {}
    inverters = {}
    state = {}

    def refresh():
        state["value"] = simulator.values(edited, functions)
        index = {}
        for net, (instance, pin) in edited.driver.items():
            if instance.startswith("eco_") or instance in new_registers or net.startswith("1'b"):
                continue
            kind = edited.cells[instance][0]
            rank = (is_buffer(kind) or kind.startswith("sg13g2_inv_"), -len(edited.loads.get(net, [])))
            index.setdefault(state["value"](net), []).append((rank, net))
        state["index"] = {value: [net for rank, net in sorted(nets)] for value, nets in index.items()}

    def tree_loads(net):
        loads = []
        queue = [(net, 0)]
        seen = {net}
        while queue and len(loads) < 4 * args.loads:
            current, parity = queue.pop(0)
            for instance, pin in edited.loads.get(current, []):
                kind = edited.cells[instance][0]
                if is_buffer(kind) or kind.startswith("sg13g2_inv_"):
                    flip = parity ^ kind.startswith("sg13g2_inv_")
                    for out in edited.outputs(instance):
                        if out not in seen:
                            seen.add(out)
                            queue.append((out, flip))
                elif parity == 0 and not instance.startswith("eco_"):
                    loads.append((instance, pin))
        if len(loads) > args.loads:
            loads = loads[:: len(loads) // args.loads + 1]
        return loads

    def ref_net(ref):
        kind = ref[0]
        if kind == "reuse":
            return edited.net(ref[1], ref[2])
        if kind == "cell":
            return f"eco_net_{ref[1]}_{ref[2]}"
        if kind == "port":
            return edited.find(ref[1])
        return f"1'b{ref[1]}"

    def source_ref(net):
        driver, driver_pin = edited.driver[net]
        if driver.startswith("eco_") or driver in new_registers:
            return ["cell", driver, driver_pin]
        protected.add(net)
        return ["reuse", driver, driver_pin, tree_loads(net)]

    def pick(value, net, avoid):
        for old in state["index"].get(value, []):
            if (old, net) not in struck and old not in avoid:
                return old
        return None

    # Realize a patched net in the layout: reuse a frozen net of the same
    # function, else copy its driver
    def realize(net, avoid=frozenset()):
        if net in realized:
            return realized[net]
        old = None if net.startswith("1'b") else pick(patched_value(net), net, avoid)
        if net.startswith("1'b"):
            ref = ["tie", net[-1]]
        elif old is not None:
            instance, pin = edited.driver[old]
            ref = ["reuse", instance, pin, tree_loads(old)]
            reuses.append((old, net))
            protected.add(old)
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
                    if name != pin and patched.directions[kind].get(name) == "INPUT":
                        connections.append((name, realize(patched.find(bit), avoid)))
                copies.append((copy, kind, connections))
                edited.add(copy, kind, dict([(pin, ref_net(ref))] + [(name, ref_net(item)) for name, item in connections]))
                return ref
        realized[net] = ref
        return ref

    # Count the gates that realizing a patched net would copy
    def cost(net, avoid, seen):
        if net in realized or net in seen or net.startswith("1'b"):
            return 0
        seen.add(net)
        if pick(patched_value(net), net, avoid) is not None or net not in patched.driver:
            return 0
        instance, pin = patched.driver[net]
        if not patched.is_logic(instance):
            return 0
        kind, pins = patched.cells[instance]
        return 1 + sum(cost(patched.find(bit), avoid, seen) for name, bit in pins.items()
                       if name != pin and patched.directions[kind].get(name) == "INPUT")

    def level_of(net, levels):
        if net in levels:
            return levels[net]
        levels[net] = 0
        driver = edited.driver.get(net)
        if driver and edited.is_logic(driver[0]):
            levels[net] = 1 + max([level_of(other, levels) for pin, other in edited.inputs(driver[0])] or [0])
        return levels[net]

    # The endpoints that a flip of one gate input reaches, and how
    def flip(instance, pin, levels):
        value = state["value"]
        if not edited.is_logic(instance):
            return {(instance, pin): mask}, set()
        order = [instance]
        seen = {instance}
        at = 0
        while at < len(order):
            for out in edited.outputs(order[at]):
                for load, load_pin in edited.loads.get(out, []):
                    if load not in seen and edited.is_logic(load):
                        seen.add(load)
                        order.append(load)
            at += 1
            if len(order) > args.fanout_cone:
                return None, None
        order.sort(key=lambda cell: max([level_of(out, levels) for out in edited.outputs(cell)] or [0]))
        override = {}
        for cell in order:
            kind, pins = edited.cells[cell]
            scope = {"zero": 0, "one": mask}
            for name, other in edited.inputs(cell):
                scope[name] = override.get(other, value(other)) ^ (mask if cell == instance and name == pin else 0)
            for name, bit in pins.items():
                if edited.directions[kind].get(name) == "OUTPUT":
                    override[edited.find(bit)] = eval(functions[(kind, name)], {}, scope) & mask
        effects = {}
        for net, new in override.items():
            change = new ^ value(net)
            if not change:
                continue
            for load, load_pin in edited.loads.get(net, []):
                if not edited.is_logic(load):
                    effects[(load, load_pin)] = change
        return effects, set(override)

    # Add the new registers first, so that copies reading them simulate alike
    for instance in new_registers:
        kind, pins = patched.cells[instance]
        edited.add(instance, kind, {name: f"eco_net_{instance}_{name}" if patched.directions[kind].get(name) == "OUTPUT"
                                    else f"eco_open_{instance}_{name}" for name in pins})

    # Rewire gate inputs, the best mend first, while one helps
    refresh()
    for step in range(400):
        value = state["value"]
        wrong = {}
        for endpoint in wanted:
            if endpoint in forced:
                continue
            difference = value(edited.net(*endpoint)) ^ wanted_value(endpoint)
            if difference:
                wrong[endpoint] = difference
        if not wrong:
            break
        levels = {}
        candidates = {}
        for endpoint in wrong:
            candidates[endpoint] = 0
            queue = [(edited.net(*endpoint), 1)]
            while queue:
                net, depth = queue.pop()
                driver = edited.driver.get(net)
                if not driver or not edited.is_logic(driver[0]) or depth > args.depth:
                    continue
                for pin, other in edited.inputs(driver[0]):
                    key = (driver[0], pin)
                    if key not in candidates or candidates[key] > depth:
                        candidates[key] = depth
                        queue.append((other, depth + 1))
        patched_pool = set()
        for endpoint in wrong:
            tag, net = wanted[endpoint]
            if tag != "n":
                continue
            queue = [net]
            while queue:
                net = queue.pop()
                if net in patched_pool or net not in patched.driver:
                    continue
                patched_pool.add(net)
                instance, pin = patched.driver[net]
                if patched.is_logic(instance):
                    queue += [patched.find(bit) for name, bit in patched.cells[instance][1].items()
                              if name != pin and patched.directions[patched.cells[instance][0]].get(name) == "INPUT"]
        low = (1 << 64) - 1
        spare = (1 << (mask.bit_length() - args.patterns)) - 1

        def window(word):
            return word & low, (word >> args.patterns) & spare

        layout_pool = []
        for net, (driver, driver_pin) in edited.driver.items():
            if net.startswith("1'b"):
                continue
            kind = edited.cells[driver][0]
            rank = (is_buffer(kind) or kind.startswith("sg13g2_inv_"), -len(edited.loads.get(net, [])))
            layout_pool.append((rank, net, value(net), *window(value(net))))
        layout_pool = [item[1:] for item in sorted(layout_pool, key=lambda item: item[0])]
        patched_pool = [(net, patched_value(net), *window(patched_value(net))) for net in sorted(patched_pool)]

        def matches(pool, target, care, skip):
            target_low, target_spare = window(target)
            care_low, care_spare = window(care)
            for net, word, word_low, word_spare in pool:
                if (word_low ^ target_low) & care_low or (word_spare ^ target_spare) & care_spare:
                    continue
                if net in skip or (word ^ target) & care:
                    continue
                yield net
        best = None
        for (instance, pin), depth in candidates.items():
            effects, cone = flip(instance, pin, levels)
            if effects is None:
                continue
            if cone & protected:
                continue
            mended = [endpoint for endpoint, change in effects.items()
                      if endpoint in wrong and not wrong[endpoint] & ~change]
            if not mended or (best and len(mended) < best[0][0]):
                continue
            flip_on = 0
            for endpoint in mended:
                flip_on |= wrong[endpoint]
            hold = 0
            for endpoint, change in effects.items():
                hold |= change & ~wrong[endpoint] if endpoint in mended else change
            if flip_on & hold:
                continue
            care = flip_on | hold
            current = value(edited.net(instance, pin))
            target = (current ^ flip_on) & care
            found = None
            for net in matches(layout_pool, target, care, cone):
                found = (0, "reuse", net)
                break
            if found is None:
                for net in matches(patched_pool, target, care, ()):
                    price = cost(net, cone, set())
                    if found is None or price < found[0]:
                        found = (price, "patched", net)
            if found is None or found[0] > 1:
                for net in matches(layout_pool, target ^ mask, care, cone):
                    found = (1, "invert", net)
                    break
            if found is None:
                continue
            key = (len(mended), -found[0], -depth)
            if best is None or key > best[0]:
                best = (key, instance, pin, found, cone, mended)
        if best is None:
            break
        key, instance, pin, (price, kind, net), cone, mended = best
        if kind == "reuse":
            ref = source_ref(net)
            source = net
        elif kind == "patched":
            ref = realize(net, cone)
            source = ref_net(ref)
        else:
            if net not in inverters:
                name = f"eco_invert_{len(inverters) + 1}"
                inverters[net] = name
                copies.append((name, "sg13g2_inv_1", [("A", source_ref(net))]))
                edited.add(name, "sg13g2_inv_1", {"A": net, "Y": f"eco_net_{name}_Y"})
            ref = ["cell", inverters[net], "Y"]
            source = ref_net(ref)
        if (instance, pin) in [(item[0], item[1]) for item in rewires]:
            raise SystemExit(f"cones: {instance}/{pin} rewired twice")
        rewires.append((instance, pin, ref))
        edited.connect(instance, pin, source)
        print(f"cones: rewire {instance}/{pin} ({edited.cells[instance][0]}, {key[2] * -1} levels up) to "
              f"{kind} {net}, mends {len(mended)} endpoints, copies {price}")
        refresh()

    # Realize what is left at the endpoints from the patched cones
    value = state["value"]
    left = [endpoint for endpoint in wanted if endpoint in forced or value(edited.net(*endpoint)) != wanted_value(endpoint)]
    for endpoint in left:
        tag, net = wanted[endpoint]
        if tag != "n":
            raise SystemExit(f"cones: {endpoint[0]}/{endpoint[1]} lost its frozen function")
        if any((item[0], item[1]) == endpoint for item in rewires):
            rewires[:] = [item for item in rewires if (item[0], item[1]) != endpoint]
        ref = realize(net)
        rewires.append((endpoint[0], endpoint[1], ref))
        edited.connect(endpoint[0], endpoint[1], ref_net(ref))
    print(f"cones: {len(left)} endpoints take a copied cone")

    for instance in new_registers:
        kind, pins = patched.cells[instance]
        connections = [(name, realize(patched.find(bit))) for name, bit in pins.items()
                       if patched.directions[kind].get(name) == "INPUT"]
        registers.append((instance, scan_map.get(kind, kind), connections))
        for name, item in connections:
            edited.connect(instance, name, ref_net(item))
    return edited, copies, registers, rewires, reuses


if __name__ == "__main__":
    main()
