#!/usr/bin/env python3
# deliberate test bug: damages a placed DEF in one of four ways, for the floorplan check's faults
import re
import sys
from pathlib import Path

kind, path = sys.argv[1], Path(sys.argv[2])
text = path.read_text()

if kind == "turned-macro":
    # the first data bank turned by 90 degrees
    text, count = re.subn(r"(^\s*-\s+\S+\s+fakeram_256x128\b.*?\(\s*-?\d+\s+-?\d+\s*\)\s*)(N|S|FN|FS)\b", r"\1E", text, count=1, flags=re.M | re.S)
elif kind == "pin-on-west":
    # the first texel pin moved to the middle of the west edge
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*-?\d+\s+(-?\d+)\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M).groups()]
    middle = (die[0] + die[1]) // 2
    text, count = re.subn(r"(^\s*-\s+tx_data\[0\]\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+(\s*\))", rf"\g<1>0 {middle}\2", text, count=1, flags=re.M)
elif kind == "no-nets":
    # the netlist left out, as an interrupted write would
    text, count = re.subn(r"^NETS\s+\d+\s*;.*?^END NETS\s*$", "", text, count=1, flags=re.M | re.S)
elif kind == "all-slvt":
    # every regular-threshold cell swapped to its SLVT twin
    text, count = re.subn(r"(^\s*-\s+\S+\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)
    count = min(count, 1)
else:
    sys.exit(f"unknown fault {kind}")

if count != 1:
    sys.exit(f"{path}: nothing to damage for {kind}")
path.write_text(text)
