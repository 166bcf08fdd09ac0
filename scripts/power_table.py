#!/usr/bin/env python3
# Power breakdown for clock gating

import argparse
import csv
import itertools
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

CHIP_RUN = "build/signoff/aukiview"
CHIP_NETLIST = "build/aukiview/final/aukiview.v"
PARTITION_RUN = "build/signoff/pe_array"
PARTITION_NETLIST = "build/pe_array/final/pe_array.v"

UNITS = ["u_moment_acc", "u_loader", "u_dout_port", "u_spi_target", "u_sequencer", "u_sensor_if",
         "u_register_file", "u_frame_ctrl", "u_clock_reset"]
SRAMS = ["u_model0", "u_model1", "u_results", "u_trb0", "u_trb1", "u_trb2", "u_ucode0", "u_ucode1"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CYCLES_PER_S = 1.4e8
CLOCK_TOGGLES_PER_S = 2.8e8

# Cell functions of the hold multiplexer shapes, by cell name without drive strength
FUNCTIONS = {
    "a22oi": (("A1", "A2", "B1", "B2"), lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"]))),
    "a21oi": (("A1", "A2", "B1"), lambda p: not ((p["A1"] and p["A2"]) or p["B1"])),
    "a21o": (("A1", "A2", "B1"), lambda p: (p["A1"] and p["A2"]) or p["B1"]),
    "o21ai": (("A1", "A2", "B1"), lambda p: not ((p["A1"] or p["A2"]) and p["B1"])),
    "a221oi": (("A1", "A2", "B1", "B2", "C1"),
               lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"]) or p["C1"])),
    "mux2": (("A0", "A1", "S"), lambda p: p["A1"] if p["S"] else p["A0"]),
    "nand2": (("A", "B"), lambda p: not (p["A"] and p["B"])),
    "nor2": (("A", "B"), lambda p: not (p["A"] or p["B"])),
    "and2": (("A", "B"), lambda p: p["A"] and p["B"]),
    "or2": (("A", "B"), lambda p: p["A"] or p["B"]),
    "nand3": (("A", "B", "C"), lambda p: not (p["A"] and p["B"] and p["C"])),
    "nor3": (("A", "B", "C"), lambda p: not (p["A"] or p["B"] or p["C"])),
    "and3": (("A", "B", "C"), lambda p: p["A"] and p["B"] and p["C"]),
    "or3": (("A", "B", "C"), lambda p: p["A"] or p["B"] or p["C"]),
    "xor2": (("A", "B"), lambda p: p["A"] != p["B"]),
    "xnor2": (("A", "B"), lambda p: p["A"] == p["B"]),
    "nor2b": (("A", "B_N"), lambda p: not (p["A"] or not p["B_N"])),
    "nand2b": (("A_N", "B"), lambda p: not ((not p["A_N"]) and p["B"])),
}


class Failure(Exception):
    pass


def progress(message):
    print(f"power_table: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def kind(cell):
    return re.sub(r"_\d+$", "", cell[len("sg13g2_"):]) if cell.startswith("sg13g2_") else cell


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def is_register(cell):
    return cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dlh", "sg13g2_dll", "sg13g2_sdfbbp",
                            "sg13g2_dfrbpq", "sg13g2_sdfrbpq"))


def strip_indices(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# Readers

def read_instances(path):
    power = {}
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                power[row[0]] = (row[1], *(float(value) for value in row[2:6]))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line {row!r}") from None
    return power


def read_groups(path):
    groups = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=2)
            if fields and fields[0] == "GROUP" and len(fields) == 3:
                groups[fields[2].strip()] = fields[1]
            elif not fields or fields[0] in ("CLOCK", "SCRIPT", "[WARNING") or line.startswith("  "):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not groups:
        raise Failure(f"{path} holds no GROUP line")
    return groups


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.strip() not in ACTIVITY_TRAILER:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    return activity


class Netlist:
    def __init__(self, path):
        text = open(need(path)).read()
        header = text.find(");")
        if not text.startswith("module") or header < 0:
            raise Failure(f"{path}: no module header")
        self.cells, self.driver, self.loads = {}, {}, defaultdict(list)
        for statement in text[header + 2:].split(";"):
            body = statement.strip()
            if not body or body.startswith(("wire ", "input ", "output ", "inout ", "endmodule")):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                raise Failure(f"{path}: unparsed statement {body[:120]!r}")
            cell, instance, connections = match.groups()
            instance = instance.lstrip("\\")
            pins = {}
            rest = connections
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()\s]*)\s*\)", connections, re.S):
                pin, expression = pin_match.groups()
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [net.strip().lstrip("\\").strip() for net in expression[1:-1].split(",")]
                else:
                    nets = [expression.lstrip("\\").strip()] if expression else []
                pins[pin] = nets
                rest = rest.replace(pin_match.group(0), "", 1)
            if rest.replace(",", "").strip():
                raise Failure(f"{path}: unparsed connections of {instance}: {rest.strip()[:120]!r}")
            self.cells[instance] = (cell, pins)
            standard = cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad")
            for pin, nets in pins.items():
                for net in nets:
                    if standard and pin in OUTPUT_PINS:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output_nets(self, instance):
        return [nets[0] for pin, nets in self.cells[instance][1].items() if pin in OUTPUT_PINS and nets]

    def back(self, net, depth):
        """Follow buffers and inverters back from a net; return the net reached and the inversions."""
        inversions = 0
        for _ in range(depth):
            source = self.driver.get(net)
            if not source or not is_buffer(self.cells[source[0]][0]):
                break
            inversions += self.cells[source[0]][0].startswith("sg13g2_inv_")
            net = self.net(source[0], "A")
        return net, inversions


def net_probability(netlist, activity, net):
    pins = ([netlist.driver[net]] if net in netlist.driver else []) + netlist.loads.get(net, [])
    for instance, pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"][1]
    if net in activity:
        return activity[net][1]
    raise Failure(f"no activity on any pin of net {net}")


def read_totals(path):
    totals = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"(Total|Clock network|Registers|Logic|Pads)\s{2,}(\S+)\s+(\S+)\s*$", line)
            if match:
                totals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"SRAMs\s+(\d+)\s+(\S+)\s*$", line)
            if match:
                totals["SRAMs"] = (float(match.group(2)), 0.0)
    for name in ("Total", "Clock network", "Registers", "Logic", "Pads", "SRAMs"):
        if name not in totals:
            raise Failure(f"{path} gives no figure '{name}'")
    return totals


def read_tiles(path):
    rows = []
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["frame", "tile", "cycles", "write", "idle", "no_write_or_idle", "memory", "mask", "carry",
                    "count", "count_tail", "instruction_changes"]
        if reader.fieldnames != expected:
            raise Failure(f"{path}: header {reader.fieldnames} is not {expected}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append({key: (value if key in ("frame", "tile") else int(value)) for key, value in row.items()})
            except (TypeError, ValueError):
                raise Failure(f"{path}:{number}: unparsed line") from None
            if rows[-1]["no_write_or_idle"] < 0 or rows[-1]["no_write_or_idle"] > rows[-1]["cycles"]:
                raise Failure(f"{path}:{number}: counts out of range")
    if not rows:
        raise Failure(f"{path} holds no tile")
    return rows


# Classification

def owner(instance):
    top = instance.split(".")[0]
    if top in UNITS:
        return top
    if top in SRAMS:
        return "SRAMs"
    if top.startswith(("u_pad_", "IO_BOND_")):
        return "pads"
    if top == "u_pixel_array":
        return "pixel array"
    if top == "u_pe_array":
        return "partition pin"
    if top.startswith("scan_lockup_"):
        return "glue"
    return None


def level(cell, group):
    if cell.startswith(("sg13g2_IOPad", "bondpad_")):
        return "pads"
    if cell.startswith("RM_IHPSG13_") or cell in ("pixel_array", "pe_array"):
        return "macro"
    if group == "clock":
        return "clock"
    if group == "sequential":
        return "registers"
    return "logic"


def partition_row(instance, cell, category):
    if category == "clock":
        return "clock gates" if cell.startswith("sg13g2_slgcp") else "clock buffers"
    if category == "logic":
        return "logic"
    if re.match(r"g_row\[\d+\]\.row_", instance):
        return "row instruction copies"
    if re.search(r"\.count\$", instance):
        return "PE count bits"
    if ".stored$" in instance:
        return "PE memory bits (gated)"
    if re.search(r"\.(mask|carry)\$", instance):
        return "mask and carry (gated)"
    if instance.startswith("g_counter"):
        return "column counters"
    return "other registers"


def clock_leaves(netlist, power, groups, sink_key):
    """Split every leaf clock cell by its sinks; return shares per sink key, trunk power and per-sink shares."""
    shares, trunk, per_sink = defaultdict(float), 0.0, {}
    for instance, group in groups.items():
        if group != "clock" or instance not in netlist.cells:
            continue
        cell = netlist.cells[instance][0]
        if cell.startswith(("sg13g2_IOPad", "sg13g2_slgcp")):
            continue
        sinks = []
        for net in netlist.output_nets(instance):
            for load, pin in netlist.loads.get(net, []):
                if groups.get(load) == "clock" and not netlist.cells[load][0].startswith("sg13g2_slgcp"):
                    continue
                sinks.append(load)
        total = power[instance][4]
        if not sinks:
            trunk += total
            continue
        for sink in sinks:
            shares[sink_key(sink)] += total / len(sinks)
            per_sink[sink] = per_sink.get(sink, 0.0) + total / len(sinks)
    return shares, trunk, per_sink


def logic_owners(netlist, power, groups):
    """Give each unnamed logic cell the units of the registers its output reaches, else of those feeding it."""
    forward, backward = {}, {}
    sys.setrecursionlimit(100000)

    def combinational(instance):
        cell = netlist.cells[instance][0]
        return (instance in groups) is False and cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad")

    def sink_owners(instance):
        if instance in forward:
            return forward[instance]
        forward[instance] = frozenset()
        found = set()
        for net in netlist.output_nets(instance):
            for load, pin in netlist.loads.get(net, []):
                if combinational(load):
                    found |= sink_owners(load)
                else:
                    name = owner(load)
                    if name in UNITS:
                        found.add(name)
        forward[instance] = frozenset(found)
        return forward[instance]

    def source_owners(instance):
        if instance in backward:
            return backward[instance]
        backward[instance] = frozenset()
        found = set()
        for pin, nets in netlist.cells[instance][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                source = netlist.driver.get(net)
                if source is None:
                    continue
                if combinational(source[0]):
                    found |= source_owners(source[0])
                elif owner(source[0]) in UNITS:
                    found.add(owner(source[0]))
        backward[instance] = frozenset(found)
        return backward[instance]

    shares = {}
    for instance in netlist.cells:
        if not combinational(instance) or instance not in power:
            continue
        named = owner(instance)
        if named:
            shares[instance] = {named: 1.0}
            continue
        names = sink_owners(instance) or source_owners(instance)
        shares[instance] = {name: 1.0 / len(names) for name in names} if names else {"glue": 1.0}
    return shares


# Hold multiplexers

def hold_path(netlist, activity, register):
    """Return (method, duty, duty high bound, cross-check duty, select net) of a register's load enable."""
    q_net, d_net = netlist.net(register, "Q"), netlist.net(register, "D")
    if q_net is None or d_net is None:
        raise Failure(f"register {register} lacks Q or D")
    mux_net, out_parity = netlist.back(d_net, 3)
    source = netlist.driver.get(mux_net)
    if source is None or is_register(netlist.cells[source[0]][0]):
        return ("no hold path (D from a register, macro or port)", None, None, None, None)
    mux, pins = source[0], netlist.cells[source[0]][1]
    name = kind(netlist.cells[mux][0])
    if name not in FUNCTIONS:
        return (f"no hold path ({name} ahead of D)", None, None, None, None)
    inputs, function = FUNCTIONS[name]
    q_pins = {}
    for pin in inputs:
        reached, parity = netlist.back(pins[pin][0], 2)
        if reached == q_net:
            q_pins[pin] = parity
    if not q_pins:
        return (f"no hold path ({name} without Q)", None, None, None, None)
    others = [pin for pin in inputs if pin not in q_pins]

    # Find the select values under which D follows Q
    holding = []
    for values in itertools.product((False, True), repeat=len(others)):
        setting = dict(zip(others, values))
        follows = True
        for q in (False, True):
            setting.update({pin: q != bool(parity) for pin, parity in q_pins.items()})
            follows &= (bool(function(setting)) != bool(out_parity % 2)) == q
        if follows:
            holding.append(dict(zip(others, values)))
    if not holding:
        return (f"no hold path ({name} feedback without hold)", None, None, None, None)
    # Take the selects that every holding case needs; the other pins only enable loads
    literals = [(pin, holding[0][pin]) for pin in others if all(case[pin] == holding[0][pin] for case in holding)]
    if not literals:
        return (f"no hold path ({name}, no single hold select)", None, None, None, None)
    probabilities = []
    for pin, value in literals:
        high = net_probability(netlist, activity, pins[pin][0])
        probabilities.append(high if value else 1.0 - high)
    hold_low = max(0.0, sum(probabilities) - (len(probabilities) - 1))
    hold_high = min(probabilities)
    select = pins[literals[0][0]][0] if len(literals) == 1 else None

    # Keep the loading pair of an a22oi for the cross-check
    pair = None
    if name == "a22oi" and len(q_pins) == 1:
        pair = tuple(pins[pin][0] for pin in (("B1", "B2") if next(iter(q_pins)) in ("A1", "A2") else ("A1", "A2")))
    if name in ("xor2", "xnor2"):
        method = f"{name} toggle enable"
    elif len(literals) == 1:
        method = f"{name} hold select"
    else:
        method = f"{name} hold on {len(literals)} selects (bound)"
    if select is not None:
        select = netlist.back(select, 12)[0]
    return (method, 1.0 - hold_high, 1.0 - hold_low, pair, select)


def hold_cells(netlist, register):
    """Cells between the register's D and its hold multiplexer, the multiplexer included, if used by it alone."""
    cells, net = [], netlist.net(register, "D")
    for _ in range(4):
        source = netlist.driver.get(net)
        if source is None or is_register(netlist.cells[source[0]][0]):
            break
        if len(netlist.loads.get(net, [])) != 1:
            break
        cells.append(source[0])
        if not is_buffer(netlist.cells[source[0]][0]):
            break
        net = netlist.net(source[0], "A")
    return cells


# Output

def table(header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return "n/a" if value is None else f"{100 * value:.1f} %"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown by unit and register group for clock gating.")
    parser.add_argument("--chip", default=CHIP_RUN)
    parser.add_argument("--chip-netlist", default=CHIP_NETLIST)
    parser.add_argument("--partition", default=PARTITION_RUN)
    parser.add_argument("--partition-netlist", default=PARTITION_NETLIST)
    parser.add_argument("--report", default="doc/reports/power.rst")
    parser.add_argument("--tiles", default="build/power/pe_activity.tsv")
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()

    # Read both runs
    runs = {}
    for name, folder, netlist_path in (("chip", arguments.chip, arguments.chip_netlist),
                                       ("partition", arguments.partition, arguments.partition_netlist)):
        progress(f"{name}: reading {folder}/power/instances.tsv")
        power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        groups = read_groups(os.path.join(folder, "power", "clocks.log"))
        progress(f"{name}: reading {folder}/activity/activity.tcl")
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        progress(f"{name}: reading {netlist_path}")
        netlist = Netlist(netlist_path)
        missing = [instance for instance in netlist.cells if instance not in power]
        if missing:
            raise Failure(f"{name}: {len(missing)} netlist instances have no power, first {missing[0]}")
        progress(f"{name}: {len(power)} instances with power, {len(netlist.cells)} in the netlist, "
                 f"{len(activity)} pins with activity")
        runs[name] = (power, groups, activity, netlist)
    totals = read_totals(arguments.report)
    tiles = read_tiles(arguments.tiles)

    lines = ["Power breakdown for clock gating", "================================", "",
             "Every figure below is an estimate from sign-off's typical-corner power (typ_1p20V_25C, mode func) "
             "of release 1.1: run 028 for the chip (aukiview_eco) and run 027 for the partition (pe_array), both "
             "on the chip bench's workload (1.497 ms). Duties come from the same runs' activity, so they are "
             "zero-delay figures without glitches. Tile figures come from an RTL simulation of the workload.", ""]

    # Sort the chip's instances by unit and level
    progress("chip: splitting by unit and level")
    power, groups, activity, netlist = runs["chip"]
    table1 = defaultdict(lambda: defaultdict(float))
    count = Counter()
    leaf_shares, trunk, chip_leaf_per_sink = clock_leaves(
        netlist, power, groups, lambda sink: owner(sink) or "glue")
    logic_shares = logic_owners(netlist, power, groups)
    physical = 0.0
    for instance, (cell, internal, switching, leakage, total) in power.items():
        category = level(cell, groups.get(instance))
        if category == "pads":
            table1["pads"]["logic"] += total
        elif category == "macro":
            name = "SRAMs" if cell.startswith("RM_") else ("pixel array" if cell == "pixel_array" else "partition pin")
            table1[name]["registers"] += total
        elif category == "registers":
            name = owner(instance) or "glue"
            table1[name]["registers"] += total
            count[name] += 1
        elif category == "logic":
            if instance not in netlist.cells:
                physical += total
                continue
            for name, share in logic_shares[instance].items():
                table1[name]["logic"] += total * share
    for name, value in leaf_shares.items():
        table1[name]["clock"] += value
    table1["clock trunk and root"]["clock"] += trunk
    table1["fill, tap and antenna cells"]["logic"] += physical

    chip_clock = sum(total for instance, (cell, *_, total) in power.items()
                     if level(cell, groups.get(instance)) == "clock")
    chip_registers = sum(total for instance, (cell, *_, total) in power.items()
                         if level(cell, groups.get(instance)) == "registers")
    chip_logic = sum(total for instance, (cell, *_, total) in power.items()
                     if level(cell, groups.get(instance)) == "logic")
    clock_split = sum(leaf_shares.values()) + trunk
    if abs(clock_split - chip_clock) > 1e-9:
        raise Failure(f"clock network split {clock_split} differs from its sum {chip_clock}")

    # Sort the partition's instances by row
    progress("partition: splitting by row")
    part_power, part_groups, part_activity, part_netlist = runs["partition"]
    table2 = defaultdict(lambda: defaultdict(float))
    part_count = Counter()
    part_level = {}
    for instance, (cell, internal, switching, leakage, total) in part_power.items():
        category = level(cell, part_groups.get(instance))
        row = partition_row(instance, cell, category)
        part_level[instance] = row
        table2[row][category] += total
        if category == "registers":
            part_count[row] += 1
    part_leaf, part_trunk, part_leaf_per_sink = clock_leaves(
        part_netlist, part_power, part_groups, lambda sink: part_level.get(sink, "logic"))

    # Table 1
    order = UNITS + ["glue", "scan lockup latches", "fill, tap and antenna cells", "clock trunk and root", "pads",
                     "SRAMs", "pixel array", "partition pin"]
    rows, sums = [], defaultdict(float)
    for name in order + sorted(set(table1) - set(order)):
        if name not in table1:
            continue
        figures = table1[name]
        total = figures["clock"] + figures["registers"] + figures["logic"]
        for key in ("clock", "registers", "logic"):
            sums[key] += figures[key]
        rows.append([name, mw(figures["clock"]), mw(figures["registers"]), mw(figures["logic"]), mw(total),
                     str(count.get(name, 0)) if count.get(name) else ""])
    part_sums = defaultdict(float)
    part_order = ["row instruction copies", "PE count bits", "PE memory bits (gated)", "mask and carry (gated)",
                  "column counters", "other registers", "clock gates", "clock buffers", "logic"]
    for name in part_order:
        figures = table2.get(name, {})
        total = sum(figures.get(key, 0.0) for key in ("clock", "registers", "logic"))
        for key in ("clock", "registers", "logic"):
            part_sums[key] += figures.get(key, 0.0)
        rows.append([f"partition: {name}", mw(figures.get("clock", 0.0)), mw(figures.get("registers", 0.0)),
                     mw(figures.get("logic", 0.0)), mw(total), str(part_count.get(name, "")) or ""])
    lines += ["By unit and level", "-----------------", "",
              "Leaf clock buffers are split among the units whose register clock pins they drive, by sink count. "
              "Clock cells that drive only other clock cells form the trunk and root row. Unnamed logic cells go "
              "to the units of the registers (or SRAMs) their outputs reach, split evenly when several are "
              "reached, else to the units of the registers that feed them, else to the glue. Pads, SRAMs and "
              "the pixel array stand in the Registers column as their whole power. The partition rows come "
              "from its own run, where the chip run gives the macro no power.", ""]
    lines += table(["Row", "Clock (mW)", "Registers (mW)", "Logic (mW)", "Total (mW)", "Registers"], rows)

    # Check the sums
    checks = [
        ("top clock network", chip_clock, totals["Clock network"][0] * 1e-3),
        ("top registers", chip_registers, totals["Registers"][0] * 1e-3),
        ("top logic", chip_logic, totals["Logic"][0] * 1e-3),
        ("pads", table1["pads"]["logic"], totals["Pads"][0] * 1e-3),
        ("SRAMs", table1["SRAMs"]["registers"], totals["SRAMs"][0] * 1e-3),
        ("partition clock network", part_sums["clock"], totals["Clock network"][1] * 1e-3),
        ("partition registers", part_sums["registers"], totals["Registers"][1] * 1e-3),
        ("partition logic", part_sums["logic"], totals["Logic"][1] * 1e-3),
        ("partition total", sum(part_sums.values()), totals["Total"][1] * 1e-3),
        ("chip total", sum(sums.values()) + sum(part_sums.values()), totals["Total"][0] * 1e-3),
    ]
    check_rows = [[name, mw(mine), mw(report), f"{(mine - report) * 1e3:+.3f}"] for name, mine, report in checks]
    lines += ["The sums against the power report's figures (the report rounds to 1 uW):", ""]
    lines += table(["Figure", "This table (mW)", "Report (mW)", "Difference (mW)"], check_rows)
    for name, mine, report in checks[:-1]:
        if abs(mine - report) > 1e-6:
            raise Failure(f"{name}: {mine * 1e3:.3f} mW against the report's {report * 1e3:.3f} mW")
    lines += [f"The chip total differs by the pixel array's readout draw, which the report adds from the locked "
              f"limits ({(checks[-1][2] - checks[-1][1]) * 1e3:.2f} mW) and no instance carries.", ""]

    # Register groups of the top
    progress("chip: tracing hold multiplexers")
    idle_clock = [values[1] for instance, values in power.items()
                  if values[0] == "sg13g2_sdfrbpq_1" and groups.get(instance) == "sequential"
                  and activity.get(f"{instance}.D", (1, 0))[0] == 0 and activity.get(f"{instance}.Q", (1, 0))[0] == 0
                  and activity.get(f"{instance}.CLK", (0, 0))[0] > 0.99 * CLOCK_TOGGLES_PER_S]
    if len(idle_clock) < 10:
        raise Failure(f"only {len(idle_clock)} quiet registers to estimate the clock-pin power from")
    clock_pin = statistics.median(idle_clock)
    register_groups = defaultdict(list)
    for instance in power:
        if groups.get(instance) == "sequential" and instance in netlist.cells and \
                is_register(netlist.cells[instance][0]):
            register_groups[strip_indices(instance)].append(instance)
    group_rows, estimates, hold_count, shape_count = [], [], 0, Counter()
    for group, members in register_groups.items():
        methods, duties, highs, pairs, selects, changes, covered = Counter(), [], [], [], set(), [], []
        mux_power = 0.0
        for register in members:
            method, duty, high, pair, select = hold_path(netlist, activity, register)
            methods[method] += 1
            shape_count[method] += 1
            q_rate = activity.get(f"{register}.Q")
            if q_rate is None:
                raise Failure(f"no activity on {register}.Q")
            changes.append(q_rate[0] / CYCLES_PER_S)
            if duty is not None:
                hold_count += 1
                covered.append(register)
                duties.append(duty)
                highs.append(high)
                selects.add(select)
                mux_power += sum(power[cell][4] for cell in hold_cells(netlist, register))
                if pair is not None:
                    pairs.append((duty, pair))

        # Take the loading pair's net shared by most of the group as its select
        shared = Counter(netlist.back(net, 12)[0] for _, pair in pairs for net in pair)
        crosses = [abs(net_probability(netlist, activity,
                                       max(pair, key=lambda net: shared[netlist.back(net, 12)[0]])) - duty)
                   for duty, pair in pairs]
        group_power = sum(power[register][4] for register in members)
        method = " + ".join(f"{name} ({number})" if len(methods) > 1 else name for name, number in methods.most_common())
        duty = statistics.mean(highs) if highs and len(highs) == len(members) else None
        if duty is not None and duties != highs:
            duty_text = f"{100 * statistics.mean(duties):.1f} to {100 * duty:.1f} %"
        elif duty is not None:
            duty_text = percent(duty)
        elif highs:
            duty_text = f"{percent(statistics.mean(highs))} of {len(highs)}, the rest every cycle"
        else:
            duty_text = "loads every cycle"
        cross_text = f"{100 * max(crosses):.2f} %" if crosses else ""
        group_rows.append((group_power, [group, str(len(members)), mw(group_power), duty_text,
                                         percent(statistics.mean(changes)), cross_text, method]))

        # Estimate the gate's saving over the registers with a hold path
        if covered:
            idle = 1.0 - statistics.mean(highs)
            clock_saving = sum(min(clock_pin, power[register][1]) for register in covered) * idle
            buffer_saving = sum(chip_leaf_per_sink.get(register, 0.0) for register in covered) * idle
            gates = len(selects - {None}) or 1
            estimates.append((group.split(".")[0], group, len(covered), 1.0 - idle, clock_saving, mux_power,
                              buffer_saving, gates))
    progress(f"chip: {hold_count} registers with a hold path")
    group_rows.sort(key=lambda item: -item[0])
    lines += ["Register groups of the top", "--------------------------", "",
              "Groups of four or more registers, by register power. The duty is the fraction of cycles in which "
              "the group loads: 1 minus the static probability of its hold select (where the hold needs two "
              "selects, the range between the product bounds). The a22oi check column gives the largest "
              "difference between that duty and the static probability of the loading pair's select, taking as "
              "the select the net of that pair whose source (through buffers and inverters) most registers of "
              "the group share. A counter bit whose D is "
              "Q xor T holds while T is low, so T's static probability is its duty (toggle enable). Q changes is the Q toggle rate over "
              f"{CYCLES_PER_S:.3g} cycles per second. Registers without a recognisable hold path load every cycle.", ""]
    lines += table(["Group", "Count", "Power (mW)", "Duty", "Q changes", "a22oi check", "Method"],
                   [row for power_value, row in group_rows if int(row[1]) >= 4])
    small = [row for power_value, row in group_rows if int(row[1]) < 4]
    lines += [f"The {len(small)} groups of fewer than four registers hold "
              f"{sum(float(row[2]) for row in small):.3f} mW. Registers by shape ahead of D:", ""]
    lines += table(["Shape", "Registers"], [[name, str(number)] for name, number in shape_count.most_common()])

    # Partition: existing gates
    progress("partition: clock gate duties")
    gate_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, *_, total) in part_power.items():
        if not cell.startswith("sg13g2_slgcp"):
            continue
        name = re.sub(r"g_row\[\d+\]\.", "g_row[*].", instance)
        enable = part_activity.get(f"{instance}.GATE")
        gated = part_activity.get(f"{instance}.GCLK")
        if enable is None or gated is None:
            raise Failure(f"no activity on {instance}")
        entry = gate_rows[name]
        entry[0] += 1
        entry[1] += enable[1]
        entry[2] += gated[0] / CLOCK_TOGGLES_PER_S
        entry[3] += total
    gate_cost = statistics.mean(values[4] for values in part_power.values() if values[0] == "sg13g2_slgcp_1")
    gate_number = sum(1 for values in part_power.values() if values[0] == "sg13g2_slgcp_1")

    def address_key(item):
        match = re.search(r"g_address\[(\d+)\]", item[0])
        return (0, int(match.group(1))) if match else (1, item[0])

    rows = [[name, str(entry[0]), percent(entry[1] / entry[0]), percent(entry[2] / entry[0]), mw(entry[3])]
            for name, entry in sorted(gate_rows.items(), key=address_key)]
    lines += ["Partition", "---------", "",
              "Duties of the existing clock gates (run 027): the static probability of GATE, and the gated clock's "
              f"pulses per cycle (GCLK toggle rate over {CLOCK_TOGGLES_PER_S:.3g}), averaged over the 16 rows.", ""]
    lines += table(["Gate", "Count", "GATE high", "GCLK pulses", "Power (mW)"], rows)

    # Partition: ungated registers
    changes = defaultdict(list)
    for instance, row in part_level.items():
        if row in ("row instruction copies", "PE count bits", "column counters", "other registers"):
            rate = part_activity.get(f"{instance}.Q")
            if rate is None:
                raise Failure(f"no activity on {instance}.Q")
            changes[(row, strip_indices(instance))].append((rate[0] / CYCLES_PER_S, part_power[instance][4]))
    rows = [[row, group, str(len(values)), mw(sum(power_value for _, power_value in values)),
             percent(statistics.mean(change for change, _ in values))]
            for (row, group), values in sorted(changes.items())]
    lines += ["Registers on the ungated clock, with the fraction of cycles in which their value changes "
              "(mean over the group's bits):", ""]
    lines += table(["Row", "Group", "Count", "Power (mW)", "Value changes"], rows)

    # Partition: tiles
    whole = {key: sum(row[key] for row in tiles) for key in tiles[0] if key not in ("frame", "tile")}
    lines += ["The workload simulation gives, per tile, the cycles in which the sequencer's broadcast "
              "instruction (at the partition's inputs) writes a PE register, the cycles in which the sequencer "
              "is stopped or waits for a tile, and the cycles in which either no PE register is written or the "
              "sequencer is idle. A memory write includes the load path, a carry write includes the "
              "carry-from-result destination, and the count tail counts a cycle when the count enable was set "
              "in it or in one of the three before it. The full workload (1.497 ms, both frames) was simulated.",
              ""]
    header = ["Frame", "Tile", "Cycles", "Writes", "Idle", "No write or idle", "Memory", "Mask", "Carry", "Count",
              "Count tail", "Instruction changes"]
    keys = ["cycles", "write", "idle", "no_write_or_idle", "memory", "mask", "carry", "count", "count_tail",
            "instruction_changes"]
    rows = [[row["frame"], row["tile"]] + [str(row[key]) for key in keys] for row in tiles]
    rows.append(["all", "", *(str(whole[key]) for key in keys)])
    lines += table(header, rows)
    fraction = {key: whole[key] / whole["cycles"] for key in keys}
    lines += [f"Over the whole run, {percent(fraction['no_write_or_idle'])} of cycles write no PE register or find "
              f"the sequencer idle, {percent(fraction['idle'])} find it idle, {percent(fraction['count'])} carry a "
              f"count enable ({percent(fraction['count_tail'])} with the tail) and "
              f"{percent(fraction['instruction_changes'])} change the broadcast instruction fields.", ""]

    # Partition: candidate gates
    part_clock_pin = [values[1] for instance, values in part_power.items()
                      if part_groups.get(instance) == "sequential"
                      and part_activity.get(f"{instance}.D", (1, 0))[0] == 0
                      and part_activity.get(f"{instance}.Q", (1, 0))[0] == 0
                      and part_activity.get(f"{instance}.CLK", (0, 0))[0] > 0.99 * CLOCK_TOGGLES_PER_S]
    partition_pin = statistics.median(part_clock_pin) if len(part_clock_pin) >= 10 else clock_pin
    candidates = [
        ("row instruction copies", 1.0 - fraction["no_write_or_idle"], 16,
         "enabled in cycles that write a PE register while the sequencer runs"),
        ("PE count bits", fraction["count_tail"], 16, "enabled in the count tail"),
        ("column counters", fraction["count_tail"], 16, "enabled in the count tail"),
    ]
    part_estimates = []
    for row, duty, gates, rule in candidates:
        members = [instance for instance, name in part_level.items() if name == row]
        idle = 1.0 - duty
        clock_saving = sum(min(partition_pin, part_power[instance][1]) for instance in members) * idle
        part_estimates.append(("partition", row, len(members), duty, clock_saving, 0.0,
                               sum(part_leaf_per_sink.get(instance, 0.0) for instance in members) * idle, gates,
                               rule))

    # Estimates
    lines += ["Saving estimates", "----------------", "",
              f"A gated register saves its clock-pin internal power for the idle fraction of cycles, taken as "
              f"{clock_pin * 1e6:.2f} uW at the full clock (the median internal power of sg13g2_sdfrbpq_1 "
              f"registers whose D and Q never toggle in run 028; {partition_pin * 1e6:.2f} uW in run 027, or the "
              f"register's own internal power where lower), plus "
              f"its whole hold multiplexer (the cells between the multiplexer and D used by that register alone). "
              f"The leaf clock buffers' share of the gated registers saves the same idle fraction, assuming the "
              f"gate is placed ahead of those leaves. Each gate costs {gate_cost * 1e6:.2f} uW, the mean of the "
              f"{gate_number} sg13g2_slgcp_1 of run 027. The top's gate count is the number of distinct hold "
              f"selects in the group, traced back through buffers and inverters to their source, and a group "
              f"whose registers are only partly covered counts only those with a hold path. Every figure is an estimate from the typical corner.", ""]
    rows, per_unit = [], defaultdict(lambda: [0, 0, 0.0])
    for unit, group, number, duty, clock_saving, mux_power, buffer_saving, gates in sorted(
            estimates, key=lambda item: -(item[4] + item[5] + item[6] - item[7] * gate_cost)):
        net = clock_saving + mux_power + buffer_saving - gates * gate_cost
        per_unit[unit][0] += number
        per_unit[unit][1] += gates
        per_unit[unit][2] += net
        if number >= 4:
            rows.append([group, str(number), percent(duty), mw(clock_saving), mw(mux_power), mw(buffer_saving),
                         str(gates), mw(net)])
    lines += ["Top groups with four or more registers on a hold path (the duty used is the high bound):", ""]
    lines += table(["Group", "Count", "Duty", "Clock pins (mW)", "Hold muxes (mW)", "Leaf buffers (mW)", "Gates",
                    "Net saving (mW)"], rows)
    rows = []
    for unit, group, number, duty, clock_saving, mux_power, buffer_saving, gates, rule in part_estimates:
        net = clock_saving + mux_power + buffer_saving - gates * gate_cost
        per_unit["partition"][0] += number
        per_unit["partition"][1] += gates
        per_unit["partition"][2] += net
        rows.append([group, str(number), percent(duty), rule, mw(clock_saving), mw(buffer_saving), str(gates),
                     mw(net)])
    lines += ["Partition candidates (run 027, duty from the workload simulation):", ""]
    lines += table(["Registers", "Count", "Duty", "Gate enable", "Clock pins (mW)", "Leaf buffers (mW)", "Gates",
                    "Net saving (mW)"], rows)
    rows = [[unit, str(values[0]), str(values[1]), mw(values[2])]
            for unit, values in sorted(per_unit.items(), key=lambda item: -item[1][2])]
    rows.append(["all", str(sum(values[0] for values in per_unit.values())),
                 str(sum(values[1] for values in per_unit.values())),
                 mw(sum(values[2] for values in per_unit.values()))])
    lines += ["Net saving estimates summed per unit (every group with a hold path, small ones included):", ""]
    lines += table(["Unit", "Registers gated", "Gates", "Net saving (mW)"], rows)

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        header = (f".. Generated by scripts/power_table.py from {arguments.chip} ({arguments.chip_netlist}), "
                  f"{arguments.partition} ({arguments.partition_netlist}) and {arguments.tiles}; do not edit.\n\n")
        with open(arguments.out, "w") as handle:
            handle.write(header + text + "\n")
        progress(f"wrote {arguments.out}")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
