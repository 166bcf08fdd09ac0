#!/usr/bin/env python3
"""Static IR drop report of a sign-off run."""

import argparse
import csv
import glob
import os
import re

from report_common import ReportError, header, main, need, table, write

CORE_RAILS = ["VDD", "VSS"]
SHARES = {"chip": 2.0, "partition": 1.0}
RAIL_LIMIT = 3.0


def log_value(text, name, path):
    match = re.search(rf"^{name}\s*:\s*(-?[\d.]+e[-+]\d+)", text, re.M)
    if not match:
        raise ReportError(f"{path} has no line '{name}'")
    return float(match.group(1))


def read_rail(folder, rail):
    """Give the worst node of a rail and the figures of its log."""
    log = need(os.path.join(folder, "ir", f"{rail}.log"))
    with open(log) as handle:
        text = handle.read()
    supply = log_value(text, "Supply voltage", log)
    logged_drop = log_value(text, "Worstcase IR drop", log)
    power = log_value(text, "Total power", log)
    voltages = need(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
    worst = None
    with open(voltages, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not columns <= set(reader.fieldnames or []):
            raise ReportError(f"{voltages} lacks the columns {', '.join(sorted(columns))}")
        for number, row in enumerate(reader, 2):
            try:
                drop = abs(float(row["Voltage"]) - supply)
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                raise ReportError(f"{voltages}:{number}: a line that cannot be read") from None
            # Rank a filler below a cell of the same drop to within 1 uV,
            # so that the location names a cell that draws current.
            rank = (round(drop * 1e6), not row["Instance"].startswith("FILLER_"))
            if worst is None or rank > worst["rank"]:
                worst = {"rank": rank, "drop": drop, "instance": row["Instance"], "terminal": row["Terminal"],
                         "layer": row["Layer"], "x": x, "y": y}
    if worst is None:
        raise ReportError(f"{voltages} holds no node")
    # The log rounds to three digits, so only a larger difference stops the report.
    if abs(worst["drop"] - logged_drop) > max(1e-5, 0.01 * logged_drop):
        raise ReportError(f"{voltages}: worst drop {worst['drop'] * 1e3:.3f} mV, where {log} gives "
                          f"{logged_drop * 1e3:.3f} mV")
    worst.update(supply=supply, power=power)
    return worst


def build(arguments):
    levels = {"chip": arguments.chip, "partition": arguments.partition}
    rails = {(level, rail): read_rail(folder, rail) for level, folder in levels.items() for rail in CORE_RAILS}
    core_supply = rails["chip", "VDD"]["supply"]
    if core_supply <= 0 or abs(rails["partition", "VDD"]["supply"] - core_supply) > 1e-6:
        raise ReportError("the two levels' VDD logs give different or no supply voltages")

    lines = header("scripts/report_ir.py", "Static IR drop", [arguments.chip, arguments.partition])
    lines += [f"Sign-off's static analysis at the power of the workload, with each level fed at its own pins "
              f"(the chip at its pads, the partition at its TopMetal1 supply pins). A drop is counted against "
              f"the core supply of {core_supply:.2f} V on both rails. The partition's locations are in its own "
              f"coordinates.", ""]
    rows = []
    for (level, rail), worst in rails.items():
        percent = 100 * worst["drop"] / core_supply
        rows.append([level, rail, f"{worst['drop'] * 1e3:.3f}", f"{percent:.3f}",
                     f"{SHARES[level]:.1f}, {'met' if percent <= SHARES[level] else 'missed'}",
                     f"{worst['instance']}/{worst['terminal']} on {worst['layer']} at "
                     f"({worst['x']:.2f}, {worst['y']:.2f}) um", f"{worst['power'] * 1e3:.1f}"])
    lines += table(["Level", "Rail", "Drop (mV)", "Drop (%)", "Share (%)", "Worst location",
                    "Power analysed (mW)"], rows)

    lines += ["Per rail", "--------", "",
              f"The drops of the two levels add up, since the partition's pins sit on the chip's grid. Each rail "
              f"is held to {RAIL_LIMIT:.0f}% in all, shared as {SHARES['chip']:.1f}% for the chip and "
              f"{SHARES['partition']:.1f}% for the partition.", ""]
    rows = []
    for rail in CORE_RAILS:
        total = sum(rails[level, rail]["drop"] for level in levels)
        percent = 100 * total / core_supply
        rows.append([rail, f"{total * 1e3:.3f}", f"{percent:.3f}", f"{RAIL_LIMIT:.1f}",
                     "met" if percent <= RAIL_LIMIT else "missed"])
    lines += table(["Rail", "Chip and partition (mV)", "Chip and partition (%)", "Limit (%)", "Verdict"], rows)

    # Add the sensor supplies of the chip run
    sensor = sorted(os.path.basename(path).split(".")[0]
                    for path in glob.glob(os.path.join(arguments.chip, "ir", "*.voltage.csv")))
    sensor = [rail for rail in sensor if rail not in CORE_RAILS]
    if sensor:
        lines += ["Sensor supplies", "---------------", "",
                  "Sign-off also analyses the sensor rails of the chip, each fed at the strap points of its pads "
                  "and loaded only by what the pixel array's views state, so these drops are estimates.", ""]
        rows = []
        for rail in sensor:
            worst = read_rail(arguments.chip, rail)
            rows.append([rail, f"{worst['drop'] * 1e3:.4f}", f"{worst['instance']}/{worst['terminal']} at "
                         f"({worst['x']:.2f}, {worst['y']:.2f}) um", f"{worst['power'] * 1e3:.3f}"])
        lines += table(["Rail", "Drop (mV)", "Worst location", "Power (mW)"], rows)
    write(arguments.out, lines)
    return arguments.out


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/signoff/aukiview")
    parser.add_argument("--partition", default="build/signoff/pe_array")
    parser.add_argument("--out", default="doc/reports/ir.rst")
    main("report_ir", lambda: build(parser.parse_args()))
