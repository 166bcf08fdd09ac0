"""Scan chains of the chip and its partition, traced in their netlists."""

import argparse
import math
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\];,.:]|\S")


def read_directions(liberty_files):
    """Give {cell: {pin: direction}} from Liberty files."""
    directions = {}
    for path in liberty_files:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


def read_netlist(path):
    """Give {module: (ports, instances)}, each instance as (cell, name, {pin: net})."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = TOKEN.findall(body)
        name = tokens[0]
        ports = {}
        instances = []
        position = tokens.index(";") + 1
        while position < len(tokens):
            statement = []
            while position < len(tokens) and tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if not statement:
                continue
            if statement[0] in ("input", "output", "inout"):
                direction = statement[0]
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for port in (token for token in rest if token != ","):
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{port}[{bit}]"] = direction
                    else:
                        ports[port] = direction
            elif statement[0] in ("wire", "assign", "supply0", "supply1"):
                if statement[0] == "assign":
                    instances.append(("assign", "assign", {"X": statement[1], "A": statement[3]}))
            else:
                cell, instance = statement[0], statement[1]
                pins = {}
                index = 2
                while index < len(statement):
                    if statement[index] == "." and index + 3 < len(statement):
                        pin = statement[index + 1]
                        depth = 0
                        net = []
                        index += 2
                        while index < len(statement):
                            token = statement[index]
                            if token == "(":
                                depth += 1
                                if depth == 1:
                                    index += 1
                                    continue
                            elif token == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            net.append(token)
                            index += 1
                        pins[pin] = "".join(net)
                    index += 1
                instances.append((cell, instance.lstrip("\\"), pins))
        modules[name] = (ports, instances)
    return modules


def bus_bits(pins, cell_ports):
    """Split bus connections into one net a bit, most significant first."""
    split = {}
    for pin, net in pins.items():
        bits = sorted((int(port[len(pin) + 1:-1]) for port in cell_ports if port.startswith(pin + "[")), reverse=True)
        if not bits:
            split[pin] = net
        elif net.startswith("{"):
            for bit, part in zip(bits, net.strip("{}").split(",")):
                split[f"{pin}[{bit}]"] = part
        else:
            for bit in bits:
                split[f"{pin}[{bit}]"] = f"{net}[{bit}]"
    return split


class Module:
    """A module's connectivity: the loads and the driver of each net."""

    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = {}
        self.loads = {}
        self.driver = {}
        for cell, name, pins in instances:
            pins = bus_bits(pins, directions.get(cell, {}))
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = "output" if cell == "assign" and pin == "X" else directions.get(cell, {}).get(pin, "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def leaf_loads(self, net, inverted=False, seen=None):
        """Give the loads of a net past buffers, delay cells and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if self.ports.get(net) == "output":
            found.append((None, net, inverted))
        for name, pin in self.loads.get(net, []):
            cell, pins = self.instances[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell) or cell == "assign":
                found += self.leaf_loads(pins["X"], inverted, seen)
            elif cell.startswith("sg13g2_inv"):
                found += self.leaf_loads(pins["Y"], not inverted, seen)
            else:
                found.append((name, pin, inverted))
        return found


def clock_inversions(module, net, seen=None):
    """Give the inversions from the clock source to a clock net: the CLK pad
    or the module's clk port, through buffers, inverters, gates and muxes."""
    seen = seen if seen is not None else set()
    if net in seen:
        return None
    seen.add(net)
    if module.ports.get(net) == "input":
        return 0
    if net not in module.driver:
        return None
    name, pin = module.driver[net]
    cell, pins = module.instances[name]
    if cell.startswith("sg13g2_IOPadIn"):
        return 0
    if re.match(r"sg13g2_(buf|dlygate)", cell) or cell == "assign":
        return clock_inversions(module, pins["A"], seen)
    if cell.startswith("sg13g2_inv"):
        found = clock_inversions(module, pins["A"], seen)
        return None if found is None else found + 1
    if re.match(r"sg13g2_s?lgcp", cell):
        return clock_inversions(module, pins["CLK"], seen)
    if cell.startswith("sg13g2_mux2"):
        for data in ("A0", "A1"):
            found = clock_inversions(module, pins[data], seen)
            if found is not None:
                return found
    return None


def next_capture(time, falling):
    """Give the first clock edge of a kind after a time, in cycles from a rising edge."""
    if falling:
        return math.floor(time - 0.5) + 1.5
    return math.floor(time) + 1.0


def latch_output(time, open_high):
    """Give when a latch passes data that reach it at a time."""
    phase = time - math.floor(time)
    opened = phase < 0.5 if open_high else phase >= 0.5
    if opened:
        return time
    return math.floor(time) + (1.0 if open_high else 0.5)


def trace(module, net, ends, time, clock_inverted=0, partition=None, partition_module=None, lockup="sg13g2_dllrq_1",
          members=None):
    """Follow a chain from a net; give its flops, lockup latches, inversions,
    end and the time at which a bit sent at the given time gets there.

    The end is a scan_out port of the module, or a pin in ends, reached
    straight or through one gate (the test-mode gate ahead of the pad).
    Times count clock cycles from a rising CLK edge.
    """
    flops = lockups = inversions = 0
    while True:
        links = []
        for name, pin, inverted in module.leaf_loads(net):
            if name is None:
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    links.append((None, pin, inverted))
                continue
            cell, pins = module.instances[name]
            if pin == "SCD" or (cell == lockup and pin == "D") or (name == partition and pin.startswith("scan_in")):
                links.append((name, pin, inverted))
            elif (name, pin) in ends:
                links.append((name, pin, inverted))
            elif re.match(r"sg13g2_and", cell):
                for end in module.leaf_loads(pins["X"], inverted):
                    if (end[0], end[1]) in ends:
                        links.append(end)
        if len(links) != 1:
            raise ValueError(f"{len(links)} chain links on {net}")
        name, pin, inverted = links[0]
        inversions += inverted
        if name is None or (name, pin) in ends:
            return flops, lockups, inversions, (name, pin), time
        cell, pins = module.instances[name]
        if name == partition:
            partition_clock = clock_inversions(module, pins["clk"])
            if partition_clock is None:
                raise ValueError(f"no clock source for {name}/clk")
            inner = trace(partition_module, pin, set(), time, clock_inverted + partition_clock)
            flops += inner[0]
            lockups += inner[1]
            inversions += inner[2]
            time = inner[4]
            net = pins[inner[3][1]]
            continue
        clock_pin = "CLK" if pin == "SCD" else ("GATE_N" if "GATE_N" in pins else "GATE")
        clock = clock_inversions(module, pins[clock_pin])
        if clock is None:
            raise ValueError(f"no clock source for {name}/{clock_pin}")
        falling = (clock + clock_inverted) % 2 == 1
        if pin == "SCD":
            flops += 1
            time = next_capture(time, falling)
            if members is not None:
                members.append(name)
        else:
            lockups += 1
            time = latch_output(time, falling == (clock_pin == "GATE_N"))
        net = pins["Q"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chip")
    parser.add_argument("partition")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--instance", default="u_pe_array")
    parser.add_argument("--members", help="file to list each chain's flops of the top in")
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    chip_modules = read_netlist(arguments.chip)
    partition_modules = read_netlist(arguments.partition)
    partition = Module(*partition_modules["pe_array"], directions)
    directions["pe_array"] = partition.ports
    chip = Module(*chip_modules["aukiview"], directions)

    # Find the pads of the scan ports
    pads = {}
    for name, (cell, pins) in chip.instances.items():
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pads[pins["pad"]] = (name, pins)
    failed = False
    listing = []
    for chain in range(arguments.chains):
        members = []
        scan_in = f"SCAN_IN[{chain}]"
        scan_out = f"SCAN_OUT[{chain}]"
        try:
            start = pads[scan_in][1]["p2c"]
            end_pad = pads[scan_out][0]
            flops, lockups, inversions, end, time = trace(chip, start, {(end_pad, "c2p")}, 0.5,
                                                          partition=arguments.instance, partition_module=partition,
                                                          members=members)
        except (KeyError, ValueError) as error:
            print(f"scan: chain {chain} breaks: {error}")
            failed = True
            continue
        shift = math.ceil(time - 0.5) if time % 1 != 0.5 else int(time - 0.5)
        print(f"chain {chain} {shift} {inversions}")
        print(f"scan: chain {chain} runs from {scan_in} to {scan_out} through {flops} flops "
              f"and {lockups} lockup latches, {inversions} inversions, {shift} cycles from pin to pin")
        listing.append(f"length {chain} {flops}")
        listing += [f"flop {chain} {name}" for name in members]
    if arguments.members and not failed:
        with open(arguments.members, "w") as out:
            out.write("\n".join(listing) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
