# Frozen-table exceptions from the ECO stage's list of swept cells

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: frozen_except.py SWEPT.txt CONFIG.toml")
swept_path, config_path = sys.argv[1:]
names = [line.strip() for line in open(swept_path) if line.strip()]
if not names:
    sys.exit(f"frozen_except: no swept cells in {swept_path}")

# Replace the except list of the [frozen] table
config = open(config_path).read()
quoted = ", ".join(f'"{name}"' for name in sorted(set(names)))
lines = []
line = "except = ["
for item in quoted.split(", "):
    if len(line) + len(item) > 76:
        lines.append(line.rstrip())
        line = "    "
    line += item + ", "
lines.append(line.rstrip(", ") + "]")
pattern = re.compile(r"^except = \[.*?\]$", re.S | re.M)
if len(pattern.findall(config)) != 1:
    sys.exit(f"frozen_except: no single except list in {config_path}")
config = pattern.sub(lambda match: "\n".join(lines), config)
open(config_path, "w").write(config)
print(f"frozen_except: {len(set(names))} swept cells listed in {config_path}")
