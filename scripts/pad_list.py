#!/usr/bin/env python3
# Pad list of the chip

import argparse
import re
import sys
import textwrap

# Pad cells join the two rings through these pins
RING_PINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}
SIDES = ("top", "right", "bottom", "left")
SIDE_CORNERS = {"top": "top-left", "right": "top-right", "bottom": "bottom-left", "left": "top-left"}
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"pads: FAIL {message}")
    sys.exit(1)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        fail(f"{path} lacks its DESIGN, UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            components[match.group(1)] = {"master": match.group(2), "x": int(place.group(1)) / scale,
                                          "y": int(place.group(2)) / scale, "orient": place.group(3)}
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            head = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if not head:
                continue
            connections = head.group(2).split("+", 1)
            net = nets.setdefault(head.group(1), {"pins": set(), "use": None})
            net["pins"].update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[0]))
            use = re.search(r"\+ USE (\S+)", head.group(2))
            if use:
                net["use"] = use.group(1)
    die_box = tuple(int(value) / scale for value in die.groups())
    return {"design": design.group(1), "die": die_box, "components": components, "nets": nets}


def read_interface_order(path):
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"^\.\. list-table:: Pad order.*?\n\n(.*?)(?:\n\S|\Z)", text, re.M | re.S)
    if not table:
        fail(f"{path} has no list-table titled Pad order")
    rows = re.findall(r"^   \* - (\S+)\n     - (.*?)(?=\n   \* |\Z)", table.group(1), re.M | re.S)
    order = {}
    for edge, cell in rows:
        if edge == "Edge":
            continue
        names = []
        for item in " ".join(cell.split()).split(","):
            item = item.strip()
            span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", item)
            if span and span.group(1) == span.group(3):
                low, high = int(span.group(2)), int(span.group(4))
                step = 1 if high >= low else -1
                names.extend(f"{span.group(1)}[{bit}]" for bit in range(low, high + step, step))
            elif re.fullmatch(r"[\w\[\]]+", item):
                names.append(item)
            else:
                fail(f"{path}: can't read the pad order entry '{item}' on the {edge} edge")
        order[edge.lower()] = names
    if sorted(order) != sorted(SIDES):
        fail(f"{path}: the pad order names the edges {', '.join(order)}, not {', '.join(SIDES)}")
    return order


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def list_pads(layout, masters):
    components = layout["components"]
    x0, y0, x1, y1 = layout["die"]
    kinds = {name: masters.get(part["master"], {}).get("class", "") for name, part in components.items()}
    missing = {part["master"] for part in components.values() if part["master"] not in masters
               and part["master"].startswith(("sg13g2_IOPad", "bondpad"))}
    if missing:
        fail(f"the LEFs lack the masters {', '.join(sorted(missing))}")
    pads = [name for name, kind in kinds.items() if kind.startswith("PAD") and "SPACER" not in kind]
    bond_pads = [name for name, kind in kinds.items() if kind.startswith("COVER")]
    if not pads:
        fail("the DEF places no pad cells")

    # Find the nets on each instance's pins
    instance_nets = {}
    pin_net = {}
    wildcard_nets = {}
    for net_name, net in layout["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "*":
                wildcard_nets.setdefault(net_name, set()).add(pin)
            elif instance != "PIN":
                instance_nets.setdefault(instance, set()).add(net_name)
                pin_net[(instance, pin)] = net_name

    # Take each supply net's pair from the ring pins that it joins
    def supply_of(net_name):
        net = layout["nets"][net_name]
        if net["use"] not in ("POWER", "GROUND"):
            return "I/O"
        pairs = {RING_PINS[pin] for pin in wildcard_nets.get(net_name, ()) if pin in RING_PINS}
        pairs |= {RING_PINS[pin] for instance, pin in net["pins"] if instance in pads and pin in RING_PINS}
        if len(pairs) > 1:
            fail(f"the supply net {net_name} joins both the core and the I/O ring")
        return pairs.pop() if pairs else "sensor"

    bond_centres = {name: centre(components[name], masters) for name in bond_pads}
    rows = []
    for name in pads:
        x, y = centre(components[name], masters)
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        side = min(distances, key=distances.get)
        bond = min(bond_centres, key=lambda other: (bond_centres[other][0] - x) ** 2 + (bond_centres[other][1] - y) ** 2,
                   default=None)
        nets = set(instance_nets.get(bond, ())) if bond else set()
        if not nets and (name, "pad") in pin_net:
            nets = {pin_net[(name, "pad")]}
        if len(nets) != 1:
            fail(f"pad {name} has {len(nets)} nets on its bond pad {bond}: {', '.join(sorted(nets)) or 'none'}")
        net = nets.pop()
        if (name, "pad") in pin_net and pin_net[(name, "pad")] != net:
            fail(f"pad {name} is on {pin_net[(name, 'pad')]}, its bond pad {bond} on {net}")
        along = {"top": x, "bottom": x, "right": -y, "left": -y}[side]
        rows.append({"name": name, "master": components[name]["master"], "side": side, "along": along,
                     "centre": (x, y), "bond": bond_centres.get(bond), "bond_name": bond, "net": net,
                     "supply": supply_of(net)})
    # Hold each sensor net apart: it reaches pad pins, bond pads and the
    # pins of its own name alone
    for net_name in sorted({row["net"] for row in rows if row["supply"] == "sensor"}):
        net = layout["nets"][net_name]
        others = {f"{instance}/{pin}" for instance, pin in net["pins"]
                  if instance not in ("*", "PIN") and not (instance in pads and pin == "pad") and instance not in bond_pads}
        others |= {f"*/{pin}" for pin in wildcard_nets.get(net_name, ()) if pin != net_name}
        if others:
            fail(f"the sensor net {net_name} also reaches {', '.join(sorted(others)[:6])}")

    taken = [row["bond_name"] for row in rows if row["bond_name"]]
    shared = sorted({bond for bond in taken if taken.count(bond) > 1})
    if shared:
        fail(f"bond pads nearest to more than one pad: {', '.join(shared)}")
    for side in SIDES:
        for order, row in enumerate(sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"]), 1):
            row["order"] = order
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"]))
    return rows


def compare_order(rows, interface, path):
    differences = 0
    for side in SIDES:
        placed = [row["net"] for row in rows if row["side"] == side]
        specified = interface[side]
        if placed == specified:
            print(f"pads: ok   {side} edge, {len(placed)} pads in the order of {path}")
            continue
        differences += 1
        first = next((index for index, (a, b) in enumerate(zip(placed, specified)) if a != b), min(len(placed), len(specified)))
        print(f"pads: FAIL {side} edge differs from {path} at pad {first + 1} from the {SIDE_CORNERS[side]} corner")
        print(f"pads:      layout        {', '.join(placed)}")
        print(f"pads:      specification {', '.join(specified)}")
    return differences


def write_rst(rows, layout, def_path, output):
    x0, y0, x1, y1 = layout["die"]
    supplies = [row for row in rows if layout["nets"][row["net"]]["use"] in ("POWER", "GROUND")]
    counts = {supply: sum(1 for row in supplies if row["supply"] == supply) for supply in ("core", "I/O", "sensor")}
    signals = len(rows) - len(supplies)
    sensor_nets = sorted({row["net"] for row in rows if row["supply"] == "sensor"})
    lines = [
        f".. Generated by scripts/pad_list.py from {def_path}; do not edit. Run make pads to write it again.",
        "",
        "Pad list",
        "========",
        "",
        f"The chip {layout['design']} has {len(rows)} pads on a die of {x1 - x0:g} x {y1 - y0:g} um: {signals} signals, "
        f"{counts['core']} core supplies, {counts['I/O']} I/O supplies and {counts['sensor']} sensor supplies. "
        "This page lists them as the final layout places them.",
        "",
        "Order counts along each side from a corner, as the pad order of the interface specification (section Pins) "
        "does: from the top-left corner along the top and left sides, from the top-right corner down the right side, "
        "and from the bottom-left corner along the bottom side. Centres are in um from the die's lower-left corner, "
        "for the pad cell and for the bond pad outside it. Every pad cell joins the core ring (VDD, VSS) and the I/O "
        "ring (IOVDD, IOVSS) by abutment, and a signal pad's bond pad swings on the I/O supply.",
        "",
        f"The sensor supplies {', '.join(sensor_nets)} are nets of their own. They join neither ring, and each "
        "reaches only the pad pins of its analog pads, their bond pads and the pins of its own name, which are the "
        "pixel array's top-edge pins. Keep them apart from VDD, VSS, IOVDD and IOVSS on the board as well.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Side",
        "     - Order",
        "     - Pad",
        "     - Cell",
        "     - Centre (um)",
        "     - Bond pad centre (um)",
        "     - Net",
        "     - Supply",
    ]
    for row in rows:
        bond = f"{row['bond'][0]:.3f}, {row['bond'][1]:.3f}" if row["bond"] else "none"
        supply = {"core": "Core", "I/O": "I/O", "sensor": "Sensor, separate net"}[row["supply"]]
        lines += [
            f"   * - {row['side'].capitalize()}",
            f"     - {row['order']}",
            f"     - {row['name']}",
            f"     - {row['master']}",
            f"     - {row['centre'][0]:.3f}, {row['centre'][1]:.3f}",
            f"     - {bond}",
            f"     - {row['net']}",
            f"     - {supply}",
        ]
    wrapped = []
    for line in lines:
        wrapped.extend(textwrap.wrap(line, 79, break_on_hyphens=False) if len(line) > 79 and not line.startswith((" ", "..")) else [line])
    with open(output, "w") as handle:
        handle.write("\n".join(wrapped) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the chip's pads and check their order")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    print(f"pads: reading {arguments.def_path}")
    layout = read_def(arguments.def_path)
    masters = read_lef_masters(arguments.lef)
    rows = list_pads(layout, masters)
    sensor = [row for row in rows if row["supply"] == "sensor"]
    print(f"pads: {len(rows)} pads, {len(sensor)} of them on the sensor nets {', '.join(sorted({row['net'] for row in sensor}))}")

    interface = read_interface_order(arguments.interface)
    if compare_order(rows, interface, arguments.interface):
        fail(f"the pad order differs from {arguments.interface}; {arguments.output} is left as it was")
    write_rst(rows, layout, arguments.def_path, arguments.output)
    print(f"pads: PASS, wrote {arguments.output}")


if __name__ == "__main__":
    main()
