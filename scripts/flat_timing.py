#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
LEVELS = ("tl1", "tl1_bank", "tl1_tag")
PARTITIONS = {
    "u_bank0": "tl1_bank",
    "u_bank1": "tl1_bank",
    "u_bank2": "tl1_bank",
    "u_bank3": "tl1_bank",
    "u_tag": "tl1_tag",
}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
OPEN_SCRIPT = "scripts/flat_open.tcl"
TIMING_SCRIPT = "scripts/flat_timing.tcl"

# signoff copies the kit's sequential libraries without the condition on the clock gates' falling arc,
# since a gate held open would otherwise pass no rising edge and leave its registers untimed
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
CELL_DERATE = re.compile(r"^set_timing_derate\s+-cell_delay\b.*$", re.M)
BLACK_BOX = re.compile(r"module (\S+) not found")


class Failure(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def level_dir(level, rev, build=BUILD):
    return build / ("common" if level == "tl1_tag" else rev) / level


def run_name(level, rev):
    """The name of a level's sign-off configuration, which names the folder of its whole run."""
    config = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    return config.get("name", level).replace("$rev", rev)


def platform(expression):
    result = subprocess.run(["tclsh"], input=f"source flow/platform.tcl\nputs [concat {expression}]\n",
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"flow/platform.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


class Design:
    """The netlists and the router's parasitics of one level's final stage, flat with its partitions for the top."""

    def __init__(self, rev, level, trial=False, build=BUILD, constraints=ROOT / "constraints"):
        self.rev = rev
        self.top = level
        self.build = build
        self.constraints = constraints
        self.netlists = []
        self.parasitics = []
        self.missing = []
        self.notes = []
        self.stand_ins = []
        instances = [("", level)] + (list(PARTITIONS.items()) if level == "tl1" else [])
        routed = {}
        for name in dict.fromkeys(name for _, name in instances):
            routed[name] = self.netlist(name, trial)
        for path, name in instances:
            spef = level_dir(name, rev, build) / "6_final.spef"
            if not spef.is_file():
                if spef not in self.missing:
                    self.missing.append(spef)
            elif routed[name]:
                self.parasitics.append((path, spef))
        self.partition_levels = sorted({name for _, name in instances[1:]})
        for mode in MODES:
            for name in [level] + self.partition_levels:
                sdc = constraints / f"{name}.{mode}.sdc"
                if not sdc.is_file():
                    self.missing.append(sdc)

    def netlist(self, name, trial):
        folder = level_dir(name, self.rev, self.build)
        netlist, spef, stamp = folder / "6_final.v", folder / "6_final.spef", folder / "stamps" / "6_final.sha256"
        if netlist.is_file():
            self.netlists.append(netlist)
            if not stamp.is_file():
                self.missing.append(f"{shown(stamp)} (the final stage has not finished)")
            elif spef.is_file() and spef.stat().st_mtime < netlist.stat().st_mtime:
                self.missing.append(f"{shown(spef)} older than {shown(netlist)} (the final stage has not finished)")
            placed = folder / "3_place.odb"
            if placed.is_file() and placed.stat().st_mtime > netlist.stat().st_mtime:
                self.notes.append(f"{shown(netlist)} predates {shown(placed)}: the routed database is not the present placement's")
            return True
        self.missing.append(netlist)
        placed = folder / "3_place.v"
        if trial and placed.is_file():
            self.netlists.append(placed)
            self.stand_ins.append(placed)
        return False

    def sdc(self, mode):
        return self.constraints / f"{self.top}.{mode}.sdc"

    def derates(self, mode):
        lines = []
        for name in self.partition_levels:
            lines += CELL_DERATE.findall((self.constraints / f"{name}.{mode}.sdc").read_text())
        return lines

    def parasitics_at(self, corner):
        return self.parasitics

    def inputs(self):
        return self.netlists + [spef for _, spef in self.parasitics] + [self.sdc(mode) for mode in MODES]

    def prepare(self, folder):
        """Copies of the netlists without the fill and tap cells, which carry no signal and most of the instances."""
        self.stamps = {path: path.stat().st_mtime for path in self.inputs()}
        physical = "|".join(re.escape(name) for name in sorted(physical_cells()))
        unconnected = re.compile(rf"^\s*(?:{physical})\s+\S+\s*\(\s*\);\s*\n", re.M)
        folder.mkdir(parents=True, exist_ok=True)
        self.read_netlists = []
        for index, netlist in enumerate(self.netlists):
            copy = folder / f"{index}_{netlist.parent.name}.v"
            copy.write_text(unconnected.sub("", netlist.read_text()))
            self.read_netlists.append(copy)

    def changed(self):
        return [shown(path) for path, stamp in self.stamps.items()
                if not path.is_file() or path.stat().st_mtime != stamp]


class SignoffDesign(Design):
    """What the levels' whole sign-off runs wrote, flat with the partitions for the top: each run's
    OUT/layout/final.v and OUT/parasitics/CORNER.spef, as 'signoff help levels' names them."""

    def __init__(self, rev, level, corners, build=BUILD, constraints=ROOT / "constraints"):
        self.rev = rev
        self.top = level
        self.build = build
        self.constraints = constraints
        self.netlists = []
        self.corner_parasitics = {corner: [] for corner in corners}
        self.missing = []
        instances = [("", level)] + (list(PARTITIONS.items()) if level == "tl1" else [])
        runs = {name: build / "signoff" / run_name(name, rev) for _, name in instances}
        self.runs = list(runs.values())
        for name in runs:
            netlist = runs[name] / "layout" / "final.v"
            layout = level_dir(name, rev, build) / "6_final.def"
            for path in (netlist, layout):
                if not path.is_file():
                    self.missing.append(path)
            if netlist.is_file():
                self.netlists.append(netlist)
                if layout.is_file() and netlist.stat().st_mtime < layout.stat().st_mtime:
                    self.missing.append(f"a sign-off run of {shown(layout)}, which is newer than {shown(netlist)}")
        for corner in corners:
            for path, name in instances:
                spef = runs[name] / "parasitics" / f"{corner}.spef"
                if spef.is_file():
                    self.corner_parasitics[corner].append((path, spef))
                elif spef not in self.missing:
                    self.missing.append(spef)
        self.partition_levels = sorted({name for _, name in instances[1:]})
        for mode in MODES:
            for name in [level] + self.partition_levels:
                sdc = constraints / f"{name}.{mode}.sdc"
                if not sdc.is_file():
                    self.missing.append(sdc)

    def parasitics_at(self, corner):
        return self.corner_parasitics[corner]

    def inputs(self):
        spefs = [spef for entries in self.corner_parasitics.values() for _, spef in entries]
        return self.netlists + spefs + [self.sdc(mode) for mode in MODES]

    def prepare(self, folder):
        """The runs wrote their netlists without fill and tap cells, so they are read as they are."""
        self.stamps = {path: path.stat().st_mtime for path in self.inputs()}
        self.read_netlists = list(self.netlists)


def corner_libs(corner, folder):
    """The kit's and the memories' Liberty at one corner, with the clock gates' arcs as signoff reads them."""
    libs = []
    for name in platform(f"$cell_libs({corner}) $macro_libs"):
        path = Path(name)
        if not path.is_file():
            raise Failure(f"missing library {name}")
        if path.suffix == ".lib":
            text, count = GATE_CONDITION.subn(r"\1", path.read_text(errors="replace"))
            if count:
                folder.mkdir(parents=True, exist_ok=True)
                path = folder / path.name
                if not path.is_file() or path.read_text(errors="replace") != text:
                    path.write_text(text)
        libs.append(path)
    return libs


def physical_cells():
    return set(platform("$tap_cell $fill_cells"))


def run_session(design, mode, corner, folder, check_script, threads, libs, preamble=""):
    """One sta session at one corner and mode; returns the facts that the scripts print and the log."""
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "session.tcl"
    lines = [
        f"set flat_top {design.top}",
        f"set flat_libs [list {tcl_list(libs)}]",
        f"set flat_netlists [list {tcl_list(design.read_netlists)}]",
        f"set flat_parasitics [list {' '.join('{' + tcl_list(entry) + '}' for entry in design.parasitics_at(corner))}]",
        f"set flat_sdc {{{shown(design.sdc(mode))}}}",
        f"set flat_derates [list {tcl_list(design.derates(mode))}]",
        f"set flat_out {{{folder}}}",
        preamble,
        f"source {OPEN_SCRIPT}",
        f"source {check_script}",
    ]
    script.write_text("\n".join(line for line in lines if line) + "\n")
    log = folder / "sta.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    facts = {}
    for line in text.splitlines():
        if line.startswith("flat: "):
            words = line.split()[1:]
            facts.setdefault(words[0], []).append(words[1:])
    problems = []
    changed = design.changed()
    if changed:
        problems.append(f"{', '.join(changed)} changed while the check ran")
    if result.returncode != 0 or "end" not in facts:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        problems.append(f"sta stopped (exit {result.returncode}): {errors[0] if errors else 'no closing line'}; see {shown(log)}")
    unknown = sorted(set(BLACK_BOX.findall(text)) - physical_cells())
    if unknown:
        problems.append(f"no netlist or library defines {', '.join(unknown)}")
    if "annotation" in facts:
        files, unannotated, partial = (int(word) for word in facts["annotation"][0][:3])
        if files and (unannotated or partial):
            problems.append(f"{unannotated} nets without parasitics and {partial} partly without")
    elif not problems:
        problems.append(f"no parasitic annotation figure in {shown(log)}")
    return facts, problems, time.time() - start


def judge(facts):
    """The figures of one session and what fails in them."""
    figures, problems = {}, []
    for check in ("setup", "hold"):
        rows = facts.get(check)
        if not rows:
            problems.append(f"no {check} figure in the output")
            continue
        words = rows[0]
        if words[0] == "none":
            problems.append(f"no path is timed for {check}")
            continue
        try:
            slack, total, missing = float(words[0]), float(words[1]), int(words[2])
        except (ValueError, IndexError):
            problems.append(f"unparsed {check} line: {' '.join(words)}")
            continue
        start, end = (words[3:5] + ["?", "?"])[:2]
        figures[check] = (slack, total, missing, start, end)
        if slack < 0:
            problems.append(f"{check} {slack:.1f} ps at {end} from {start}; {missing} endpoints miss, {total:.1f} ps in all")
    rows = facts.get("constraints")
    if not rows:
        problems.append("no constraint check in the output")
    elif rows[0][0] != "0":
        problems.append(f"check_setup: {' '.join(rows[0][1:])}")
    return figures, problems


def run_sessions(design, modes, corners, folder, check_script, threads, jobs, preamble=""):
    """Every mode at every corner, a session each and up to jobs at once; results in the order asked."""
    libs = {corner: corner_libs(corner, BUILD / "flat" / "lib") for corner in corners}
    design.prepare(folder / "netlist")
    plan = [(mode, corner) for mode in modes for corner in corners]

    def one(entry):
        mode, corner = entry
        print(f"{design.top} {design.rev}: {mode} {corner} started", flush=True)
        return run_session(design, mode, corner, folder / f"{mode}_{corner}", check_script, threads, libs[corner],
                           preamble)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, plan))
    return [(mode, corner, *result) for (mode, corner), result in zip(plan, results)]


def main():
    parser = argparse.ArgumentParser(description="setup and hold of the top with its partitions, flat, one corner a session, "
                                     "on the netlists and parasitics of the levels' whole sign-off runs")
    parser.add_argument("--rev", required=True, choices=("base", "final"))
    parser.add_argument("--level", default="tl1", choices=LEVELS, help="tl1 with its partitions, or one level alone")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, each taking up to 7 GB at the top")
    parser.add_argument("--out", default="build/flat", help="results go to OUT/REV, or OUT/REV/LEVEL for one level")
    parser.add_argument("--build", default="build",
                        help="the build folder that holds the levels and, under signoff/, their whole sign-off runs")
    parser.add_argument("--constraints", default="constraints", help="the folder of the levels' SDC files")
    args = parser.parse_args()

    folder = ROOT / args.out / args.rev
    if args.level != "tl1":
        folder = folder / args.level
    folder.mkdir(parents=True, exist_ok=True)
    design = SignoffDesign(args.rev, args.level, args.corners, ROOT / args.build, ROOT / args.constraints)
    summary = [f"flat timing of {args.level} {args.rev}, ps; setup and hold at every corner, clocks propagated",
               f"netlists and parasitics of {', '.join(shown(run) for run in design.runs)}"]
    failures = [f"missing {shown(item) if isinstance(item, Path) else item}" for item in design.missing]
    for item in failures:
        print(f"FAIL  {item}")
    if failures:
        summary += [f"FAIL  {item}" for item in failures]
        (folder / "summary.txt").write_text("\n".join(summary) + "\n")
        print(f"FLAT TIMING FAIL: {len(failures)} inputs missing")
        return 1

    rows = []
    try:
        results = run_sessions(design, args.modes, args.corners, folder, TIMING_SCRIPT, args.threads, args.jobs)
    except (Failure, OSError) as error:
        failures.append(str(error))
        results = []
    for mode, corner, facts, problems, seconds in results:
        figures, found = judge(facts) if not problems else ({}, [])
        problems += found
        setup, hold = figures.get("setup"), figures.get("hold")
        rows.append((mode, corner, setup, hold, "fail" if problems else "pass", seconds))
        for problem in problems:
            failures.append(f"{mode} {corner}: {problem}")
            print(f"FAIL  {mode} {corner}: {problem}")
        if not problems:
            print(f"PASS  {mode} {corner}: setup {setup[0]:.1f} ps, hold {hold[0]:.1f} ps ({seconds:.0f} s)")

    def cell(figure, index):
        return "-" if figure is None else f"{figure[index]:.1f}"

    summary.append(f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'setup_tns':>10} {'hold_tns':>10} {'misses':>7}  result")
    for mode, corner, setup, hold, result, seconds in rows:
        misses = sum(figure[2] for figure in (setup, hold) if figure)
        summary.append(f"{mode:<6} {corner:<6} {cell(setup, 0):>8} {cell(hold, 0):>8} {cell(setup, 1):>10} "
                       f"{cell(hold, 1):>10} {misses:>7}  {result}")
    summary += [f"FAIL  {item}" for item in failures]
    verdict = "FAIL" if failures else "PASS"
    summary.append(f"FLAT TIMING {verdict}: {len(rows)} sessions, {len(failures)} failures")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"FLAT TIMING {verdict}: {len(rows)} sessions, {len(failures)} failures; see {shown(folder / 'summary.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
