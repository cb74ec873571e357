# Netlist with one gate inverted

import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

# Find the buffer or inverter that drives the port
pattern = re.compile(r"\b(BUF|INV)(x\d+)(_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
match = pattern.search(text)
if not match:
    sys.exit(f"eqcheck: no buffer or inverter drives {port} in {source}")

# Swap its function, keeping its size and threshold
kind, size, flavour, rest = match.groups()
swapped = {"BUF": "INV", "INV": "BUF"}[kind]
text = text[:match.start()] + swapped + size + flavour + rest + text[match.end():]
open(target, "w").write(text)
print(f"eqcheck: the {kind}{size}{flavour} on {port} is now {swapped}{size}{flavour} in {target}")
