# Aukiview-VPU assembler

import argparse
import ast
import os
import re
import sys

PROGRAM_WORDS = 512
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

B_SELECT = {"mem": 0, "north": 1, "east": 2, "south": 3, "west": 4,
            "threshold": 5, "mask": 6, "zero": 7}
DESTINATION = {"none": 0, "mem": 1, "mask": 2, "carry": 3}
KIND = {"all": 0, "row": 1, "sad": 2, "control": 3}
SEQUENCER_OP = {"nop": 0, "jump": 1, "loop": 2, "endloop": 3, "wait_tile": 4, "halt": 5}
CONTROL_SHIFT = {"clear": 0, "store": 1, "record": 2}

PE_KEYS = ("a", "b", "bsel", "lut", "invert", "xor_mask", "d", "dest", "carry", "masked")
FLAGS = ("invert", "xor_mask", "carry", "masked")

USAGE = """\
One instruction a line, optionally after a label ("name:"); ';' starts a comment.

PE fields, allowed on every line except load:
  a=N b=N d=N            memory addresses (0-31); d= alone implies dest=mem
  bsel=mem|north|east|south|west|threshold|mask|zero
  lut=0xHH | EXPR        EXPR over A, B, C (operands after invert and mask
                         xor), 0, 1, ~ & | ^ and maj(A,B,C)
  dest=none|mem|mask|carry
  invert xor_mask carry masked   flags (or flag=0|1)

Lines:
  pe                                   PE fields only
  sum kind=all|row|sad|control shift=N row=N
  clear | store slot=N | record        control operations (kind 3)
  nop | wait_tile | halt | jump TARGET
  loop counter=N (value=N | times=N) | endloop counter=N
  load tile|model=N base=N [plane=N]   plane= selects plane mode

Directives (arguments are expressions over parameters):
  .param NAME=VALUE   default, overridden by -D NAME=VALUE
  .set NAME=EXPR
  .assert EXPR
  .repeat VAR FIRST LAST ... .endrepeat   (inclusive)
  .if EXPR ... .elif EXPR ... .else ... .endif
  {EXPR} anywhere in an instruction line is replaced by its value.
"""


class AssemblyError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line
        self.message = message


# Expressions

ARITHMETIC = {
    ast.Add: lambda x, y: x + y, ast.Sub: lambda x, y: x - y,
    ast.Mult: lambda x, y: x * y, ast.FloorDiv: lambda x, y: x // y,
    ast.Mod: lambda x, y: x % y, ast.LShift: lambda x, y: x << y,
    ast.RShift: lambda x, y: x >> y, ast.BitAnd: lambda x, y: x & y,
    ast.BitOr: lambda x, y: x | y, ast.BitXor: lambda x, y: x ^ y,
}
COMPARISON = {
    ast.Eq: lambda x, y: x == y, ast.NotEq: lambda x, y: x != y,
    ast.Lt: lambda x, y: x < y, ast.LtE: lambda x, y: x <= y,
    ast.Gt: lambda x, y: x > y, ast.GtE: lambda x, y: x >= y,
}


def evaluate(text, names, line, functions=None):
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError:
        raise AssemblyError(line, f"cannot parse expression '{text.strip()}'")
    functions = functions or {}

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and type(node.value) is int:
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in names:
                raise AssemblyError(line, f"unknown name '{node.id}'")
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in ARITHMETIC:
            return ARITHMETIC[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp):
            value = walk(node.operand)
            if isinstance(node.op, ast.USub):
                return -value
            if isinstance(node.op, ast.UAdd):
                return value
            if isinstance(node.op, ast.Invert):
                return ~value
            if isinstance(node.op, ast.Not):
                return int(not value)
        if isinstance(node, ast.Compare):
            left = walk(node.left)
            for operator, comparator in zip(node.ops, node.comparators):
                right = walk(comparator)
                if not COMPARISON[type(operator)](left, right):
                    return 0
                left = right
            return 1
        if isinstance(node, ast.BoolOp):
            values = [walk(value) for value in node.values]
            if isinstance(node.op, ast.And):
                return int(all(values))
            return int(any(values))
        if isinstance(node, ast.IfExp):
            return walk(node.body) if walk(node.test) else walk(node.orelse)
        if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name)
                and node.func.id in functions and not node.keywords):
            return functions[node.func.id](*[walk(argument) for argument in node.args])
        raise AssemblyError(line, f"unsupported expression '{text.strip()}'")

    return walk(tree)


def majority(x, y, z):
    return (x & y) | (x & z) | (y & z)


def lut_value(text, line):
    if re.fullmatch(r"0[xX][0-9a-fA-F]+", text):
        return int(text, 16)
    if re.search(r"\d", re.sub(r"\b[01]\b", "", text)):
        raise AssemblyError(line, f"lut '{text}': write a table as 0xHH or an expression over A, B, C")
    table = 0
    for index in range(8):
        operands = {"A": index >> 2 & 1, "B": index >> 1 & 1, "C": index & 1}
        if evaluate(text, operands, line, {"maj": majority}) & 1:
            table |= 1 << index
    return table


# Source expansion

def strip_comment(text):
    return text.split(";", 1)[0].rstrip()


def parse_blocks(lines):
    root = []
    stack = [("root", root, None)]
    for number, raw in lines:
        text = strip_comment(raw).strip()
        if not text:
            continue
        word = text.split()[0]
        rest = text[len(word):].strip()
        kind, body, node = stack[-1]
        if word == ".repeat":
            parts = rest.split()
            if len(parts) != 3 or not re.fullmatch(r"[A-Za-z_]\w*", parts[0]):
                raise AssemblyError(number, ".repeat takes VAR FIRST LAST")
            block = {"type": "repeat", "line": number, "var": parts[0],
                     "first": parts[1], "last": parts[2], "body": []}
            body.append(block)
            stack.append(("repeat", block["body"], block))
        elif word == ".endrepeat":
            if kind != "repeat":
                raise AssemblyError(number, ".endrepeat without .repeat")
            stack.pop()
        elif word == ".if":
            block = {"type": "if", "line": number, "branches": [(number, rest, [])], "else": None}
            body.append(block)
            stack.append(("if", block["branches"][0][2], block))
        elif word == ".elif":
            if kind != "if" or node["else"] is not None:
                raise AssemblyError(number, ".elif without .if")
            node["branches"].append((number, rest, []))
            stack[-1] = ("if", node["branches"][-1][2], node)
        elif word == ".else":
            if kind != "if" or node["else"] is not None:
                raise AssemblyError(number, ".else without .if")
            node["else"] = []
            stack[-1] = ("if", node["else"], node)
        elif word == ".endif":
            if kind != "if":
                raise AssemblyError(number, ".endif without .if")
            stack.pop()
        else:
            body.append({"type": "line", "line": number, "text": text})
    if len(stack) > 1:
        raise AssemblyError(stack[-1][2]["line"], "block is not closed")
    return root


def expand(nodes, names, overrides, output, settings):
    for node in nodes:
        number = node["line"]
        if node["type"] == "repeat":
            first = evaluate(node["first"], names, number)
            last = evaluate(node["last"], names, number)
            saved = names.get(node["var"])
            for value in range(first, last + 1):
                names[node["var"]] = value
                expand(node["body"], names, overrides, output, settings)
            if saved is None:
                names.pop(node["var"], None)
            else:
                names[node["var"]] = saved
        elif node["type"] == "if":
            for branch_line, condition, body in node["branches"]:
                if evaluate(condition, names, branch_line):
                    expand(body, names, overrides, output, settings)
                    break
            else:
                if node["else"] is not None:
                    expand(node["else"], names, overrides, output, settings)
        else:
            text = node["text"]
            word = text.split()[0]
            if word in (".param", ".set"):
                match = re.fullmatch(r"\S+\s+([A-Za-z_]\w*)\s*=\s*(.+)", text)
                if not match:
                    raise AssemblyError(number, f"{word} takes NAME=VALUE")
                name, value = match.groups()
                if word == ".param" and name in overrides:
                    names[name] = overrides[name]
                else:
                    names[name] = evaluate(value, names, number)
                if word == ".param":
                    settings[name] = names[name]
            elif word == ".assert":
                if not evaluate(text[len(word):], names, number):
                    raise AssemblyError(number, f"assertion failed: {text[len(word):].strip()}")
            elif word.startswith("."):
                raise AssemblyError(number, f"unknown directive '{word}'")
            else:
                text = re.sub(r"\{([^{}]*)\}",
                              lambda match: str(evaluate(match.group(1), names, number)), text)
                output.append((number, text))


# Encoding

def number(text, line, key):
    try:
        return int(text, 0)
    except ValueError:
        raise AssemblyError(line, f"{key}={text} is not a number")


def checked(value, bits, line, key):
    if not 0 <= value < 1 << bits:
        raise AssemblyError(line, f"{key}={value} is out of range 0 to {(1 << bits) - 1}")
    return value


def named(text, table, line, key):
    if text in table:
        return table[text]
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise AssemblyError(line, f"{key}={text}: expected one of {'|'.join(table)}")


def parse_operands(tokens, line):
    fields, positional = {}, []
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            if not value:
                raise AssemblyError(line, f"{key}= has no value")
        elif token in FLAGS:
            key, value = token, "1"
        else:
            positional.append(token)
            continue
        if key in fields:
            raise AssemblyError(line, f"{key} given twice")
        fields[key] = value
    return fields, positional


def encode_pe(fields, line):
    def field(key, bits, default=0):
        if key not in fields:
            return default
        return checked(number(fields[key], line, key), bits, line, key)

    b_sel = checked(named(fields.get("bsel", "mem"), B_SELECT, line, "bsel"), 3, line, "bsel")
    default_dest = "mem" if "d" in fields else "none"
    dest = checked(named(fields.get("dest", default_dest), DESTINATION, line, "dest"), 2, line, "dest")
    lut = checked(lut_value(fields["lut"], line), 8, line, "lut") if "lut" in fields else 0
    return (field("a", 5) | field("b", 5) << 5 | b_sel << 10 | lut << 13
            | field("invert", 1) << 21 | field("xor_mask", 1) << 22 | field("d", 5) << 23
            | dest << 28 | field("carry", 1) << 30 | field("masked", 1) << 31)


def encode(text, line, labels):
    tokens = text.split()
    mnemonic = tokens[0].lower()
    fields, positional = parse_operands(tokens[1:], line)

    def allow(*keys, positions=0):
        for key in fields:
            if key not in keys and key not in PE_KEYS:
                raise AssemblyError(line, f"'{mnemonic}' takes no field '{key}'")
        if len(positional) > positions:
            raise AssemblyError(line, f"unexpected '{positional[positions]}'")

    def value(key, bits, default=None):
        if key not in fields:
            if default is None:
                raise AssemblyError(line, f"'{mnemonic}' needs {key}=")
            return default
        return checked(number(fields[key], line, key), bits, line, key)

    # load: no PE fields
    if mnemonic == "load":
        for key in fields:
            if key not in ("model", "base", "plane"):
                raise AssemblyError(line, f"'load' takes no field '{key}'")
        if positional == ["tile"] and "model" not in fields:
            source, model = 0, 0
        elif not positional and "model" in fields:
            source, model = 1, value("model", 4)
        else:
            raise AssemblyError(line, "load takes 'tile' or model=N")
        plane_mode = int("plane" in fields)
        plane = value("plane", 3, 0)
        base = value("base", 5)
        return (3 << 46 | source << 45 | plane_mode << 44 | model << 40
                | plane << 37 | base << 32)

    pe = encode_pe({key: fields[key] for key in fields if key in PE_KEYS}, line)

    if mnemonic == "pe":
        allow()
        return pe

    if mnemonic == "sum":
        allow("kind", "shift", "row")
        if "kind" not in fields:
            raise AssemblyError(line, "'sum' needs kind=")
        kind = checked(named(fields["kind"], KIND, line, "kind"), 2, line, "kind")
        return 1 << 46 | kind << 44 | value("shift", 3, 0) << 41 | value("row", 4, 0) << 37 | pe

    if mnemonic in CONTROL_SHIFT:
        if mnemonic == "store":
            allow("slot")
            slot = value("slot", 4)
        else:
            allow()
            slot = 0
        return 1 << 46 | 3 << 44 | CONTROL_SHIFT[mnemonic] << 41 | slot << 37 | pe

    if mnemonic in SEQUENCER_OP:
        op = SEQUENCER_OP[mnemonic]
        counter, target = 0, 0
        if mnemonic == "jump":
            allow(positions=1)
            if len(positional) != 1:
                raise AssemblyError(line, "jump needs a target")
            name = positional[0]
            if name in labels:
                target = labels[name]
            elif re.fullmatch(r"\d+|0[xX][0-9a-fA-F]+", name):
                target = checked(int(name, 0), 9, line, "target")
            else:
                raise AssemblyError(line, f"unknown label '{name}'")
        elif mnemonic == "loop":
            allow("counter", "value", "times")
            counter = value("counter", 1)
            if ("value" in fields) == ("times" in fields):
                raise AssemblyError(line, "loop needs one of value= and times=")
            if "times" in fields:
                times = number(fields["times"], line, "times")
                if not 1 <= times <= 512:
                    raise AssemblyError(line, f"times={times} is out of range 1 to 512")
                target = times - 1
            else:
                target = value("value", 9)
        elif mnemonic == "endloop":
            allow("counter")
            counter = value("counter", 1)
        else:
            allow()
        return 2 << 46 | op << 43 | counter << 42 | target << 32 | pe

    raise AssemblyError(line, f"unknown mnemonic '{mnemonic}'")


def split_labels(text):
    labels = []
    while True:
        match = re.match(r"\s*([A-Za-z_]\w*):(.*)", text)
        if not match:
            return labels, text.strip()
        labels.append(match.group(1))
        text = match.group(2)


def assemble_text(source, parameters=None):
    """Return the 48-bit words and the parameter values of a program."""
    lines = list(enumerate(source.splitlines(), start=1))
    overrides = dict(parameters or {})
    names, statements, settings = {}, [], {}
    expand(parse_blocks(lines), names, overrides, statements, settings)
    unused = sorted(set(overrides) - set(settings))
    if unused:
        raise AssemblyError(None, f"-D names no .param: {', '.join(unused)}")

    # Place labels
    labels, placed = {}, []
    for line, text in statements:
        names_here, body = split_labels(text)
        for label in names_here:
            if label in labels:
                raise AssemblyError(line, f"label '{label}' defined twice")
            labels[label] = len(placed)
        if body:
            if len(placed) == PROGRAM_WORDS:
                raise AssemblyError(line, f"program exceeds {PROGRAM_WORDS} words")
            placed.append((line, body))

    return [encode(body, line, labels) for line, body in placed], settings


def assemble_file(path, parameters=None):
    with open(path) as source:
        return assemble_text(source.read(), parameters)


def header(source_path, settings):
    relative = os.path.relpath(os.path.abspath(source_path), REPOSITORY)
    listed = " ".join(f"{name}={value}" for name, value in settings.items())
    with_settings = f" with {listed}" if listed else ""
    return f"// Generated by model/assemble.py from {relative}{with_settings}; do not edit"


def write_image(path, words, first_line):
    with open(path, "w") as image:
        image.write(first_line + "\n")
        for word in words:
            image.write(f"{word:012x}\n")


def parse_definition(text):
    match = re.fullmatch(r"([A-Za-z_]\w*)=(-?\d+|0[xX][0-9a-fA-F]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected NAME=NUMBER, got '{text}'")
    return match.group(1), int(match.group(2), 0)


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Assemble an Aukiview-VPU program into a $readmemh image.",
        epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-D", dest="definitions", action="append", default=[],
                        type=parse_definition, metavar="NAME=VALUE")
    options = parser.parse_args(arguments)

    parameters = dict(options.definitions)
    try:
        with open(options.source) as source:
            text = source.read()
    except OSError as error:
        print(f"{options.source}: error: {error.strerror}", file=sys.stderr)
        return 1
    try:
        words, settings = assemble_text(text, parameters)
    except AssemblyError as error:
        where = options.source if error.line is None else f"{options.source}:{error.line}"
        print(f"{where}: error: {error.message}", file=sys.stderr)
        return 1

    write_image(options.output, words, header(options.source, settings))
    print(f"{options.output}: {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
