#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import flat_timing
from flat_timing import PARTITIONS, ROOT, Design, Failure, run_sessions, shown

SKEW_SCRIPT = "scripts/port_skew.tcl"
LIMITS = ROOT / "signoff" / "tl1.limits.toml"


def skew_bar(limits, clock, mode):
    """Signoff's bar on port registers ('signoff help timing', clocks): a share of the period, or a floor if larger."""
    entries = [entry for entry in limits.get("timing", {}).get("clock", []) if mode in entry.get("modes", [mode])]
    named = [entry for entry in entries if entry["name"] == clock]
    matched = named or [entry for entry in entries if fnmatch.fnmatchcase(clock, entry["name"])]
    if not matched or "period_ns" not in matched[0]:
        raise Failure(f"{shown(LIMITS)} gives no period for {clock} in {mode}")
    share, least = (0.05, 30.0) if limits.get("kit") == "asap7" else (0.03, 500.0)
    return max(share * 1000.0 * matched[0]["period_ns"], least)


def read_table(path):
    """{partition pin: {side: {register: (kind, clock, ps)}}} from the session's table."""
    sides = defaultdict(lambda: {"launch": {}, "capture": {}})
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if len(words) < 4:
            raise Failure(f"unparsed line in {shown(path)}: {line}")
        pin, side, register, kind = words[:4]
        clock, time = (words[4], float(words[5])) if len(words) >= 6 else (None, None)
        sides[pin][side][register] = (kind, clock, time)
    return sides


def measure(sides):
    """Each pin's widest launch-to-capture arrival difference, per clock, between registers alone."""
    worst, skipped, untimed = [], defaultdict(int), []
    for pin, ends in sides.items():
        registers = {}
        for side, found in ends.items():
            for register, (kind, clock, time) in found.items():
                if kind != "register":
                    skipped[kind] += 1
                elif clock is None:
                    untimed.append(register)
                else:
                    registers.setdefault((side, clock), []).append((time, register))
        for clock in {clock for _, clock in registers}:
            launch, capture = registers.get(("launch", clock)), registers.get(("capture", clock))
            if not launch or not capture:
                continue
            late = max(capture)[0] - min(launch)[0], min(launch)[1], max(capture)[1]
            early = min(capture)[0] - max(launch)[0], max(launch)[1], min(capture)[1]
            for skew, start, end in (late, early):
                worst.append((abs(skew), skew, clock, pin, start, end))
    return worst, skipped, sorted(set(untimed))


def main():
    parser = argparse.ArgumentParser(description="clock skew between the registers on both sides of each partition pin, "
                                     "flat; a report, which fails only where it cannot measure")
    parser.add_argument("--rev", required=True, choices=("base", "final"))
    parser.add_argument("--modes", nargs="+", default=["func"], choices=flat_timing.MODES)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=flat_timing.CORNERS)
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, each taking up to 7 GB")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--build", default="build", help="the build folder that holds the levels")
    parser.add_argument("--constraints", default="constraints", help="the folder of the levels' SDC files")
    parser.add_argument("--trial", action="store_true",
                        help="stand placed netlists without parasitics in for unrouted levels; fails all the same")
    args = parser.parse_args()

    folder = ROOT / args.out / args.rev / "port_skew"
    folder.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads(LIMITS.read_text())
    design = Design(args.rev, "tl1", args.trial, ROOT / args.build, ROOT / args.constraints)
    failures = [f"missing {shown(item) if isinstance(item, Path) else item}" for item in design.missing]
    summary = [f"port register skew of tl1 {args.rev}, ps; launch against capture on each partition pin, flat"]
    for item in failures:
        print(f"FAIL  {item}")
    if failures and not design.stand_ins:
        summary += [f"FAIL  {item}" for item in failures]
        summary.append(f"PORT SKEW FAIL: {len(failures)} inputs missing")
        (folder / "summary.txt").write_text("\n".join(summary) + "\n")
        print(summary[-1])
        return 1

    preamble = "\n".join([
        f"set flat_partitions [list {' '.join(PARTITIONS)}]",
        f"set flat_macros [list {' '.join(flat_timing.platform('$macro_masters'))}]",
    ])
    summary.append(f"{'mode':<6} {'corner':<6} {'clock':<8} {'bar':>6} {'worst':>7} {'pins':>6} {'over':>5}  worst pin")
    for mode, corner in [(mode, corner) for mode in args.modes for corner in args.corners]:
        (folder / f"{mode}_{corner}" / "port_skew.tsv").unlink(missing_ok=True)
    try:
        results = run_sessions(design, args.modes, args.corners, folder, SKEW_SCRIPT, args.threads, args.jobs, preamble)
    except (Failure, OSError) as error:
        failures.append(str(error))
        results = []
    for mode, corner, facts, problems, seconds in results:
        table = folder / f"{mode}_{corner}" / "port_skew.tsv"
        try:
            sides = read_table(table) if table.is_file() else {}
        except Failure as error:
            problems.append(str(error))
            sides = {}
        worst, skipped, untimed = measure(sides)
        if not problems and not worst:
            problems.append(f"no partition pin has a timed register on both sides ({len(sides)} pins seen)")
        if untimed:
            problems.append(f"{len(untimed)} port registers have no propagated clock, such as {untimed[0]}")
        by_clock = defaultdict(list)
        for entry in worst:
            by_clock[entry[2]].append(entry)
        for clock, entries in sorted(by_clock.items()):
            try:
                bar = skew_bar(limits, clock, mode)
            except Failure as error:
                problems.append(str(error))
                continue
            entries.sort(reverse=True)
            _, skew, _, pin, start, end = entries[0]
            over = {entry[3] for entry in entries if entry[0] > bar}
            pins = {entry[3] for entry in entries}
            summary.append(f"{mode:<6} {corner:<6} {clock:<8} {bar:>6.1f} {skew:>7.1f} {len(pins):>6} {len(over):>5}  {pin}")
            # the bar is the one that the sign-off command holds a level's own port registers to; registers
            # that face a partition's pins have none, and flat timing decides for them
            if over:
                summary.append(f"note  {mode} {corner} {clock}: {len(over)} of {len(pins)} partition pins over "
                               f"{bar:.1f} ps; worst {pin} at {skew:.1f} ps, from {start} to {end}")
            print(f"{'OVER' if over else 'WITHIN'}  {mode} {corner} {clock}: worst {skew:.1f} ps at {pin} "
                  f"against {bar:.1f} ps; {len(over)} of {len(pins)} pins over")
        if skipped:
            summary.append(f"note  {mode} {corner}: left out as signoff does: " +
                           ", ".join(f"{count} {kind} ends" for kind, count in sorted(skipped.items())))
        for problem in problems:
            failures.append(f"{mode} {corner}: {problem}")
            print(f"FAIL  {mode} {corner}: {problem}")
    summary += [f"note  {note}" for note in design.notes]
    summary += [f"note  trial: {shown(placed)} stood in, without parasitics" for placed in design.stand_ins]
    summary += [f"FAIL  {item}" for item in failures]
    verdict = "FAIL" if failures else "PASS"
    summary.append(f"PORT SKEW {verdict}: {len(failures)} failures")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"{summary[-1]}; see {shown(folder / 'summary.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
