#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its settings changed.

usage: stage.py --dir DIR --name NAME --inputs F.. --settings S.. --outputs F.. -- COMMAND..
"""

import argparse
import hashlib
import os
import pathlib
import resource
import subprocess
import sys
import time


def digest(inputs, settings, command):
    total = hashlib.sha256()
    for item in settings + command:
        total.update(b"setting\0" + item.encode() + b"\0")
    for name in inputs:
        path = pathlib.Path(name)
        total.update(b"file\0" + name.encode() + b"\0")
        if not path.is_file():
            sys.exit(f"stage input missing: {name}")
        file_hash = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                file_hash.update(block)
        total.update(file_hash.digest())
    return total.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage.py: missing -- before the command")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]

    folder = pathlib.Path(args.dir)
    stamps = folder / "stamps"
    logs = folder / "log"
    stamps.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    stamp = stamps / f"{args.name}.sha256"

    wanted = digest(args.inputs, args.settings, command)
    done = all(pathlib.Path(name).is_file() for name in args.outputs)
    if done and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{folder}/{args.name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    print(f"{folder}/{args.name}: running", flush=True)
    start = time.time()
    environment = dict(os.environ, STAGE_NAME=args.name, STAGE_DIR=str(folder))
    with open(logs / f"{args.name}.log", "wb") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT)
        for line in process.stdout:
            log.write(line)
            if not args.quiet:
                sys.stdout.buffer.write(line)
                sys.stdout.flush()
        process.wait()
    result = process
    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1048576
    with open(logs / "times.tsv", "a") as times:
        times.write(f"{args.name}\t{seconds:.0f} s\t{memory:.1f} GB\texit {result.returncode}\n")
    if result.returncode != 0:
        print(f"{folder}/{args.name}: failed ({result.returncode}) after {seconds:.0f} s, "
              f"see {logs}/{args.name}.log")
        return result.returncode
    missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{folder}/{args.name}: outputs missing: {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{folder}/{args.name}: done in {seconds:.0f} s, {memory:.1f} GB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
