#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import ReadError, read_def_components, read_lef_masters  # noqa: E402

NAME = "utilization"


def kind_of(lef_class):
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "taps"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class.startswith("CORE"):
        return "cells"
    if lef_class.startswith("BLOCK"):
        return "macros"
    return None


def main():
    parser = argparse.ArgumentParser(description="cells, taps and macros over the core area of a DEF")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--target", type=float, default=52.0, help="utilization in percent at RTL freeze")
    parser.add_argument("--enforce", action="store_true", help="fail above the target, not only report")
    parser.add_argument("--report", help="file for the areas")
    arguments = parser.parse_args()

    def unread(reason):
        print(f"{NAME}: {reason}")
        print(f"CHECK {NAME} FAIL unread {arguments.target:g}%")
        return 1

    try:
        masters = read_lef_masters(arguments.lefs)
        layout = read_def_components(arguments.layout)
    except (ReadError, OSError) as error:
        return unread(error)

    # core is the bounding box of the rows, as the placer takes it
    if not layout["rows"]:
        return unread(f"{arguments.layout}: no rows")
    units = layout["units"]
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if masters.get(site, {}).get("class") != "SITE":
            return unread(f"row site {site} is in no LEF")
        width = round(masters[site]["width"] * units)
        height = round(masters[site]["height"] * units)
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom) / units / units

    # areas by kind
    # fill and decap (class CORE SPACER) are not counted as used
    areas = defaultdict(float)
    counts = defaultdict(int)
    for instance, master in layout["components"]:
        if master not in masters:
            return unread(f"instance {instance} of {master}, which no LEF holds")
        kind = kind_of(masters[master]["class"])
        if kind is None:
            return unread(f"instance {instance} of {master}, class {masters[master]['class']}, is of no known kind")
        areas[kind] += masters[master]["width"] * masters[master]["height"]
        counts[kind] += 1
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area

    lines = [f"core_um2 {core_area:.1f} ({(right - left) / units:.3f} x {(top - bottom) / units:.3f})"]
    for kind in ("cells", "taps", "macros", "fill"):
        lines.append(f"{kind}_um2 {areas[kind]:.1f} ({counts[kind]} instances)")
    lines.append(f"utilization_pct {utilization:.2f}")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"{NAME}: {line}")

    verdict = "FAIL" if arguments.enforce and utilization > arguments.target else "PASS"
    print(f"CHECK {NAME} {verdict} {utilization:.2f}% {arguments.target:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
