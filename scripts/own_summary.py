#!/usr/bin/env python3
# Summary of make signoff

import argparse
import json
import pathlib
import re
import sys


def read_result(path):
    result = {"keys": [], "misses": [], "errors": []}
    for line in path.read_text().splitlines():
        field, _, value = line.partition(" ")
        if field == "key":
            result["keys"].append(value)
        elif field == "miss":
            key, status, text = value.split("\t", 2)
            result["misses"].append((key, status, text))
        elif field == "error":
            result["errors"].append(value)
        elif field in ("check", "exit", "result", "log"):
            result[field] = value
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    for field in ("check", "exit", "result"):
        if field not in result:
            raise ValueError(f"{path}: no {field} line")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--expect", required=True, help="own checks that must have run, space-separated")
    parser.add_argument("--make-log", required=True)
    parser.add_argument("--make-exit", required=True, help="file holding the exit code of make -k")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="REPORT_JSON")
    args = parser.parse_args()
    failures = []

    # Own checks
    results = {}
    results_dir = pathlib.Path(args.results)
    for path in sorted(results_dir.glob("*.result")) if results_dir.is_dir() else []:
        try:
            result = read_result(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        results[result["check"]] = result
    print("Own checks")
    for name in args.expect.split():
        result = results.get(name)
        if result is None:
            print(f"  {name:32s} NOT RUN")
            failures.append(f"own check {name} did not run")
            continue
        print(f"  {name:32s} {result['result']}")
        for key, status, text in result["misses"]:
            print(f"      {status} ({key}): {text}")
        for error in result["errors"]:
            print(f"      error: {error}")
        if result["result"] not in ("PASS", "LISTED"):
            failures.append(f"own check {name} {result['result']}")
    for name in sorted(set(results) - set(args.expect.split())):
        print(f"  {name:32s} {results[name]['result']} (not one of the expected checks)")
        failures.append(f"own check {name} is not in the expected list")

    # Project's own pending rows
    print("\nPending rows of the project's own")
    pending_path = pathlib.Path(args.pending)
    if not pending_path.is_file():
        failures.append(f"no pending list {pending_path}")
        rows = []
    else:
        rows = [line.split()[0] for line in pending_path.read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    for key in rows:
        if ":" in key:
            continue
        declaring = [name for name, result in results.items() if key in result["keys"]]
        seen = [name for name, result in results.items() if any(miss[0] == key for miss in result["misses"])]
        if seen:
            print(f"  {key:32s} miss seen in {', '.join(seen)}")
        elif not declaring:
            print(f"  {key:32s} judged by no check of make signoff")
        elif all(results[name]["result"] in ("PASS", "LISTED") for name in declaring):
            print(f"  {key:32s} STALE: nothing failed under it in {', '.join(declaring)}")
            failures.append(f"pending row {key} has no miss under it")
        else:
            print(f"  {key:32s} not judged, {', '.join(declaring)} could not measure")

    # Sign-off verdicts
    print("\nSign-off")
    for report in args.signoff:
        path = pathlib.Path(report)
        try:
            data = json.loads(path.read_text())
            name, verdict = data["name"], data["verdict"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"  {report}: no verdict ({error.__class__.__name__})")
            failures.append(f"no sign-off verdict in {report}")
            continue
        failed = sorted(check for check, result in data.get("checks", {}).items()
                        if isinstance(result, dict) and result.get("status") in ("fail", "error"))
        opened = sorted(check for check, result in data.get("checks", {}).items()
                        if isinstance(result, dict) and result.get("status") == "open")
        detail = f" (open: {', '.join(opened)})" if opened else ""
        detail += f" (failed: {', '.join(failed)})" if failed else ""
        print(f"  {name:32s} {verdict}{detail}")
        if verdict not in ("PASS", "OPEN"):
            failures.append(f"sign-off of {name} is {verdict}")

    # Targets that make -k could not make
    print("\nMake")
    try:
        make_exit = int(pathlib.Path(args.make_exit).read_text().strip())
        log = pathlib.Path(args.make_log).read_text(errors="replace")
    except (OSError, ValueError) as error:
        failures.append(f"no exit code or log of make -k ({error.__class__.__name__})")
        make_exit, log = None, ""
    failed_targets = sorted(set(re.findall(r"\*\*\* \[[^\]]*?:\d+: ([^\]]+)\] Error", log)))
    print(f"  make -k exit {make_exit}, failed targets: {', '.join(failed_targets) or 'none'}")
    if make_exit != 0:
        failures.append(f"make -k exited with {make_exit}")
    if failed_targets:
        failures.append(f"make -k could not make {', '.join(failed_targets)}")

    # Verdict
    print()
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"MAKE SIGNOFF FAIL: {len(failures)} item(s) above")
        return 1
    print("MAKE SIGNOFF DONE: every check ran; every miss is listed in signoff/pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
