#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "idle-power"
MODES = ("idle", "workload")


class CheckError(Exception):
    pass


def read_json(path):
    # the timer escapes brackets in instance names with a backslash, which JSON does not allow
    text = Path(path).read_text()
    return json.loads(re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", text))


def run(command, log, timeout, environment=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"no end after {timeout:g} s, see {log}")
    except OSError as error:
        raise CheckError(str(error))
    if result.returncode != 0:
        raise CheckError(f"exit {result.returncode}, see {log}")
    return log.read_text(errors="replace")


def simulate(arguments, mode, out):
    """activity of one window on the netlist, with the bench's own verdict"""
    saif = out / f"{mode}.saif"
    saif.unlink(missing_ok=True)
    start = arguments.idle_start_ps if mode == "idle" else arguments.workload_start_ps
    command = shlex.split(arguments.simulate.format(mode=mode, start_ps=start, saif=saif))
    text = run(command, out / f"{mode}.log", arguments.timeout)
    benches = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.MULTILINE)
    window = re.findall(r"^RESULT activity window_ps (\d+)\s*$", text, re.MULTILINE)
    for line in re.findall(r"^activity: .*$", text, re.MULTILINE):
        print(f"{NAME}: {line[len('activity: '):]}")
    if not benches or benches[-1] != "PASS" or len(window) != 1 or int(window[0]) <= 0:
        raise CheckError(f"the {mode} run did not pass, see {out / f'{mode}.log'}")
    if not saif.is_file():
        raise CheckError(f"the {mode} run wrote no activity")
    return saif


def power(arguments, mode, saif, out):
    """standard-cell power of one window: the design's total less that of its macros"""
    pins = out / f"{mode}_pins.saif"
    command = [sys.executable, str(Path(__file__).resolve().parent / "saif_pins.py"), "--saif", str(saif),
               "--scope", arguments.scope, "--netlist", arguments.netlist, "--out", str(pins)]
    run(command, out / f"{mode}_pins.log", arguments.timeout)

    report = out / f"{mode}_power"
    environment = dict(os.environ, POWER_LEFS=" ".join(arguments.lefs), POWER_LIBS=" ".join(arguments.libs),
                       POWER_DESIGN=arguments.design or arguments.netlist, POWER_TOP=arguments.top,
                       POWER_SDC=arguments.sdc, POWER_SPEF=arguments.spef or "", POWER_SAIF=str(pins),
                       POWER_SCOPE=arguments.scope, POWER_OUT=str(report))
    command = shlex.split(arguments.openroad) + [str(Path(__file__).resolve().parent / "power.tcl")]
    run(command, out / f"{mode}_power.log", arguments.timeout, environment)

    annotation = Path(f"{report}.annotation").read_text()
    annotated = re.search(r"^saif\s+(\d+)", annotation, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", annotation, re.MULTILINE)
    if not annotated or not unannotated:
        raise CheckError(f"unread annotation report {report}.annotation")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < arguments.annotated_pct:
        raise CheckError(f"{mode}: activity on {share:.1f}% of the pins, under {arguments.annotated_pct:g}%")

    design = read_json(f"{report}.design.json")
    macros = read_json(f"{report}.macros.json")
    total = float(design["Total"]["total"])
    if not isinstance(macros, list) or not macros:
        raise CheckError(f"no macro rows in {report}.macros.json")
    macro_total = sum(float(row["total"]) for row in macros)
    cells = total - macro_total
    groups = ", ".join(f"{group.lower()} {1000 * float(design[group]['total']):.3f}"
                       for group in ("Sequential", "Combinational", "Clock", "Macro"))
    print(f"{NAME}: {mode}: total {1000 * total:.3f} mW, macros {1000 * macro_total:.3f} mW, "
          f"standard cells {1000 * cells:.3f} mW ({groups} mW; activity on {share:.1f}% of the pins)")
    return cells


def main():
    parser = argparse.ArgumentParser(description="standard-cell power with the clock running and no shots, against "
                                                 "that of the sustained workload")
    parser.add_argument("--netlist", required=True, help="the netlist that is simulated")
    parser.add_argument("--design", help="placed or routed DEF of that netlist; else the netlist is read")
    parser.add_argument("--top", default="cliffside")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the typical corner, macros included")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="parasitics at the typical corner")
    parser.add_argument("--simulate", required=True,
                        help="simulation command with {mode}, {start_ps} and {saif} in place of its variable parts")
    parser.add_argument("--scope", default="activity_tb/dut", help="the netlist's instance in the bench")
    parser.add_argument("--idle-start-ps", type=int, required=True)
    parser.add_argument("--workload-start-ps", type=int, required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 2")
    parser.add_argument("--annotated-pct", type=float, default=95.0, help="least share of pins with activity")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle power in percent of the workload's")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    limit = f"{arguments.limit:g}%"

    out = Path(arguments.out)
    try:
        missing = [path for path in [arguments.netlist, arguments.sdc, arguments.design, arguments.spef,
                                     *arguments.lefs, *arguments.libs] if path and not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        cells = {}
        for mode in MODES:
            saif = simulate(arguments, mode, out)
            cells[mode] = power(arguments, mode, saif, out)
        if cells["workload"] <= 0:
            raise CheckError("no workload power")
    except (CheckError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unrun {limit}")
        return 1

    share = 100.0 * cells["idle"] / cells["workload"]
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"CHECK {NAME} {verdict} {share:.2f}% {limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
