#!/usr/bin/env python3
"""Run make targets in order, each to its own log, and print one verdict line a target and a summary."""
import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/test")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("targets", nargs="+")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for target in arguments.targets:
        log = logs / f"{target}.log"
        start = time.monotonic()
        with open(log, "w") as stream:
            result = subprocess.run(["make", target], stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        seconds = time.monotonic() - start
        if result.returncode == 0:
            passed += 1
            print(f"pass  {seconds:7.1f} s  {target}", flush=True)
        else:
            failed += 1
            print(f"FAIL  {seconds:7.1f} s  {target}  (exit {result.returncode}, log {log})", flush=True)
            tail = log.read_text(errors="replace").splitlines()[-25:]
            for line in tail:
                print(f"      {line}")
            if not arguments.keep_going:
                break
    skipped = len(arguments.targets) - passed - failed
    if skipped:
        print(f"{skipped} targets not run after the failure")
    print(f"{passed} passed, {failed + skipped} failed")
    return 0 if failed == 0 and skipped == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
