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


def netlist_masters(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        sys.exit(f"outline: no module {top} in {path}")
    masters = Counter()
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(1), re.MULTILINE):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            masters[master] += 1
    return masters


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
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lefs)
    masters = netlist_masters(arguments.netlist, arguments.top)
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown)}")

    cell_area = sum(count * sizes[master][0] * sizes[master][1]
                    for master, count in masters.items() if master not in arguments.macros)
    macro_area = sum(count * sizes[master][0] * sizes[master][1]
                     for master, count in masters.items() if master in arguments.macros)
    macro_count = sum(count for master, count in masters.items() if master in arguments.macros)
    cell_count = sum(count for master, count in masters.items() if master not in arguments.macros)
    if arguments.count:
        print(f"synthesis: {cell_count} logic cells of {cell_area:.1f} um2, {macro_count} macros of {macro_area:.1f} um2")
        return

    if arguments.frozen.split():
        width, height = (float(word) for word in arguments.frozen.split())
        source = "frozen"
    else:
        core_area = (cell_area + macro_area) / arguments.utilization
        height = snap_up(math.sqrt(core_area / arguments.aspect), HEIGHT_STEP)
        width = snap_up(core_area / height, WIDTH_STEP)
        source = "synthesis"

    margin = arguments.margin
    outline = {
        "source": source,
        "cells": cell_count,
        "cell_area_um2": round(cell_area, 3),
        "macros": macro_count,
        "macro_area_um2": round(macro_area, 3),
        "core": [margin, margin, round(margin + width, 3), round(margin + height, 3)],
        "die": [0.0, 0.0, round(2 * margin + width, 3), round(2 * margin + height, 3)],
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
    }

    Path(arguments.json).write_text(json.dumps(outline, indent=2) + "\n")
    core = " ".join(f"{value:.3f}" for value in outline["core"])
    die = " ".join(f"{value:.3f}" for value in outline["die"])
    Path(arguments.tcl).write_text(f"set die_area {{{die}}}\nset core_area {{{core}}}\n")
    print(f"outline: core {width:.3f} x {height:.3f} um from {source}, {cell_count} cells of {cell_area:.1f} um2 "
          f"and {macro_count} macros of {macro_area:.1f} um2, utilization {100 * outline['utilization']:.1f}%")


if __name__ == "__main__":
    main()
