#!/usr/bin/env python3
# deliberate test bug: turns the first AND or OR gate before the data pin of the given register
# into the other, for the equivalence run's faults
import re
import sys
from pathlib import Path

path, register = Path(sys.argv[1]), sys.argv[2]
text = path.read_text()

instances = {}
drivers = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    instances[match.group(2).strip().lstrip("\\")] = (match, pins)
    for output in ("Y", "QN"):
        if output in pins:
            drivers[pins[output]] = (match, pins)

if register not in instances:
    sys.exit(f"{path}: no instance {register}")
net = instances[register][1]["D"]
while True:
    if net not in drivers:
        sys.exit(f"{path}: no cell drives {net}")
    match, pins = drivers[net]
    cell = match.group(1)
    if re.match(r"(AND|OR)\d", cell):
        break
    if not cell.startswith(("BUF", "INV")):
        sys.exit(f"{path}: {net} is driven by {cell}")
    net = pins["A"]

swapped = "OR" + cell[3:] if cell.startswith("AND") else "AND" + cell[2:]
statement = match.group(0).replace(cell, swapped, 1)
path.write_text(text[:match.start()] + statement + text[match.end():])
print(f"{path}: {match.group(2).strip()} before {register} turned from {cell} into {swapped}")
