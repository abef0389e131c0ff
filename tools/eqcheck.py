#!/usr/bin/env python3
"""Prove the last netlist of the flow equal to the RTL of its level."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(source, target, port):
    """Copy a netlist with the scan output port turned into a wire."""
    text = source.read_text()
    text = re.sub(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", rf"wire \1{port};", text, count=1)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="7200")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    args = parser.parse_args()

    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # reference without the scan outputs, which the RTL ties low
    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
        "--findings", str(inputs / "findings.txt"), "--remove-port", "scan_out",
        "--threads", args.threads,
    ]
    for lib in args.libs:
        reference += ["--lib", lib]
    for box in args.blackboxes:
        reference += ["--blackbox", box]
    subprocess.run(reference + args.rtl, check=True)

    # an x of the reference may stand for any value only where the findings name one
    unknowns = [line for line in (inputs / "findings.txt").read_text().splitlines() if line.startswith("x ")]
    if args.golden_x == "dont_care":
        if not unknowns:
            print("golden x set to dont_care, but the reference holds no x")
            return 4
        for line in unknowns:
            print(f"any value taken for the reference's {line}")

    strip_scan_outputs(pathlib.Path(args.netlist), inputs / "net.v", "scan_out")
    shutil.copytree(args.stages, inputs / "stages")

    libs = []
    for index, lib in enumerate(args.libs):
        name = inputs / f"lib{index}_{pathlib.Path(lib).name}"
        shutil.copy(lib, name)
        libs.append(f"'in/{name.name}'")

    job = work / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libs)}]",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"equivalence of {args.netlist}: {verdict} (exit {result.returncode})")
    if result.returncode == 0:
        taken = unknowns if args.golden_x == "dont_care" else []
        (work / "pass").write_text("\n".join([args.netlist, f"golden_x {args.golden_x}"] + taken) + "\n")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
