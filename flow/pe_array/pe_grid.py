#!/usr/bin/env python3
"""PE grid check of a placed DEF"""

import argparse
import math
import re
import struct
import sys
import zlib

PE_NAME = re.compile(r"g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]\.")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    die = None
    rows = []
    pes = {}
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if match:
                    x, y, count, step = (int(value) for value in match.groups())
                    rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name = PE_NAME.search(match.group(1))
                if name:
                    key = (int(name.group(1)), int(name.group(2)))
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    pes.setdefault(key, []).append((x, y))
    if die is None or len(rows) < 2:
        sys.exit(f"pe grid: no die or rows in {path}")

    # Take the core from the rows, whose pitch gives the height of the last
    rows.sort(key=lambda row: row[1])
    height = rows[1][1] - rows[0][1]
    core = (min(row[0] for row in rows) / units, rows[0][1] / units,
            max(row[2] for row in rows) / units, (rows[-1][1] + height) / units)
    return units, die, core, pes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--picture")
    parser.add_argument("--report")
    parser.add_argument("--limit", type=float, default=0.5,
                        help="largest centroid offset, as a share of the PE pitch")
    arguments = parser.parse_args()

    # Read the PE cells
    units, die, core, pes = read_def(arguments.def_file)
    if len(pes) != 256:
        sys.exit(f"pe grid: found {len(pes)} PEs in {arguments.def_file}, not 256")
    left, bottom, right, top = core
    column_pitch = (right - left) / 16
    row_pitch = (top - bottom) / 16

    # Compare each PE's centroid with its grid cell, row 0 at the north
    lines = []
    offsets = []
    for (row, column), cells in sorted(pes.items()):
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        expected_x = left + (column + 0.5) * column_pitch
        expected_y = top - (row + 0.5) * row_pitch
        offset = max(abs(x - expected_x) / column_pitch, abs(y - expected_y) / row_pitch)
        offsets.append(offset)
        lines.append(f"{row:3d} {column:3d} {len(cells):5d} {x:9.1f} {y:9.1f} {offset:6.2f}")
    worst = max(offsets)
    inside = sum(offset <= 0.5 for offset in offsets)
    summary = (f"pe grid: {inside} of 256 PE centroids inside their grid cell, "
               f"worst offset {worst:.2f} of a pitch, mean {sum(offsets) / 256:.2f}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("row column cells x_um y_um offset\n")
            report.write("\n".join(lines) + "\n")
            report.write(summary + "\n")

    # Draw each PE's cells in a colour of its row and column parity
    if arguments.picture:
        scale = 1.0
        width = int(math.ceil((die[2] - die[0]) / units / scale))
        height = int(math.ceil((die[3] - die[1]) / units / scale))
        pixels = bytearray(width * height * 3)
        for (row, column), cells in pes.items():
            hue = (row * 7 + column * 3) % 16
            colour = (80 + 10 * hue, 255 - 10 * hue, 120 + 120 * ((row + column) % 2))
            for x, y in cells:
                for dx in range(-2, 3):
                    for dy in range(-1, 2):
                        px = min(width - 1, max(0, int(x / scale) + dx))
                        py = min(height - 1, max(0, height - 1 - int(y / scale) + dy))
                        pixels[3 * (py * width + px):3 * (py * width + px) + 3] = bytes(colour)
        write_png(arguments.picture, width, height, pixels)

    print(summary)
    if worst > arguments.limit:
        sys.exit(f"pe grid: FAIL, a PE lies {worst:.2f} of a pitch from its grid cell (limit {arguments.limit})")
    print("pe grid: PASS")


if __name__ == "__main__":
    main()
