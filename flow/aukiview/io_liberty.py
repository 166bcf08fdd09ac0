#!/usr/bin/env python3
# Pad Liberty for synthesis and sign-off
#
# Generates a run-time copy of the kit's pad Liberty under build/; nothing
# it writes is committed.

import sys


def drop_analog_arc(text):
    # The analog pad's pad pin has a timing arc to itself with 1,000 ns
    # delays. Synthesis reads the pin's function as a buffer and refuses the
    # delays, so that one timing group is dropped.
    cell = text.find("cell (sg13g2_IOPadAnalog)")
    pin = text.find("pin (pad)", cell)
    start = text.find("timing ()", pin)
    if min(cell, pin, start) < 0 or text.find("pin (", pin + 1, start) != -1:
        raise SystemExit("io_liberty: no timing group on the analog pad's pad pin")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[end + 1:]
    raise SystemExit("io_liberty: the analog pad's timing group does not close")


def drop_analog_function(text):
    # The same pin's function is the pin itself, which a gate-level
    # simulation builds as a wire driving itself, so it goes too.
    cell = text.find("cell (sg13g2_IOPadAnalog)")
    pin = text.find("pin (pad)", cell)
    line = text.find('function : "(pad)";', pin)
    if min(cell, pin, line) < 0 or text.find("pin (", pin + 1, line) != -1:
        raise SystemExit("io_liberty: no function on the analog pad's pad pin")
    return text[:line] + text[line + len('function : "(pad)";'):]


def analog_padres_input(text):
    # The padres pin stays open on this chip. As an inout pin it drives its
    # own 15 pF, and power analysis gives an open driver the default input
    # activity, 8.2 mW a pad at 3.3 V, so the copy declares it an input.
    cell = text.find("cell (sg13g2_IOPadAnalog)")
    pin = text.find("pin (padres)", cell)
    line = text.find("direction : inout;", pin)
    if min(cell, pin, line) < 0 or text.find("pin (", pin + 1, line) != -1:
        raise SystemExit("io_liberty: no direction on the analog pad's padres pin")
    return text[:line] + "direction : input;" + text[line + len("direction : inout;"):]


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--synthesis"]):
        raise SystemExit("usage: io_liberty.py KIT_LIBERTY OUT [--synthesis]")
    source, out = sys.argv[1:3]
    with open(source) as handle:
        copy = drop_analog_function(drop_analog_arc(handle.read()))
    if sys.argv[3:]:
        note = ""
    else:
        copy = analog_padres_input(copy)
        note = ", its padres pin an input"
    with open(out, "w") as handle:
        handle.write(copy)
    print(f"io_liberty: wrote {out} without the analog pad's pad-to-pad arc and function{note}")


if __name__ == "__main__":
    main()
