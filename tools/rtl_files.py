#!/usr/bin/env python3
"""Print the RTL files that a level reads, package files first."""

import argparse
import pathlib
import re
import sys

IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rev", default="base")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    units = {path.stem: path for path in sorted(rtl.glob("*.sv"))}
    units["tl1_rev_pkg"] = rtl / "rev" / args.rev / "tl1_rev_pkg.sv"
    if args.top not in units:
        sys.exit(f"no file for {args.top} in {rtl}")

    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        text = COMMENT.sub(" ", units[name].read_text())
        for word in set(IDENTIFIER.findall(text)):
            if word in units and word != name and word not in needed:
                pending.append(word)

    packages = sorted(name for name in needed if name.endswith("_pkg"))
    modules = sorted(name for name in needed if not name.endswith("_pkg"))
    order = [name for name in ("tl1_pkg", "tl1_rev_pkg") if name in packages]
    order += [name for name in packages if name not in order] + modules
    print(" ".join(str(units[name]) for name in order))


if __name__ == "__main__":
    main()
