#!/usr/bin/env python3
"""Gather the hand-off views of one revision into one folder and list them in a manifest.

Each entry is NAME,SOURCE,STAGE_FOLDER,STAGE,SCRIPT,GOAL. The source is copied to FOLDER/NAME where the two
differ. The stage's stamp is the one that make checked against this checkout before the gathering, so the
commit and tree state of the manifest are those that every listed file was built or found up to date from.
"""

import argparse
import csv
import datetime
import hashlib
import pathlib
import shutil
import subprocess
import sys


def file_digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rev", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"dirty ({len(changed)} paths)"

    rows = []
    for entry in args.entries:
        fields = entry.split(",")
        if len(fields) != 6:
            sys.exit(f"views: entry {entry!r} does not have six fields")
        name, source, stage_folder, stage, script, goal = fields
        source_path = pathlib.Path(source)
        if not source_path.is_file():
            sys.exit(f"views: {source} is missing")
        target = folder / name
        digest = file_digest(source_path)
        if target.resolve() != source_path.resolve():
            if not target.is_file() or file_digest(target) != digest:
                shutil.copyfile(source_path, target)
                print(f"views: {target} from {source}")

        stamp_text = ""
        built = ""
        if stage:
            stamp = pathlib.Path(stage_folder) / "stamps" / f"{stage}.sha256"
            if not stamp.is_file():
                sys.exit(f"views: {source} has no stamp of stage {stage} in {stage_folder}")
            stamp_text = stamp.read_text().strip()[:16]
            built = datetime.datetime.fromtimestamp(stamp.stat().st_mtime, datetime.timezone.utc)
            built = built.strftime("%Y-%m-%d %H:%M UTC")
        rows.append({
            "file": name,
            "bytes": target.stat().st_size,
            "sha256": digest,
            "source": source,
            "script": script,
            "make goal": goal,
            "stage": f"{stage_folder}/{stage}" if stage else "",
            "stage stamp": stamp_text,
            "stage run": built,
            "commit": commit,
            "tree": tree,
        })

    listed = {row["file"] for row in rows} | {pathlib.Path(args.out).name}
    for extra in sorted(path.name for path in folder.iterdir() if path.name not in listed):
        print(f"views: {folder / extra} is not a view of this revision")

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"views: {len(rows)} files of {args.rev} in {folder}, listed in {args.out} ({commit}, {tree})")


if __name__ == "__main__":
    main()
