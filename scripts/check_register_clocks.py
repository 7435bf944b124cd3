#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "register-clocks"


class CheckError(Exception):
    pass


HEAD_LINE = re.compile(r"registers (\d+) macros (\d+)")
PIN_LINE = re.compile(r"pin (\S+) (flop|macro) (\S+) (\S+) (\S+)")


def arrival(text):
    """a rising arrival in the timer's units, or None where the pin has none"""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


def measure(arguments, mode, sdc, out):
    """one timer session: the rising clock arrival at every register clock pin in one mode"""
    result = out / f"{mode}.txt"
    result.unlink(missing_ok=True)
    log = out / f"{mode}.log"
    environment = dict(os.environ, REGISTER_CLOCKS_LEFS=" ".join(arguments.lefs),
                       REGISTER_CLOCKS_LIBS=" ".join(arguments.libs), REGISTER_CLOCKS_DEF=arguments.layout,
                       REGISTER_CLOCKS_SDC=sdc, REGISTER_CLOCKS_OUT=str(result))
    command = shlex.split(arguments.openroad) + [str(Path(__file__).resolve().parent / "register_clocks.tcl")]
    try:
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                 env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode}: no end after {arguments.timeout:g} s, see {log}")
    except OSError as error:
        raise CheckError(f"{mode}: {error}")
    if run.returncode != 0:
        raise CheckError(f"{mode}: the timer session ended with exit {run.returncode}, see {log}")
    if not result.is_file():
        raise CheckError(f"{mode}: the timer session wrote no list, see {log}")

    lines = result.read_text().splitlines()
    if len(lines) < 2 or lines[-1] != "end":
        raise CheckError(f"{mode}: incomplete list {result}")
    head = HEAD_LINE.fullmatch(lines[0])
    if not head:
        raise CheckError(f"{mode}: unparsed line: {lines[0]}")
    registers, macros = int(head.group(1)), int(head.group(2))
    counts = {}
    missing = []
    macros_found = 0
    for line in lines[1:-1]:
        match = PIN_LINE.fullmatch(line)
        if not match:
            raise CheckError(f"{mode}: unparsed line: {line}")
        pin, kind, early, late, clocks = match.groups()
        macros_found += kind == "macro"
        if clocks == "-" or arrival(early) is None or arrival(late) is None:
            missing.append(pin)
            continue
        counts[clocks] = counts.get(clocks, 0) + 1
    if registers == 0 or len(lines) - 2 != registers:
        raise CheckError(f"{mode}: {len(lines) - 2} register clock pins listed against {registers} found")
    if macros_found != macros:
        raise CheckError(f"{mode}: {macros_found} macro clock pins against {macros} macros in the layout")
    (out / f"{mode}_missing.txt").write_text("".join(f"{pin}\n" for pin in missing))
    return registers, macros, counts, missing


def main():
    parser = argparse.ArgumentParser(description="every flop and macro clock pin has a rising clock arrival in each mode")
    parser.add_argument("--def", dest="layout", required=True, help="layout with its clock trees")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of one corner, macros included")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    errors = []
    inputs = [arguments.layout, *arguments.lefs, *arguments.libs] + [sdc for _, sdc in arguments.mode]
    missing_inputs = [path for path in inputs if not Path(path).is_file()]
    if missing_inputs:
        print(f"{NAME}: missing {' '.join(missing_inputs)}")
        print(f"CHECK {NAME} FAIL unrun 0")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = [(mode, pool.submit(measure, arguments, mode, sdc, out)) for mode, sdc in arguments.mode]
    for mode, session in sessions:
        try:
            rows.append((mode, *session.result()))
        except CheckError as error:
            errors.append(str(error))

    unclocked = 0
    for mode, registers, macros, counts, missing in rows:
        by_clock = ", ".join(f"{clocks} {count}" for clocks, count in sorted(counts.items()))
        print(f"{NAME}: {mode}: {registers} register clock pins ({macros} of macros), with a rising arrival: "
              f"{by_clock or 'none'}; without: {len(missing)}")
        if missing:
            print(f"{NAME}: {mode}: no rising clock arrival at {', '.join(missing[:5])}"
                  f"{' and more' if len(missing) > 5 else ''}, all in {out / (mode + '_missing.txt')}")
        unclocked += len(missing)
    if errors:
        for error in errors:
            print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unrun 0")
        return 1
    verdict = "PASS" if unclocked == 0 else "FAIL"
    print(f"CHECK {NAME} {verdict} {unclocked} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
