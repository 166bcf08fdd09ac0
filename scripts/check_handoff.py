#!/usr/bin/env python3
# Hand-off views check

import argparse
import hashlib
import os
import re
import sys
import tomllib

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift")
SUPPLY_USES = ("POWER", "GROUND")


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def judge(self, ok, what):
        if ok:
            self.passes += 1
            print(f"ok   {what}")
        else:
            self.failures += 1
            print(f"FAIL {what}")
        return ok

    def note(self, what):
        print(f"note {what}")


def names_list(names, limit=8):
    names = sorted(names)
    shown = " ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# Parse the views

def parse_verilog(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        return None
    header, body = match.group(1), match.group(2)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*(.*)", re.S)
    ports = {}

    def declare(direction, width, name):
        if width:
            high, low = (int(bound) for bound in re.findall(r"-?\d+", width))
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

    # Read ports declared in the header, as a stub does, then in the body
    direction = width = None
    for item in header.split(","):
        found = declaration.match(item.strip())
        if found:
            direction, width, item = found.groups()
        if direction and item.strip():
            declare(direction, width, item.split()[-1])
    for direction, width, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]+);", body):
        for name in (part.strip() for part in names.split(",")):
            if name:
                declare(direction, width, name)
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    instances = 0
    for statement in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if statement.group(1) not in keywords:
            instances += 1
    modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text)
    return {"ports": ports, "instances": instances, "modules": modules}


def parse_lef(path):
    macros = {}
    macro = pin = None
    port_layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] in macros:
            macro = None
        elif pin is None and key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif pin is None and key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and key == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            port_layer = words[1]
        elif pin is not None and key == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pin["rects"].append((port_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return macros


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    library = {"name": None, "attributes": {}, "cells": {}, "types": {}}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip()
            stack.append((group, name, {}))
            if group == "library" and len(stack) == 1:
                library["name"] = name
            elif group == "cell" and len(stack) == 2:
                library["cells"][name] = {"pins": set(), "pg_pins": set()}
        elif match.group(0) == "}":
            if not stack:
                return None
            group, name, attributes = stack.pop()
            if group == "type":
                library["types"][name] = attributes
            elif group == "library":
                library["attributes"] = attributes
            elif len(stack) >= 2 and stack[1][0] == "cell":
                cell = library["cells"][stack[1][1]]
                if group == "pin" and len(stack) in (2, 3):
                    cell["pins"].add(name)
                elif group == "pg_pin" and len(stack) == 2:
                    cell["pg_pins"].add(name)
                elif group == "bus" and len(stack) == 2:
                    bus_type = library["types"].get(attributes.get("bus_type", ""), {})
                    if "bit_from" in bus_type and "bit_to" in bus_type:
                        low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
                        cell["pins"].update(f"{name}[{bit}]" for bit in range(low, high + 1))
        elif stack:
            stack[-1][2][match.group(3)] = match.group(4).strip()
    if stack:
        return None
    return library


def parse_spef(path):
    design = None
    names = {}
    ports = set()
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                return {"design": design, "ports": ports, "nets": True}
            elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return {"design": design, "ports": ports, "nets": False}


def parse_sdc(path):
    text = read_text(path)
    clocks = []
    for match in re.finditer(r"^\s*create_(generated_)?clock\b([^\n]*)", text, re.M):
        name = re.search(r"-name\s+(\S+)", match.group(2))
        source = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\]\s*$", match.group(2).strip())
        clocks.append((name.group(1) if name else None, source.group(1).split() if source else []))
    patterns = set()
    for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", text):
        for pattern in match.group(1).strip("{}").split():
            if "$" not in pattern:
                patterns.add(pattern)
    return {"clocks": clocks, "patterns": patterns}


def port_pattern(pattern):
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")


def read_gds(path, boundary_layer):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    result = {"tops": tops, "boundary": None, "labels": []}
    if len(tops) != 1:
        return result
    top = layout.top_cells()[0]
    layer, datatype = (int(part) for part in boundary_layer.split("/"))
    boxes = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                result["labels"].append((shape.text_string, shape.text_dpos.x, shape.text_dpos.y))
            elif info.layer == layer and info.datatype == datatype:
                boxes += shape.dbbox()
    if not boxes.empty():
        result["boundary"] = (boxes.left, boxes.bottom, boxes.right, boxes.top)
    return result


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


# Judge one level

def check_level(check, folder, level, black_box, boundary_layer):
    base = os.path.join(folder, level)
    files = {"lef": f"{level}.lef", "v": f"{level}.v"}
    files.update({f"lib_{corner}": f"{level}_{corner}.lib" for corner in CORNERS})
    if not black_box:
        files.update({"gds": f"{level}.gds", "pg": f"{level}_pg.v"})
        files.update({f"spef_{corner}": f"{level}_{corner}.spef" for corner in CORNERS})
        files.update({f"sdc_{mode}": f"{level}_{mode}.sdc" for mode in MODES})
    paths = {kind: os.path.join(base, name) for kind, name in files.items()}
    print(f"handoff: {level}, {len(paths)} files in {base}")
    present = {kind for kind, path in paths.items()
               if check.judge(os.path.isfile(path) and os.path.getsize(path) > 0, f"{level}: {files[kind]} present and not empty")}

    # Netlists
    netlist = parse_verilog(paths["v"], level) if "v" in present else None
    if "v" in present:
        check.judge(netlist is not None and len(netlist["ports"]) > 0, f"{level}: {files['v']} holds module {level} with ports")
    ports = netlist["ports"] if netlist else None
    supply_netlist = None
    if "pg" in present:
        supply_netlist = parse_verilog(paths["pg"], level)
        if check.judge(supply_netlist is not None, f"{level}: {files['pg']} holds module {level}") and ports is not None:
            extra = set(supply_netlist["ports"]) - set(ports)
            missing = set(ports) - set(supply_netlist["ports"])
            check.judge(not missing and extra, f"{level}: {files['pg']} has the signal ports and the supplies {names_list(extra)}"
                        + (f"; lacks {names_list(missing)}" if missing else ""))
            check.judge(supply_netlist["instances"] == netlist["instances"],
                        f"{level}: both netlists hold {netlist['instances']} instances ({supply_netlist['instances']} with supplies)")

    # Abstract
    macro = None
    if "lef" in present:
        macros = parse_lef(paths["lef"])
        macro = macros.get(level)
        check.judge(list(macros) == [level], f"{level}: {files['lef']} holds MACRO {level} alone (found {names_list(macros) or 'none'})")
    if macro:
        check.judge(macro["size"] is not None, f"{level}: abstract gives a SIZE {macro['size']}")
        signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
        supply_pins = set(macro["pins"]) - set(signal_pins)
        check.judge(all(pin["rects"] for pin in macro["pins"].values()),
                    f"{level}: every one of {len(macro['pins'])} pins has a shape")
        if ports is not None:
            missing = set(ports) - set(signal_pins)
            extra = set(signal_pins) - set(ports)
            check.judge(not missing and not extra, f"{level}: {len(signal_pins)} signal pins of the abstract are the netlist's {len(ports)} ports"
                        + (f"; no pin for {names_list(missing)}" if missing else "") + (f"; no port for {names_list(extra)}" if extra else ""))
            directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
            wrong = [name for name, pin in signal_pins.items() if name in ports and directions.get(pin["direction"]) != ports[name]]
            check.judge(not wrong, f"{level}: pin directions agree with the netlist" + (f"; not {names_list(wrong)}" if wrong else ""))
        if supply_netlist is not None:
            pg_ports = set(supply_netlist["ports"]) - set(ports or {})
            check.judge(supply_pins == pg_ports, f"{level}: supply pins {names_list(supply_pins)} are the supply ports of {files['pg']}"
                        + ("" if supply_pins == pg_ports else f" ({names_list(pg_ports)})"))

    # Timing views
    for corner, (voltage, temperature) in CORNERS.items():
        kind = f"lib_{corner}"
        if kind not in present:
            continue
        library = parse_liberty(paths[kind])
        if not check.judge(library is not None, f"{level}: {files[kind]} parses"):
            continue
        cells = library["cells"]
        check.judge(list(cells) == [level], f"{level}: {files[kind]} holds cell {level} alone (found {names_list(cells) or 'none'})")
        attributes = library["attributes"]
        try:
            found = (float(attributes.get("nom_voltage")), float(attributes.get("nom_temperature")))
        except (TypeError, ValueError):
            found = None
        check.judge(found is not None and abs(found[0] - voltage) < 1e-6 and abs(found[1] - temperature) < 1e-6,
                    f"{level}: {files[kind]} is at {voltage} V and {temperature} C (found {found})")
        if level in cells and ports is not None:
            pins = cells[level]["pins"]
            missing = set(ports) - pins
            extra = pins - set(ports)
            check.judge(not missing and not extra, f"{level}: {files[kind]} has the netlist's {len(ports)} ports as pins"
                        + (f"; lacks {names_list(missing)}" if missing else "") + (f"; adds {names_list(extra)}" if extra else ""))
        if level in cells and macro:
            pg_pins = cells[level]["pg_pins"]
            supply_pins = {name for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
            check.judge(pg_pins <= supply_pins, f"{level}: {files[kind]} supply pins {names_list(pg_pins) or 'none'} are pins of the abstract")

    # Parasitics
    for corner in CORNERS:
        kind = f"spef_{corner}"
        if kind not in present:
            continue
        spef = parse_spef(paths[kind])
        check.judge(spef["design"] == level and spef["nets"], f"{level}: {files[kind]} is *DESIGN {spef['design']} with nets")
        if ports is not None:
            missing = set(ports) - spef["ports"]
            extra = spef["ports"] - set(ports)
            check.judge(not missing and not extra, f"{level}: {files[kind]} has the netlist's {len(ports)} ports"
                        + (f"; lacks {names_list(missing)}" if missing else "") + (f"; adds {names_list(extra)}" if extra else ""))

    # Constraints
    for mode in MODES:
        kind = f"sdc_{mode}"
        if kind not in present or ports is None:
            continue
        sdc = parse_sdc(paths[kind])
        clocks = [name for name, sources in sdc["clocks"]]
        check.judge(clocks and all(clocks), f"{level}: {files[kind]} creates clocks {' '.join(name or '?' for name in clocks)}")
        sources = [source for name, sources in sdc["clocks"] for source in sources]
        unmatched = {source for source in sources if not any(port_pattern(source).match(port) for port in ports)}
        check.judge(not unmatched, f"{level}: {files[kind]} clocks ports {' '.join(sources)} of the netlist"
                    + (f"; not {names_list(unmatched)}" if unmatched else ""))
        unmatched = {pattern for pattern in sdc["patterns"] if not any(port_pattern(pattern).match(port) for port in ports)}
        check.judge(not unmatched, f"{level}: every one of {len(sdc['patterns'])} port names in {files[kind]} matches a port"
                    + (f"; not {names_list(unmatched)}" if unmatched else ""))

    # Layout
    if "gds" in present:
        try:
            gds = read_gds(paths["gds"], boundary_layer)
        except ImportError as error:
            check.judge(False, f"{level}: {files['gds']} can't be read without klayout ({error})")
            return
        check.judge(gds["tops"] == [level], f"{level}: {files['gds']} has the top cell {level} alone (found {names_list(gds['tops'])})")
        boundary = gds["boundary"]
        check.judge(boundary is not None, f"{level}: {files['gds']} draws its outline on {boundary_layer}: {boundary}")
        if boundary and macro and macro["size"]:
            width, height = boundary[2] - boundary[0], boundary[3] - boundary[1]
            origin = (-macro["origin"][0], -macro["origin"][1])
            check.judge(abs(width - macro["size"][0]) < 1e-3 and abs(height - macro["size"][1]) < 1e-3
                        and abs(boundary[0] - origin[0]) < 1e-3 and abs(boundary[1] - origin[1]) < 1e-3,
                        f"{level}: abstract SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} is the outline "
                        f"{width:g} x {height:g} um from ({boundary[0]:g}, {boundary[1]:g})")
        if macro:
            labels = gds["labels"]
            foreign = {name for name, x, y in labels if name not in macro["pins"]}
            misplaced = {name for name, x, y in labels if name in macro["pins"] and not any(
                x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                for layer, x0, y0, x1, y1 in macro["pins"][name]["rects"])}
            check.judge(labels and not foreign and not misplaced,
                        f"{level}: {len(labels)} labels of the GDS stand on pins of the abstract"
                        + (f"; no pin named {names_list(foreign)}" if foreign else "")
                        + (f"; off their pin {names_list(misplaced)}" if misplaced else ""))
            unlabelled = set(macro["pins"]) - {name for name, x, y in labels}
            if unlabelled:
                check.note(f"{level}: the GDS labels no pin {names_list(unlabelled, 10)}")


# Compare the copies with what the chip's sign-off reads

def check_signoff_sources(check, folder, config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})

    def resolve(path):
        for name, value in variables.items():
            path = path.replace(f"${name}", value)
        return path

    pairs = [(resolve(config["files"]["gds"]), os.path.join(folder, "aukiview", "aukiview.gds"))]
    names = {"slow": "slow", "typical": "typ", "fast": "fast"}
    for macro in config.get("macro", []):
        name = macro["name"]
        if not os.path.isdir(os.path.join(folder, name)):
            continue
        for kind in ("lef", "gds"):
            if kind in macro:
                pairs.append((resolve(macro[kind]), os.path.join(folder, name, f"{name}.{kind}")))
        for corner, path in macro.get("lib", {}).items():
            pairs.append((resolve(path), os.path.join(folder, name, f"{name}_{names[corner]}.lib")))
    print(f"handoff: {len(pairs)} files against {config_path}")
    for source, copy in pairs:
        same = os.path.isfile(source) and os.path.isfile(copy) and digest(source) == digest(copy)
        check.judge(same, f"{os.path.relpath(copy, folder)} is the file that sign-off reads, {source}")


def main():
    parser = argparse.ArgumentParser(description="Check a set of hand-off views")
    parser.add_argument("folder")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--boundary-layer", default="189/4")
    parser.add_argument("--signoff")
    arguments = parser.parse_args()
    check = Check()
    for level in arguments.levels:
        check_level(check, arguments.folder, level, level in arguments.black_box, arguments.boundary_layer)
    if arguments.signoff:
        check_signoff_sources(check, arguments.folder, arguments.signoff)
    verdict = "PASS" if check.failures == 0 and check.passes > 0 else "FAIL"
    print(f"handoff: {verdict}, {check.passes} passed, {check.failures} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
