#!/usr/bin/env python3
"""Content-hashed flow stages"""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        if not os.path.isfile(name):
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for word in settings:
        total.update(b"setting\0" + word.encode() + b"\0")
    return total.hexdigest()


def main():
    # Run the command only if the stamp, a sha256 of the inputs and settings, differs or an output is missing
    parser = argparse.ArgumentParser(usage="stage.py STAMP [--inputs F...] [--settings W...] [--outputs F...] [--log F] -- COMMAND...")
    parser.add_argument("stamp")
    parser.add_argument("--name", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", default="")
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stage: no command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    name = args.name or os.path.basename(args.stamp)

    wanted = digest(args.inputs, args.settings)
    current = open(args.stamp).read().strip() if os.path.isfile(args.stamp) else ""
    missing = [output for output in args.outputs if not os.path.exists(output)]
    if current == wanted and not missing:
        print(f"[stage] {name}: up to date ({wanted[:12]})", flush=True)
        return 0

    reason = "outputs missing" if missing and current == wanted else "inputs changed" if current else "first run"
    print(f"[stage] {name}: running, {reason}", flush=True)
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.monotonic()
    if args.log:
        os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                sys.stdout.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command)
    seconds = time.monotonic() - start
    if status != 0:
        print(f"[stage] {name}: failed with exit {status} after {seconds:.0f} s", flush=True)
        return status
    missing = [output for output in args.outputs if not os.path.exists(output)]
    if missing:
        print(f"[stage] {name}: finished without {' '.join(missing)}", flush=True)
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"[stage] {name}: done in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
