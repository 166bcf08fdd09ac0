#!/usr/bin/env python3
"""Clock report of a sign-off run."""

import argparse
import os
import re

from report_common import ReportError, figure, header, main, need, read_json, table, write

NUMBER = r"(-?\d+\.\d+)"


def read_check(log):
    """Give the figures of a scripts/check_clock.tcl log."""
    with open(need(log)) as handle:
        text = handle.read()

    def find(pattern, what):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{log} has no line with {what}")
        return match

    result = {
        "counts": find(r"^clock: (\d+) registers on clk and (\d+) on clk_div2, (\d+) of them in (\S+); "
                       r"(\d+) on other clocks left out$", "the register counts").groups(),
        "all": find(rf"^clock: registers from {NUMBER} ns \((\S+)\) to {NUMBER} ns \((\S+)\), mean {NUMBER} ns",
                    "the register range").groups(),
        "macro": find(rf"^clock: (\S+) at {NUMBER} ns, its internal clock at {NUMBER} ns, {NUMBER} ns ahead of "
                      rf"the mean register arrival \({NUMBER} ns planned\)", "the macro's clock pin").groups(),
        "insertion": find(rf"^clock: worst insertion {NUMBER} ns, limit {NUMBER} ns", "the insertion").groups(),
        "skew": find(rf"^clock: skew {NUMBER} ns, limit {NUMBER} ns", "the skew").groups(),
        "verdict": find(r"^(PASS|FAIL) check_clock: (.*)$", "a verdict").groups(),
        "generators": re.findall(r"^clock: (\S+) makes (\S+), left out as part of its path$", text, re.M),
        "sram": re.search(rf"^clock: (\d+) SRAM clock pins from {NUMBER} to {NUMBER} ns", text, re.M),
        "estimate": "(estimate)" in text,
    }
    result["groups"] = {}
    for match in re.finditer(rf"^clock: (\S+) +from {NUMBER} ns \((\S+)\) to {NUMBER} ns \((\S+)\), {NUMBER} ns apart",
                             text, re.M):
        result["groups"][match.group(1)] = match.groups()[1:]
    missing = {"clk", "clk_div2", "chip", "partition"} - set(result["groups"])
    if missing:
        raise ReportError(f"{log} gives no range for {', '.join(sorted(missing))}")
    return result


def build(arguments):
    chip, partition = arguments.chip, arguments.partition
    chip_path = os.path.join(chip, "report.json")
    partition_path = os.path.join(partition, "report.json")
    chip_report, partition_report = read_json(chip_path), read_json(partition_path)
    check = read_check(arguments.log)
    estimate = " (estimate)" if check["estimate"] else ""

    lines = header("scripts/report_clock.py", "Clocks", [chip, partition])
    clk, div2, inside, level, others = check["counts"]
    early, early_pin, late, late_pin, mean = check["all"]
    pin, pin_arrival, internal, ahead, planned = check["macro"]
    insertion, insertion_limit = check["insertion"]
    skew, skew_limit = check["skew"]
    verdict, verdict_text = check["verdict"]
    lines += [f"The clock from the CLK pad was traced flat through both levels by scripts/check_clock.sh, on the "
              f"sign-off runs' final netlists and slow-corner parasitics, in the func mode, with arrivals midway "
              f"between early and late{estimate}. It counts {clk} registers on clk and {div2} on clk_div2, "
              f"{inside} of them in {level}; {others} registers on other clocks are left out. "
              f"The check ended {verdict}: {verdict_text}.", ""]
    lines += table(["Figure", "Measured (ns)", "Limit (ns)"], [
        ["Insertion, the latest register or the macro's internal clock", insertion, insertion_limit],
        ["Skew over every register and the macro's internal clock", skew, skew_limit],
        ["Mean register arrival", mean, "-"],
        [f"Earliest register ({early_pin})", early, "-"],
        [f"Latest register ({late_pin})", late, "-"],
    ])

    # Show each clock and level
    rows = []
    for group, name in (("clk", "clk"), ("clk_div2", "clk_div2, the DOUT registers"),
                        ("chip", "Chip registers"), ("partition", f"Partition registers ({level})")):
        first, first_pin, last, last_pin, spread = check["groups"][group]
        rows.append([name, f"{first} ({first_pin})", f"{last} ({last_pin})", spread])
    lines += ["Ranges", "------", ""]
    lines += table(["Registers", "Earliest (ns)", "Latest (ns)", "Spread (ns)"], rows)
    for register, clock in check["generators"]:
        lines += [f"{register} makes {clock}, so it counts as part of that clock's path and the registers "
                  f"behind it are counted instead.", ""]

    lines += ["Pixel array and SRAMs", "---------------------", ""]
    lines += [f"The clock reaches {pin} at {pin_arrival} ns. With the macro's internal insertion of {planned} ns "
              f"its internal clock is at {internal} ns, {ahead} ns ahead of the mean register arrival, where "
              f"{planned} ns is planned; the skew above counts that internal clock as a register.", ""]
    if check["sram"]:
        count, first, last = check["sram"].groups()
        lines += [f"The {count} SRAM clock pins are reached from {first} to {last} ns. The tree clocks them "
                  f"early on purpose, and they are not counted in the skew.", ""]

    # Add the sign-off runs' own clock figures
    lines += ["Sign-off figures", "----------------", "",
              "Sign-off counts each level's own registers only (not the macros' pins nor the other level's "
              "registers). The mean arrivals of the chip run, in ns:", ""]
    rows = []
    for name in sorted(chip_report.get("figures", {})):
        match = re.match(r"clock_arrival_(\w+?)_(func|shift)_(\w+)_ns$", name)
        if match:
            rows.append([match.group(1), match.group(2), match.group(3), f"{figure(chip_report, name, chip_path):.3f}"])
    if not rows:
        raise ReportError(f"{chip_path} has no clock arrival figures")
    lines += table(["Clock", "Mode", "Corner", "Mean arrival (ns)"], rows)
    rows = []
    for name, report, path in (("Chip", chip_report, chip_path), ("Partition", partition_report, partition_path)):
        rows.append([name, f"{figure(report, 'clock_latency_ns', path):.3f}", f"{figure(report, 'clock_skew_ns', path):.3f}",
                     f"{figure(report, 'port_skew_ns', path):.3f}", f"{figure(report, 'clock_slew_ps', path):.1f}"])
    lines += table(["Level", "Latency (ns)", "Skew (ns)", "Port register skew (ns)", "Clock pin slew (ps)"], rows)
    clocks = chip_report.get("checks", {}).get("clocks")
    if not clocks or "items" not in clocks:
        raise ReportError(f"{chip_path} has no clocks check")
    failed = [item for item in clocks["items"] if item.get("status") != "pass"]
    lines += [f"The chip run's clocks check ended {clocks.get('status', '?')}" +
              (", with these items:" if failed else "."), ""]
    lines += [f"- {item['name']}: {item['status']}, {item.get('text', '')}" for item in failed]
    write(arguments.out, lines)
    return arguments.out


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/signoff/aukiview")
    parser.add_argument("--partition", default="build/signoff/pe_array")
    parser.add_argument("--log", default="build/reports/flat/clock.log")
    parser.add_argument("--out", default="doc/reports/clock.rst")
    main("report_clock", lambda: build(parser.parse_args()))
