#!/usr/bin/env python3
"""Timing report of a sign-off run."""

import argparse
import os
import re

from report_common import ReportError, figure, header, main, need, read_json, table, write

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
GROUPS = {
    "result_port": "DOUT and DOUT_VALID",
    "dout_clk": "DOUT_CLK",
    "spi_mosi": "From SPI_MOSI",
    "spi_cs_n": "From SPI_CS_N",
    "spi_miso": "To SPI_MISO",
    "macro_inputs": "Pixel array ROW_ADDR, ROW_READ, ROW_RESET",
    "macro_outputs": "Pixel array DATA, DATA_VALID",
    "scan_in": "From SCAN_IN",
    "scan_en": "From SCAN_EN",
    "scan_out": "To SCAN_OUT",
}
PIN = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def steps(block):
    """Give the timed lines of a path as (delay, time, description)."""
    result = []
    for line in block:
        tokens = line.split()
        numbers = []
        for token in tokens:
            try:
                numbers.append(float(token))
            except ValueError:
                break
        if not numbers or len(numbers) == len(tokens):
            continue
        description = " ".join(tokens[len(numbers):])
        if not PIN.match(description):
            description = re.sub(r"^[\^v] ", "", description)
        delay = numbers[-2] if len(numbers) > 1 else None
        result.append((delay, numbers[-1], description))
    return result


def parse_paths(text, source):
    """Cut an OpenSTA path report into paths with their key figures."""
    paths = []
    for chunk in re.split(r"\n(?=Startpoint: )", text):
        if not chunk.startswith("Startpoint: "):
            continue
        lines = chunk.splitlines()
        start = lines[0].split()[1]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(": ", 1)[1] for line in lines if line.startswith("Path Group: ")), "")
        kind = next((line.split(": ", 1)[1] for line in lines if line.startswith("Path Type: ")), None)
        slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
        arrival_at = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if end is None or kind not in ("max", "min") or slack is None or arrival_at is None:
            raise ReportError(f"{source}: a path from {start} cannot be read")
        launch = steps(lines[:arrival_at + 1])
        capture = []
        for step in steps(lines[arrival_at + 1:]):
            capture.append(step)
            if step[2] == "data required time":
                break
        if len(launch) < 3 or not capture or capture[-1][2] != "data required time":
            raise ReportError(f"{source}: the path from {start} to {end} has no arrival or required time")
        paths.append({"start": start, "end": end, "group": group, "kind": kind, "slack": float(slack.group(1)),
                      "launch": launch, "capture": capture})
    return paths


LABELS = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism",
          "library setup time": "library setup", "library hold time": "library hold",
          "library recovery time": "library recovery", "library removal time": "library removal",
          "output external delay": "output delay", "input external delay": "input delay"}


def edge(description):
    match = re.match(r"clock (\S+) \((rise|fall) edge\)", description)
    return f"{match.group(1)} {match.group(2)}" if match else description


def pins_of(steps_list):
    found = []
    for delay, time, text in steps_list:
        match = PIN.match(text)
        if match:
            found.append((delay, time, match.group(2), match.group(3)))
    return found


def describe(path):
    """Give a path in three lines: launch, data and capture."""
    launch, capture = path["launch"], path["capture"]
    pins = pins_of(launch)
    if not pins:
        raise ReportError(f"the path from {path['start']} names no pin")
    start_index = next((index for index, pin in enumerate(pins) if pin[2] == path["start"]
                        or pin[2].startswith(path["start"] + "/")), 0)
    start_pin, end_pin = pins[start_index], pins[-1]
    data = pins[start_index + 1:]
    cells = [pin for pin in data if pin[3] not in ("in", "out")]
    largest = max(data or [start_pin], key=lambda pin: pin[0] or 0.0)
    inputs = [f"{LABELS[text]} {time:.3f}" for delay, time, text in launch if text in LABELS]
    capture_pins = pins_of(capture)
    reference = f"; {capture_pins[-1][2]} at {capture_pins[-1][1]:.3f}" if capture_pins else ""
    terms = [f"{LABELS.get(text, text)} {delay:+.3f}" for delay, time, text in capture[1:-1]
             if delay and not PIN.match(text) and text != "clock source latency"]
    clock = f"{edge(launch[0][2])} {launch[0][1]:.3f}; " if launch[0][2].startswith("clock ") else ""
    return [f"launch   {clock}{start_pin[2]} at {start_pin[1]:.3f}" + (f" ({', '.join(inputs)})" if inputs else ""),
            f"data     {end_pin[2]} at {end_pin[1]:.3f}, {len(cells)} cells, largest step "
            f"{largest[0] or 0.0:.3f} at {largest[2]}",
            f"capture  {edge(capture[0][2])} {capture[0][1]:.3f}{reference}; "
            f"{', '.join(terms) or 'no adjustment'}; required {capture[-1][1]:.3f}"]


def path_block(title, path):
    """Give a path as a title line and three indented lines."""
    end = pins_of(path["launch"])[-1][2]
    lines = [f"{title}  {path['slack']:+.3f}  {path['start']} to {end}" + (f" ({path['group']})" if path["group"] else "")]
    return lines + [f"    {line}" for line in describe(path)] + [""]


def literal(blocks):
    """Give path blocks as one literal block."""
    lines = ["::", ""]
    for block in blocks:
        lines += [f"    {line}" if line else "" for line in block]
    return lines


def read_run_paths(folder, mode, corner):
    """Give the worst paths of a sign-off mode and corner, and its endpoint slacks."""
    directory = os.path.join(folder, "timing", mode, corner)
    paths = {}
    for name, kind in (("setup.rpt", "max"), ("hold.rpt", "min")):
        path = need(os.path.join(directory, name))
        with open(path) as handle:
            found = parse_paths(handle.read(), path)
        if not found:
            raise ReportError(f"{path} holds no path")
        if any(item["kind"] != kind for item in found):
            raise ReportError(f"{path} holds a path of another type than {kind}")
        paths[kind] = sorted(found, key=lambda item: item["slack"])
    slacks = {"max": [], "min": []}
    worst = {}
    tsv = need(os.path.join(directory, "sta.tsv"))
    with open(tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise ReportError(f"{tsv}:{number}: a slack line that cannot be read")
                slacks[fields[1]].append((float(fields[4]), fields[5], fields[6], fields[2]))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    for kind in ("max", "min"):
        if kind not in worst or not slacks[kind]:
            raise ReportError(f"{tsv} gives no {kind} slacks")
        least = min(slack for slack, *_ in slacks[kind])
        if abs(least - worst[kind]) > 5e-4 or abs(paths[kind][0]["slack"] - worst[kind]) > 5e-4:
            raise ReportError(f"{directory}: the worst {kind} slack differs between sta.tsv "
                              f"({worst[kind]:.4f}) and the path report ({paths[kind][0]['slack']:.4f})")
    return paths, slacks


def read_flat(log):
    """Give the summary and port paths of one flat timing session."""
    with open(need(log)) as handle:
        text = handle.read()
    summary = {}
    for match in re.finditer(r"^ports: summary \S+ \S+ (setup|hold) (\S+) (\S+)$", text, re.M):
        summary[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(summary) != {"setup", "hold"} or not re.search(r"^ports: \S+ \S+ done$", text, re.M):
        raise ReportError(f"{log} is not a finished session of scripts/report_ports.tcl")
    ports = {}
    for match in re.finditer(r"^ports: path (\S+) (max|min)\n(.*?)^ports: end$", text, re.M | re.S):
        found = parse_paths(match.group(3), log)
        if not found:
            raise ReportError(f"{log}: group {match.group(1)} {match.group(2)} holds no path")
        ports[(match.group(1), match.group(2))] = sorted(found, key=lambda path: path["slack"])
    if not ports:
        raise ReportError(f"{log} holds no port path")
    return summary, ports


def end_pin(path):
    return pins_of(path["launch"])[-1][2]


def build(arguments):
    chip, partition = arguments.chip, arguments.partition
    chip_report = read_json(os.path.join(chip, "report.json"))
    lines = header("scripts/report_timing.py", "Timing", [chip, partition])
    lines += ["Slacks are in ns. The chip's sign-off run times the partition by its Liberty views, and the "
              "partition's run times it alone; the flat figures come from the static timer on both levels' "
              "final netlists with the runs' parasitics (scripts/report_ports.sh). TNS sums the negative slack "
              "of every endpoint, for the runs over the endpoints that their sta.tsv lists.", ""]

    # Read every mode and corner of both runs and the flat sessions
    runs, flat = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            for level, folder in (("chip", chip), ("partition", partition)):
                runs[level, mode, corner] = read_run_paths(folder, mode, corner)
            flat[mode, corner] = read_flat(os.path.join(arguments.flat, f"{mode}_{SHORT[corner]}.log"))

    # Summarize WNS and TNS
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for level in ("chip", "partition"):
                paths, slacks = runs[level, mode, corner]
                for kind in ("max", "min"):
                    worst = paths[kind][0]["slack"]
                    ends = {}
                    for slack, end, *_ in slacks[kind]:
                        ends[end] = min(slack, ends.get(end, slack))
                    total = sum(slack for slack in ends.values() if slack < 0)
                    row.append(f"{worst:+.3f} / {total:.3f}")
            summary = flat[mode, corner][0]
            row += [f"{summary['setup'][0]:+.3f} / {summary['setup'][1]:.3f}",
                    f"{summary['hold'][0]:+.3f} / {summary['hold'][1]:.3f}"]
            reported = figure(chip_report, f"setup_slack_{mode}_{corner}_ns", os.path.join(chip, "report.json"))
            if abs(reported - runs["chip", mode, corner][0]["max"][0]["slack"]) > 5e-4:
                raise ReportError(f"{chip}: setup_slack_{mode}_{corner}_ns differs from the path report")
            rows.append(row)
    lines += ["Summary", "-------", "",
              "WNS / TNS of setup-type checks (setup, recovery, latch and output setup) and hold-type checks "
              "(hold, removal, output hold).", ""]
    lines += table(["Mode", "Corner", "Chip setup", "Chip hold", "Partition setup", "Partition hold",
                    "Flat setup", "Flat hold"], rows)

    # Show the port budgets
    lines += ["Port budgets", "------------", "",
              "The worst path of each group of pins, by the flat timer, with the sign-off run's slack on the "
              "same endpoint where its chip run timed that path (a dash where it reports a different start).", ""]
    for mode in MODES:
        rows = []
        for corner in CORNERS:
            signoff_slacks = runs["chip", mode, corner][1]
            for (group, kind), paths in sorted(flat[mode, corner][1].items(), key=lambda item: list(GROUPS).index(item[0][0])):
                for path in paths:
                    pin = end_pin(path)
                    matches = [slack for slack, end, start, _ in signoff_slacks[kind]
                               if end == pin and (start == path["start"] or start.startswith(path["start"] + "/"))]
                    rows.append([corner, GROUPS[group], "setup" if kind == "max" else "hold", f"{path['slack']:+.3f}",
                                 f"{min(matches):+.3f}" if matches else "-", f"{path['start']} to {pin}"])
        lines += [f"Mode {mode}:", ""]
        lines += table(["Corner", "Pins", "Check", "Flat", "Sign-off", "Path"], rows)
    lines += ["Each path reads: the launch edge and the time at the start's clock pin or port, the arrival at "
              "the end, and the capture edge with its reference pin, adjustments and required time, all in ns. "
              "Each group's path is shown at the corner where its slack is least.", ""]
    for mode in MODES:
        title = f"Port paths, {mode}"
        lines += [title, "~" * len(title), ""]
        worst = {}
        for corner in CORNERS:
            for key, paths in flat[mode, corner][1].items():
                for path in paths:
                    name = (key, path["group"])
                    if name not in worst or path["slack"] < worst[name][1]["slack"]:
                        worst[name] = (corner, path)
        blocks = []
        for (group, kind), path_group in sorted(worst, key=lambda name: (list(GROUPS).index(name[0][0]), name[0][1])):
            corner, path = worst[(group, kind), path_group]
            blocks.append(path_block(f"{GROUPS[group]}, {'setup' if kind == 'max' else 'hold'}, {SHORT[corner]}:", path))
        lines += literal(blocks)

    # List the worst paths of each sign-off run
    for level, name in (("chip", "Chip"), ("partition", "Partition")):
        title = f"{name}: worst paths"
        lines += [title, "-" * len(title), ""]
        for mode in MODES:
            for corner in CORNERS:
                subtitle = f"{name}, {mode}, {corner}"
                lines += [subtitle, "~" * len(subtitle), ""]
                paths = runs[level, mode, corner][0]
                blocks = [path_block(f"{check} {rank}:", path) for kind, check in (("max", "Setup"), ("min", "Hold"))
                          for rank, path in enumerate(paths[kind][:3], 1)]
                lines += literal(blocks)
    write(arguments.out, lines)
    return arguments.out


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/signoff/aukiview")
    parser.add_argument("--partition", default="build/signoff/pe_array")
    parser.add_argument("--flat", default="build/reports/flat")
    parser.add_argument("--out", default="doc/reports/timing.rst")
    main("report_timing", lambda: build(parser.parse_args()))
