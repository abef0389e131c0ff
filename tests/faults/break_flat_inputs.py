#!/usr/bin/env python3
# deliberate test bug: lays out the flat timing inputs, damaged in one of four ways, in a folder of its own
import re
import shutil
import sys
from pathlib import Path

ROUTED = ["6_final.v", "6_final.spef", "stamps/6_final.sha256"]

kind, level, rev, out = sys.argv[1], sys.argv[2], sys.argv[3], Path(sys.argv[4])
shutil.rmtree(out, ignore_errors=True)
constraints = out / "constraints"
constraints.mkdir(parents=True)
for sdc in Path("constraints").glob("*.sdc"):
    shutil.copy(sdc, constraints / sdc.name)


def lay(name, files):
    """Links to a level's built files, which are left as they are."""
    source = Path("build") / ("common" if name == "tl1_tag" else rev) / name
    folder = out / "build" / ("common" if name == "tl1_tag" else rev) / name
    (folder / "stamps").mkdir(parents=True)
    for file in files:
        if not (source / file).is_file():
            sys.exit(f"{source / file}: not built, so there is nothing to damage")
        (folder / file).symlink_to((source / file).resolve())


count = 1
if kind == "no-spef":
    # the level's parasitics left out
    lay(level, [name for name in ROUTED if not name.endswith(".spef")])
elif kind == "short-period":
    # the core clock at 150 ps, which no path of the level can meet
    lay(level, ROUTED)
    path = constraints / f"{level}.func.sdc"
    text, count = re.subn(r"^set period \d+$", "set period 150", path.read_text(), count=1, flags=re.M)
    path.write_text(text)
elif kind == "no-output-delay":
    # the texel bus left without an output delay, so that its ports are unconstrained endpoints
    lay(level, ROUTED)
    path = constraints / f"{level}.func.sdc"
    text, count = re.subn(r"^set_output_delay .*\[get_ports tx_\*\]\n", "", path.read_text(), flags=re.M)
    count = min(count, 1)
    path.write_text(text)
elif kind == "unbuilt-tree":
    # the routed partitions under the top's placed netlist, whose clock has no tree yet
    lay("tl1_bank", ROUTED)
    lay("tl1_tag", ROUTED)
    lay("tl1", ["3_place.v"])
else:
    sys.exit(f"unknown fault {kind}")

if count != 1:
    sys.exit(f"{level}: nothing to damage for {kind}")
