#!/usr/bin/env python3
# deliberate test bug: lays out the flat timing inputs, damaged in one of several ways, in a folder of its own
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from flat_timing import CORNERS, run_name

ROUTED = ["6_final.v", "6_final.spef", "stamps/6_final.sha256"]
SIGNED = ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in CORNERS]

kind, level, rev, out = sys.argv[1], sys.argv[2], sys.argv[3], Path(sys.argv[4])
shutil.rmtree(out, ignore_errors=True)
constraints = out / "constraints"
constraints.mkdir(parents=True)
for sdc in Path("constraints").glob("*.sdc"):
    shutil.copy(sdc, constraints / sdc.name)


def link(source, folder, files):
    """Links to built files, which are left as they are."""
    for file in files:
        if not (source / file).is_file():
            sys.exit(f"{source / file}: not built, so there is nothing to damage")
        (folder / file).parent.mkdir(parents=True, exist_ok=True)
        (folder / file).symlink_to((source / file).resolve())


def lay(name, files):
    """A level's routed files from the flow."""
    part = Path("common" if name == "tl1_tag" else rev) / name
    link(Path("build") / part, out / "build" / part, files)


def lay_run(name, files):
    """A level's layout, and files of its whole sign-off run."""
    lay(name, ["6_final.def"])
    part = Path("signoff") / run_name(name, rev)
    link(Path("build") / part, out / "build" / part, files)


count = 1
if kind == "no-signoff-run":
    # the layout without its sign-off run
    lay(level, ["6_final.def"])
elif kind == "no-parasitics":
    # the sign-off run's netlist without its parasitics at SS
    lay_run(level, [name for name in SIGNED if name != "parasitics/SS.spef"])
elif kind == "old-signoff-run":
    # a layout written after its sign-off run
    lay_run(level, SIGNED)
    part = Path("common" if level == "tl1_tag" else rev) / level
    (out / "build" / part / "6_final.def").unlink()
    (out / "build" / part / "6_final.def").write_text("")
elif kind == "short-period":
    # the core clock at 150 ps, which no path of the level can meet
    lay_run(level, SIGNED)
    path = constraints / f"{level}.func.sdc"
    text, count = re.subn(r"^set period \d+$", "set period 150", path.read_text(), count=1, flags=re.M)
    path.write_text(text)
elif kind == "no-output-delay":
    # the texel bus left without an output delay, so that its ports are unconstrained endpoints
    lay_run(level, SIGNED)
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
