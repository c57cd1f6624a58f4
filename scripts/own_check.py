#!/usr/bin/env python3
# Own check against the pending list

import argparse
import pathlib
import re
import subprocess
import sys

# A check exits 2 on a miss and prints a MISS line for each figure out of
# its limit. A miss passes only where a --miss pattern names a pending row.
MISS_LINE = re.compile(r"^\s*(?:\S+ \S+: )?MISS\s+\S")


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def parse_maps(entries):
    maps = []
    for entry in entries:
        pattern, separator, key = entry.rpartition("=")
        if not separator or not pattern or not key or ":" in key:
            sys.exit(f"own check: --miss needs REGEX=KEY with a key of the project's own, got '{entry}'")
        maps.append((re.compile(pattern), key))
    return maps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--miss", action="append", default=[], metavar="REGEX=KEY")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/own/results")
    if "--" not in sys.argv[1:]:
        sys.exit("own check: give the command after --")
    split = sys.argv.index("--", 1)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("own check: no command given")
    maps = parse_maps(args.miss)
    pending_path = pathlib.Path(args.pending)
    if not pending_path.is_file():
        sys.exit(f"own check: no pending list {pending_path}")
    pending = read_pending(pending_path)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Run the check, echoing its output
    print(f"own check {args.name}: started", flush=True)
    log_path = out / f"{args.name}.log"
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            process = None
            lines.append(f"cannot start {command[0]}: {error}")
            print(lines[-1], flush=True)
        if process:
            for line in process.stdout:
                sys.stdout.write(line)
                log.write(line)
                lines.append(line.rstrip("\n"))
            exit_code = process.wait()
        else:
            exit_code = 127

    # Sort its misses
    errors = []
    misses = []
    for line in lines:
        if not MISS_LINE.match(line):
            continue
        key = next((key for pattern, key in maps if pattern.search(line)), None)
        if key is None:
            misses.append(("-", "unlisted", line.strip()))
        elif key not in pending:
            misses.append((key, f"unlisted, no row {key} in {pending_path}", line.strip()))
        else:
            misses.append((key, "listed", line.strip()))
    if exit_code == 0 and misses:
        errors.append("exit 0 with MISS lines")
    elif exit_code == 2 and not misses:
        errors.append("exit 2 without a MISS line")
    elif exit_code not in (0, 2):
        errors.append(f"exit {exit_code}, the check could not measure")
    unlisted = [miss for miss in misses if miss[1] != "listed"]
    if errors or unlisted:
        result = "FAIL"
    elif misses:
        result = "LISTED"
    else:
        result = "PASS"

    # Write the result for the summary
    record = [f"check {args.name}", f"exit {exit_code}", f"result {result}", f"log {log_path}"]
    record += [f"key {key}" for key in sorted({key for _, key in maps})]
    record += [f"miss {key}\t{status}\t{line}" for key, status, line in misses]
    record += [f"error {error}" for error in errors]
    (out / f"{args.name}.result").write_text("\n".join(record) + "\n")

    for key, status, line in misses:
        print(f"own check {args.name}: {status} miss ({key}): {line}")
    for error in errors:
        print(f"own check {args.name}: {error}")
    print(f"OWN CHECK {args.name} {result}", flush=True)
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
