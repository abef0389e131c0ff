#!/usr/bin/env python3
# deliberate test bug: leaves the scan input of one flip-flop unconnected, the given number of
# flip-flops back from the end of a chain, for the scan shift check's faults
import re
import sys
from pathlib import Path

path, chain, depth = Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3])
text = path.read_text()

instances = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    for output in ("Y", "QN"):
        if output in pins:
            instances[pins[output]] = (match, pins)

net = f"scan_out[{chain}]"
flops = 0
while True:
    if net not in instances:
        sys.exit(f"{path}: no cell drives {net}")
    match, pins = instances[net]
    if "SI" in pins:
        flops += 1
        if flops == depth:
            break
        net = pins["SI"]
    elif "A" in pins:
        net = pins["A"]
    else:
        sys.exit(f"{path}: {net} is driven by {match.group(1)}")

statement = match.group(0)
cut = re.sub(r"\.SI\([^()]*\)", ".SI()", statement, count=1)
path.write_text(text[:match.start()] + cut + text[match.end():])
print(f"{path}: the scan input of {match.group(2).strip()} is cut, {depth} flip-flops before scan_out[{chain}]")
