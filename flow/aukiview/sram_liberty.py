#!/usr/bin/env python3
# SRAM Liberty for the layout
#
# Generates a run-time copy of an SRAM view under build/; nothing it writes
# is committed.

import re
import sys

# The views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# capacitive load unit is the pF, while the delay tables reach 0.064 pF:
# the limit is 64 fF written in farads. Left as it is, repair buffers every
# read data pin in vain.
WRONG = re.compile(r'(max_capacitance\s*:\s*)"6\.4e-14"')


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    if "capacitive_load_unit            (1,pf)" not in text:
        raise SystemExit(f"sram_liberty: {source} does not count in pF")
    text, count = WRONG.subn(r'\g<1>0.064', text)
    if count != 1:
        raise SystemExit(f"sram_liberty: {count} read data limits in {source}, one expected")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"sram_liberty: wrote {target} with the read data limit at 0.064 pF")


if __name__ == "__main__":
    main()
