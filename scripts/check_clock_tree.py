#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "clock-tree"


class CheckError(Exception):
    pass


def measure(arguments, mode, sdc, corner, libraries, parasitics, out):
    """one timer session: the clock trees of one mode at one corner"""
    result = out / f"{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, CLOCK_TREE_LEFS=" ".join(arguments.lefs), CLOCK_TREE_LIBS=" ".join(libraries),
                       CLOCK_TREE_DEF=arguments.layout, CLOCK_TREE_SDC=sdc, CLOCK_TREE_PARASITICS=parasitics,
                       CLOCK_TREE_RC=arguments.rc or "", CLOCK_TREE_CLOCKS=" ".join(arguments.clocks),
                       CLOCK_TREE_OUT=str(result))
    command = shlex.split(arguments.openroad) + [str(Path(__file__).resolve().parent / "clock_tree.tcl")]
    try:
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                 env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: no end after {arguments.timeout:g} s, see {log}")
    if run.returncode != 0 or not result.is_file():
        raise CheckError(f"{mode} {corner}: exit {run.returncode}, see {log}")

    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{mode} {corner}: incomplete result {result}")
    clocks = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "missing":
            raise CheckError(f"{mode} {corner}: the constraints define no clock {words[1]}")
        if words[0] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            if int(fields["sinks"]) == 0:
                raise CheckError(f"{mode} {corner}: clock {words[1]} reaches no register or macro")
            clocks[words[1]] = fields
        elif words[0] == "slew":
            match = re.fullmatch(r"slew (\S+) worst (\S+) at (\S+) over (\d+)", line)
            if not match or match.group(1) not in clocks:
                raise CheckError(f"{mode} {corner}: unparsed line: {line}")
            clocks[match.group(1)].update(worst=match.group(2), worst_pin=match.group(3), over=match.group(4))
        elif words[0] == "over":
            print(f"{NAME}: {mode} {corner}: {words[1]} slew {words[3]} ps at {words[2]}")
        else:
            raise CheckError(f"{mode} {corner}: unparsed line: {line}")
    for clock in arguments.clocks:
        if clock not in clocks or "worst" not in clocks[clock]:
            raise CheckError(f"{mode} {corner}: no result for clock {clock}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of each clock at the register and macro "
                                                 "clock pins, and the slew at every pin of each tree, by mode and corner")
    parser.add_argument("--def", dest="layout", required=True, help="layout with its clock trees")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIBERTY",
                        help="a corner's name, then its Liberty files, macros included")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--estimate", action="store_true",
                        help="without parasitics for a corner, estimate them from placement, else take none")
    parser.add_argument("--rc", help="wire resistance and capacitance for the estimate")
    parser.add_argument("--clocks", nargs="+", default=["clk", "clk_reg"])
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    spefs = dict(arguments.spef)
    rows = []
    limited = False
    over = 0
    worst_margin = None
    try:
        inputs = [arguments.layout, *arguments.lefs] + [sdc for _, sdc in arguments.mode] + list(spefs.values())
        inputs += [library for corner in arguments.corner for library in corner[1:]]
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        if any(len(corner) < 2 for corner in arguments.corner):
            raise CheckError("a corner without Liberty")
        unknown = set(spefs) - {corner[0] for corner in arguments.corner}
        if unknown:
            raise CheckError(f"parasitics for no corner: {' '.join(sorted(unknown))}")
        sessions = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode, sdc in arguments.mode:
                for corner, *libraries in arguments.corner:
                    parasitics = spefs.get(corner, "placement" if arguments.estimate else "none")
                    sessions.append((mode, corner, parasitics,
                                     pool.submit(measure, arguments, mode, sdc, corner, libraries, parasitics, out)))
        for mode, corner, parasitics, session in sessions:
            clocks = session.result()
            for clock in arguments.clocks:
                fields = clocks[clock]
                rows.append((mode, corner, clock, fields, parasitics))
                if fields["limit"] != "none":
                    limited = True
                    over += int(fields["over"])
                    margin = float(fields["limit"]) - float(fields["worst"])
                    worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unrun clock-path-limit")
        return 1

    # table by mode, corner and clock, in ps
    header = f"{'mode':6s} {'corner':6s} {'clock':8s} {'sinks':>6s} {'macros':>6s} {'lat min':>8s} {'lat max':>8s} " \
             f"{'skew':>7s} {'slew':>7s} {'limit':>6s} {'over':>5s}  parasitics, worst pin"
    table = [header]
    for mode, corner, clock, fields, parasitics in rows:
        table.append(f"{mode:6s} {corner:6s} {clock:8s} {fields['sinks']:>6s} {fields['macros']:>6s} "
                     f"{fields['latency_min']:>8s} {fields['latency_max']:>8s} {fields['skew']:>7s} {fields['worst']:>7s} "
                     f"{fields['limit']:>6s} {fields['over']:>5s}  {Path(parasitics).name}, {fields['worst_pin']}")
    (out / "clock_tree.rpt").write_text("\n".join(table) + "\n")
    for line in table:
        print(f"{NAME}: {line}")

    worst = max(float(fields["worst"]) for _, _, _, fields, _ in rows)
    if not limited:
        print(f"{NAME}: the constraints set no clock-path slew limit, so the slews are reported only")
        print(f"CHECK {NAME} PASS {worst:.1f}ps none")
        return 0
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"{NAME}: {over} clock-tree pins over their clock-path slew limit, least margin {worst_margin:.1f} ps")
    print(f"CHECK {NAME} {verdict} {over} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
