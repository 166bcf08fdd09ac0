#!/usr/bin/env python3
# Spare cell list of the chip

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+[^+]*)*)$")
PROPERTY = re.compile(r"(?:(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(?:N|S|E|W|FN|FS|FE|FW)"
                      r"|UNPLACED|(?:SOURCE|REGION|EEQMASTER|WEIGHT)\s+\S+|HALO(?:\s+SOFT)?(?:\s+-?\d+){4})$")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+(?:_[a-z0-9]+)*)$")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and section):
        fail(f"{path} lacks its UNITS or COMPONENTS section")
    scale = float(units.group(1))

    # Each component runs from its dash to its semicolon, over one or more lines
    components = []
    statement = ""
    for line in section.group(2).splitlines():
        statement = f"{statement} {line.strip()}".strip()
        if not statement.endswith(";"):
            continue
        match = COMPONENT.match(statement[:-1].strip())
        if not match:
            fail(f"unparsed component line in {path}: {statement[:100]}")
        x = y = None
        for item in match.group(3).split("+")[1:]:
            found = PROPERTY.match(item.strip())
            if not found:
                fail(f"unparsed component line in {path}: {statement[:100]}")
            if found.group(1) is not None:
                x, y = int(found.group(1)) / scale, int(found.group(2)) / scale
        components.append((match.group(1), match.group(2), x, y))
        statement = ""
    if statement:
        fail(f"component without its semicolon in {path}: {statement[:100]}")
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a placed DEF.")
    parser.add_argument("def_file", nargs="?", default="build/aukiview/final/aukiview.def")
    args = parser.parse_args()

    print(f"spares: reading {args.def_file}")
    components = read_components(args.def_file)
    spares = []
    for name, master, x, y in components:
        match = SPARE.match(name)
        if not match:
            continue
        if x is None:
            fail(f"{name} has no place")
        spares.append((name, master, int(match.group(1)), match.group(2), x, y))
    if not spares:
        fail(f"no spare cell among {len(components)} components")

    print(f"{'name':<20} {'cell':<16} {'group':>5} {'x um':>9} {'y um':>9}")
    for name, master, group, kind, x, y in sorted(spares, key=lambda spare: (spare[2], spare[0])):
        print(f"{name:<20} {master:<16} {group:>5} {x:>9.2f} {y:>9.2f}")

    kinds = collections.Counter((kind, master) for _, master, _, kind, _, _ in spares)
    print(f"{'kind':<8} {'cell':<16} {'count':>5}")
    for (kind, master), count in sorted(kinds.items()):
        print(f"{kind:<8} {master:<16} {count:>5}")
    groups = len({group for _, _, group, _, _, _ in spares})
    print(f"spares: {len(spares)} cells in {groups} groups, of {len(components)} components")


if __name__ == "__main__":
    main()
