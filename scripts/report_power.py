#!/usr/bin/env python3
"""Power report of a sign-off run."""

import argparse
import csv
import os
import tomllib

from report_common import ReportError, figure, header, main, need, read_json, table, write

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Logic"),
    ("macro_power_mw", "Macros"),
    ("pad_power_mw", "Pads"),
]


def classify(instance, cell):
    if cell == "sg13g2_IOPadAnalog":
        return "Analog pads (AVDD, AVSS, VRST)"
    if cell in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        return "Supply pads"
    if cell.startswith("sg13g2_IOPadOut"):
        return "Output pads"
    if cell.startswith("sg13g2_IOPad"):
        return "Input pads"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell == "pixel_array":
        return f"{instance} ({cell})"
    return None


def read_instances(path):
    """Sum the instances' power by kind, in mW."""
    sums, counts, total = {}, {}, 0.0
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
            raise ReportError(f"{path} lacks the columns instance, cell and total_w")
        for number, row in enumerate(reader, 2):
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{number}: a line that cannot be read") from None
            total += power
            kind = classify(row["instance"], row["cell"])
            if kind:
                sums[kind] = sums.get(kind, 0.0) + power
                counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        raise ReportError(f"{path} holds no pad or macro")
    return sums, counts, total


def build(arguments):
    chip, partition = arguments.chip, arguments.partition
    chip_path, partition_path = os.path.join(chip, "report.json"), os.path.join(partition, "report.json")
    chip_report, partition_report = read_json(chip_path), read_json(partition_path)
    lines = header("scripts/report_power.py", "Power", [chip, partition])

    power = chip_report.get("checks", {}).get("power")
    if not power or not power.get("items"):
        raise ReportError(f"{chip_path} has no power check")
    setting = next((item["text"] for item in power["items"] if item.get("name") == "total"), None)
    if setting is None:
        raise ReportError(f"{chip_path} has no power item 'total'")
    workload = figure(chip_report, "workload_ns", chip_path)
    lines += [f"Sign-off's power of the final netlists with their parasitics, on the chip bench's workload "
              f"({workload / 1e6:.3f} ms simulated). The chip run gives: {setting}.", ""]

    # Tabulate both runs' figures
    rows = []
    for name, label in FIGURES:
        rows.append([label, f"{figure(chip_report, name, chip_path):.3f}",
                     f"{figure(partition_report, name, partition_path):.3f}"])
    rows.append(["Energy of the workload (uJ)", f"{figure(chip_report, 'workload_energy_nj', chip_path) / 1e3:.1f}",
                 f"{figure(partition_report, 'workload_energy_nj', partition_path) / 1e3:.1f}"])
    lines += table(["Figure (mW)", "Chip", "Partition"], rows)

    # Break the chip's pads and macros down by instance
    sums, counts, instances = read_instances(os.path.join(chip, "power", "instances.tsv"))
    chip_total = figure(chip_report, "power_mw", chip_path)
    partition_total = figure(partition_report, "power_mw", partition_path)
    lines += ["Pads and macros", "---------------", ""]
    if abs(instances + partition_total - chip_total) < 0.05:
        lines += [f"The chip's total is the sum of its instances, {instances:.2f} mW, and the partition's "
                  f"{partition_total:.2f} mW from its own run. By kind:", ""]
    else:
        lines += [f"The chip's instances sum to {instances:.2f} mW, which with the partition's {partition_total:.2f} mW "
                  f"differs from the chip's total of {chip_total:.2f} mW by {chip_total - instances - partition_total:.2f} mW. "
                  f"By kind:", ""]
    lines += table(["Instances", "Count", "Power (mW)"],
                   [[kind, str(counts[kind]), f"{sums[kind]:.3f}"] for kind in sorted(sums)])
    analog = sums.get("Analog pads (AVDD, AVSS, VRST)", 0.0)
    if analog > 0.1:
        lines += [f"The analog pads carry only the sensor supplies, yet sign-off gives them {analog:.1f} mW of "
                  f"switching power, most of the pad figure. This share is listed as sign-off reports it and is "
                  f"not explained here.", ""]

    # Compare the pixel array with the locked limits
    pixel = next((value for kind, value in sums.items() if kind.endswith("(pixel_array)")), None)
    limits_path = need(arguments.limits)
    with open(limits_path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{limits_path}: {error}") from None
    stated = limits.get("power", {}).get("macro_mw", {}).get("pixel_array")
    notes = power.get("notes", [])
    if notes:
        lines += ["Sign-off's notes on these figures:", ""]
        lines += [f"- {note[0].upper()}{note[1:]}." for note in notes]
        lines += [""]
    if pixel is not None and stated is not None and pixel < 0.5 * stated:
        lines += [f"The pixel array counts {pixel:.3f} mW here, where the chip's locked limits now give its "
                  f"readout draw as {stated} mW, which a run on those limits adds to the total.", ""]
    write(arguments.out, lines)
    return arguments.out


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/signoff/aukiview")
    parser.add_argument("--partition", default="build/signoff/pe_array")
    parser.add_argument("--limits", default="signoff/aukiview.limits.toml")
    parser.add_argument("--out", default="doc/reports/power.rst")
    main("report_power", lambda: build(parser.parse_args()))
