#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# core height steps by eight rows and width by the common pitch of the site, M3 and M5, so every macro
# placed on the core edges keeps its M4 pins on track
HEIGHT_STEP = 2.16
WIDTH_STEP = 0.432


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def netlist_instances(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"outline: no module {top} in {path}")
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.MULTILINE):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            instances.append((master, name.lstrip("\\")))
    return instances


# the scan swap after the floorplan gives each plain flop its mux-D twin of the same drive and threshold
def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--frozen", default="", help="core width and height in um, fixed at RTL freeze")
    parser.add_argument("--tcl")
    parser.add_argument("--json")
    parser.add_argument("--count", action="store_true", help="only count the logic cells and macros")
    parser.add_argument("--reset-sync-pattern", required=True, help="flops that keep no scan twin")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lefs)
    instances = netlist_instances(arguments.netlist, arguments.top)
    masters = Counter(master for master, _ in instances)
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown)}")

    cell_area = sum(count * sizes[master][0] * sizes[master][1]
                    for master, count in masters.items() if master not in arguments.macros)
    macro_area = sum(count * sizes[master][0] * sizes[master][1]
                     for master, count in masters.items() if master in arguments.macros)
    macro_count = sum(count for master, count in masters.items() if master in arguments.macros)
    cell_count = sum(count for master, count in masters.items() if master not in arguments.macros)
    scanned = Counter(master if re.search(arguments.reset_sync_pattern, name) else scan_twin(master)
                      for master, name in instances if master not in arguments.macros)
    unknown = sorted(master for master in scanned if master not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown)}")
    scan_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in scanned.items())
    if arguments.count:
        print(f"synthesis: {cell_count} logic cells of {cell_area:.1f} um2 ({scan_area:.1f} um2 with scan flops), "
              f"{macro_count} macros of {macro_area:.1f} um2")
        return

    if arguments.frozen.split():
        width, height = (float(word) for word in arguments.frozen.split())
        source = "frozen"
    else:
        core_area = (scan_area + macro_area) / arguments.utilization
        height = snap_up(math.sqrt(core_area / arguments.aspect), HEIGHT_STEP)
        width = snap_up(core_area / height, WIDTH_STEP)
        source = "synthesis"

    margin = arguments.margin
    outline = {
        "source": source,
        "cells": cell_count,
        "cell_area_um2": round(cell_area, 3),
        "cell_area_with_scan_um2": round(scan_area, 3),
        "macros": macro_count,
        "macro_area_um2": round(macro_area, 3),
        "core": [margin, margin, round(margin + width, 3), round(margin + height, 3)],
        "die": [0.0, 0.0, round(2 * margin + width, 3), round(2 * margin + height, 3)],
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "utilization_with_scan": round((scan_area + macro_area) / (width * height), 4),
    }

    Path(arguments.json).write_text(json.dumps(outline, indent=2) + "\n")
    core = " ".join(f"{value:.3f}" for value in outline["core"])
    die = " ".join(f"{value:.3f}" for value in outline["die"])
    Path(arguments.tcl).write_text(f"set die_area {{{die}}}\nset core_area {{{core}}}\n")
    print(f"outline: core {width:.3f} x {height:.3f} um from {source}, {cell_count} cells of {cell_area:.1f} um2 "
          f"({scan_area:.1f} um2 with scan flops) and {macro_count} macros of {macro_area:.1f} um2, utilization "
          f"{100 * outline['utilization']:.1f}% ({100 * outline['utilization_with_scan']:.1f}% with scan flops)")


if __name__ == "__main__":
    main()
