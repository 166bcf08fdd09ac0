"""Parasitics of the chip with its partition's, as one flat file."""

import argparse
import re
import sys

SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def header_unit(lines, key):
    """Give a header's unit of capacitance or resistance as a number."""
    for line in lines:
        fields = line.split()
        if fields[:1] == [key]:
            return float(fields[1]) * SCALES[fields[2].upper()]
    sys.exit(f"merge_spef: no {key} in the header")


def scale_values(lines, capacitance, resistance):
    """Scale the totals, capacitances and resistances of a body by two factors."""
    factor = None
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            lines[index] = f"*D_NET {fields[1]} {float(fields[2]) * capacitance:g}"
        elif fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
            factor = {"*CAP": capacitance, "*RES": resistance}.get(fields[0])
        elif factor is not None and fields[0][0].isdigit():
            lines[index] = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"])


def name_outright(lines, instance, ports):
    """Put the instance ahead of the names of a body that has no name map; a
    port's own node becomes the instance's pin."""
    def moved(token):
        return f"{instance}:{token}" if token in ports else f"{instance}/{token}"

    for line in lines:
        fields = line.split()
        if fields[:1] in (["*D_NET"], ["*I"]):
            fields[1] = f"{instance}/{fields[1]}"
        elif fields and fields[0][0].isdigit():
            fields[1:-1] = [moved(field) for field in fields[1:-1]]
        else:
            yield line
            continue
        yield " ".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("instance")
    parser.add_argument("output")
    arguments = parser.parse_args()
    instance = arguments.instance

    with open(arguments.top) as top_file:
        top = top_file.read().split("\n")
    with open(arguments.partition) as partition_file:
        partition = partition_file.read().split("\n")
    top_start = next(index for index, line in enumerate(top) if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")))
    partition_start = next(index for index, line in enumerate(partition) if line.startswith(("*NAME_MAP", "*PORTS")))
    body_start = next(index for index, line in enumerate(partition) if line.startswith("*D_NET"))

    # Put the partition's values in the chip's units
    body = partition[body_start:]
    capacitance = header_unit(partition[:partition_start], "*C_UNIT") / header_unit(top[:top_start], "*C_UNIT")
    resistance = header_unit(partition[:partition_start], "*R_UNIT") / header_unit(top[:top_start], "*R_UNIT")
    if abs(capacitance - 1) > 1e-9 or abs(resistance - 1) > 1e-9:
        scale_values(body, capacitance, resistance)
        print(f"merge_spef: the partition's capacitances scaled by {capacitance:g} and resistances by {resistance:g}")

    # Number the partition's names after the chip's, under the instance
    offset = max((int(match.group(1)) for match in (re.match(r"\*(\d+) ", line) for line in top) if match), default=0)
    header = "\n".join(partition[partition_start:body_start])
    names = [f"*{int(number) + offset} {instance}/{name}" for number, name in re.findall(r"^\*(\d+) (\S+)", header, re.M)]
    port_names = re.findall(r"^(\S+) [IOB]$", header, re.M)

    # Move the partition's nets under the instance; its ports become the
    # instance's pins, in the connections and as nodes of the capacitances
    # and resistances
    renumbered = {}

    def renumber(match):
        number = match.group(1)
        if number not in renumbered:
            renumbered[number] = f"*{int(number) + offset}"
        return renumbered[number]

    if names:
        text = re.sub(r"\*(\d+)", renumber, "\n".join(body))
    else:
        text = "\n".join(name_outright(body, instance, set(port_names)))
    text = re.sub(r"^\*P (\S+)", rf"*I {instance}:\1", text, flags=re.M)
    if port_names and names:
        port_node = re.compile(r"(?<= )(?:" + "|".join(re.escape(name) for name in sorted(port_names, key=len, reverse=True))
                               + r")(?=[\s:])")
        lines = text.split("\n")
        for index, line in enumerate(lines):
            if line[:1].isdigit() and re.search(r" [A-Za-z_]", line):
                lines[index] = port_node.sub(lambda match: f"{instance}:{match.group(0)}", line)
        text = "\n".join(lines)

    # Add the partition's names to the end of the chip's name map, or make
    # one where the chip's file names its nets outright
    if top[top_start].startswith("*NAME_MAP"):
        map_end = next(index for index, line in enumerate(top) if index > top_start and line.startswith("*")
                       and not re.match(r"\*\d", line))
        head = top[:map_end]
    else:
        map_end = top_start
        head = top[:top_start] + (["*NAME_MAP"] if names else [])
    with open(arguments.output, "w") as output:
        output.write("\n".join(head).rstrip("\n") + "\n")
        output.write("\n".join(names) + "\n\n")
        output.write("\n".join(top[map_end:]).rstrip("\n") + "\n\n")
        output.write(text.rstrip("\n") + "\n")
    print(f"merge_spef: {len(names)} names of {arguments.partition} under {instance}, after {offset} of {arguments.top}")


if __name__ == "__main__":
    main()
