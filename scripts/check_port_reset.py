#!/usr/bin/env python3
# Asynchronous reset ahead of the result port's pin registers

# The registers that drive the DOUT and DOUT_VALID pads sample on clk_div2,
# which still rises for up to two CLK edges after RST_N falls. A register in
# their data cone that RST_N clears at once can change inside their setup
# window, so none may have an asynchronous clear or set that RST_N reaches.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CHECK = "check_port_reset"

# Register types of the synthesis tool's own cells, with their data and
# asynchronous pins
INTERNAL_REGISTERS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"), "$adff": ("D",), "$adffe": ("D", "EN"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"), "$aldff": ("D",), "$aldffe": ("D", "EN"),
    "$dlatch": ("D", "EN"), "$adlatch": ("D", "EN"), "$dlatchsr": ("D", "EN"),
}
INTERNAL_ASYNC = {"ARST", "SET", "CLR", "AD", "ALOAD"}

# Scan pins, which the functional mode holds off with SCAN_EN low
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def read_liberty_registers(paths):
    """Return {cell: (data pins, asynchronous pins)} for sequential cells."""
    registers = {}
    for path in paths:
        cell = None
        group = None
        data = set()
        asynchronous = set()
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    if cell and group:
                        registers[cell] = (data - SCAN_PINS, asynchronous)
                    cell, group, data, asynchronous = match.group(1), None, set(), set()
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    group = True
                match = re.match(r"\s*(next_state|data_in|enable)\s*:\s*\"([^\"]*)\"", line)
                if match:
                    data.update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                match = re.match(r"\s*(clear|preset)\s*:\s*\"([^\"]*)\"", line)
                if match:
                    asynchronous.update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
        if cell and group:
            registers[cell] = (data - SCAN_PINS, asynchronous)
    return registers


def run_synthesis(args, json_path):
    """Read the design flat into a JSON netlist."""
    script = [f"read_liberty -lib {lib}" for lib in args.lib]
    reader = "read_verilog -sv" if args.rtl else "read_verilog"
    script += [f"{reader} {' '.join(args.files)}", f"hierarchy -top {args.top}"]
    if args.rtl:
        script += ["proc", "opt_clean"]
    script += ["flatten", "opt_clean", f"write_json {json_path}"]
    log = json_path + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]))
        fail(f"reading the design ended with exit {status}, log {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset-port", default="RST_N")
    parser.add_argument("--ports", default="DOUT,DOUT_VALID")
    parser.add_argument("--rtl", action="store_true", help="the files are RTL, not a netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    work = args.work or tempfile.mkdtemp(prefix="port_reset_")
    os.makedirs(work, exist_ok=True)
    json_path = os.path.join(work, "design.json")

    print(f"{CHECK}: reading {len(args.files)} {'RTL' if args.rtl else 'netlist'} files flat")
    run_synthesis(args, json_path)
    with open(json_path) as handle:
        module = json.load(handle)["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in the design")
    lib_registers = read_liberty_registers(args.lib)

    # Name each bit and find its driver
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    drivers = {}
    port_bits = {}
    for name, port in module["ports"].items():
        port_bits[name] = [bit for bit in port["bits"] if isinstance(bit, int)]
        if port["direction"] in ("input", "inout"):
            for bit in port_bits[name]:
                drivers.setdefault(bit, []).append(("port", name))
    cells = module["cells"]
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction in ("output", "inout"):
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        drivers.setdefault(bit, []).append(("cell", name))
    unknown = sorted({cell["type"] for cell in cells.values() if "port_directions" not in cell})
    if unknown:
        fail(f"cells without pin directions: {', '.join(unknown[:5])}")

    def register_pins(cell):
        kind = cell["type"]
        if kind in INTERNAL_REGISTERS:
            return INTERNAL_REGISTERS[kind], [pin for pin in cell["connections"] if pin in INTERNAL_ASYNC]
        if kind in lib_registers:
            data, asynchronous = lib_registers[kind]
            return tuple(sorted(data)), sorted(asynchronous)
        if kind.startswith("$") and ("dff" in kind or "latch" in kind):
            fail(f"register type {kind} is not known to the check")
        return None

    def inputs_of(cell):
        return [pin for pin, direction in cell["port_directions"].items() if direction in ("input", "inout")]

    # Walk back through logic to registers and ports
    def cone(bits, through_async=False):
        registers, ports = set(), set()
        seen, stack = set(), [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, name in drivers.get(bit, []):
                if kind == "port":
                    ports.add(name)
                    continue
                cell = cells[name]
                pins = register_pins(cell)
                if pins is None:
                    follow = inputs_of(cell)
                else:
                    registers.add(name)
                    follow = pins[1] if through_async else []
                for pin in follow:
                    stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))
        return registers, ports

    # Name a register by its output
    def label(name):
        cell = cells[name]
        for pin in ("Q", "Q_N"):
            bits = [b for b in cell["connections"].get(pin, []) if isinstance(b, int)]
            if bits:
                net = names.get(bits[0], name)
                if len(bits) > 1:
                    base = re.sub(r"\[0\]$", "", net)
                    return f"{base} ({cell['type']}, {len(bits)} bits)"
                return f"{net} ({cell['type']})"
        return f"{name} ({cell['type']})"

    # Find the pin registers
    output_bits = []
    for name in args.ports.split(","):
        if name not in port_bits:
            fail(f"no port {name} on {args.top}")
        output_bits += port_bits[name]
    pin_registers, _ = cone(output_bits)
    if not pin_registers:
        fail(f"no register drives {args.ports}")
    print(f"{CHECK}: {len(pin_registers)} register cells drive {args.ports}: "
          + ", ".join(sorted(label(name) for name in pin_registers)))

    def cleared_by_reset(name):
        cell = cells[name]
        _, asynchronous = register_pins(cell)
        bits = [b for pin in asynchronous for b in cell["connections"].get(pin, [])]
        _, ports = cone(bits, through_async=True)
        return args.reset_port in ports

    # Judge the registers that feed them
    feeding = set()
    for name in pin_registers:
        cell = cells[name]
        data, _ = register_pins(cell)
        bits = [b for pin in data for b in cell["connections"].get(pin, [])]
        registers, _ = cone(bits)
        feeding |= registers - pin_registers
    if not feeding:
        fail(f"no register feeds the registers of {args.ports}")
    cleared = sorted(label(name) for name in feeding if cleared_by_reset(name))
    print(f"{CHECK}: {len(feeding)} register cells feed them, {len(cleared)} cleared asynchronously by {args.reset_port}")
    for name in sorted(label(name) for name in feeding):
        print(f"{CHECK}:   {name}{' cleared by ' + args.reset_port if name in cleared else ''}")
    if cleared:
        fail(f"{len(cleared)} register cells that {args.reset_port} clears asynchronously feed {args.ports}")
    print(f"PASS {CHECK}: no register that {args.reset_port} clears asynchronously feeds {args.ports}")


if __name__ == "__main__":
    main()
