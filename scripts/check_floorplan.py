#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_stack import above_top, check_def  # noqa: E402

MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128")
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIDES = [("shot_in_*", "west"), ("shot_out_*", "east"), ("*", "south")]
ROUTING_LAYERS = ("M2", "M7")
TAP_CELL = "TAPCELL_ASAP7_75t_R"
TAP_REACH = 30.0


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return match.group(1) if match else ""

    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section("COMPONENTS"), re.MULTILINE):
        components[name] = (master, status, int(x) / units, int(y) / units, orient)
    unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+[^;]*?\+\s+UNPLACED", section("COMPONENTS"), re.MULTILINE))

    pins = {}
    for block in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        pins.setdefault(name.group(1), []).append({
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    blockages = []
    for kind, body in re.findall(r"-\s+(PLACEMENT|LAYER)([^;]*);", section("BLOCKAGES")):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if kind == "PLACEMENT" and rect:
            blockages.append([int(value) / units for value in rect.groups()])

    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                                text, re.MULTILINE)]

    nets = defaultdict(list)
    for block in section("NETS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block)
        if not name:
            continue
        head = block.split("+ ROUTED")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[name.group(1)].append((instance, pin))
    return {"text": text, "die": die, "components": components, "unplaced": unplaced, "pins": pins,
            "blockages": blockages, "rows": rows, "nets": nets}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def side_of(point, die):
    x, y = point
    gaps = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(gaps, key=gaps.get)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser(description="holds a placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="the outline record written with the floorplan")
    parser.add_argument("--utilization", type=float, required=True, help="target share of the core")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--flow-scripts", nargs="+", required=True)
    parser.add_argument("--reset-sync-pattern", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    faults = []
    lines = []
    design = read_def(arguments.def_file)
    sizes = lef_sizes(arguments.lefs)
    outline = json.loads(Path(arguments.outline).read_text())
    die = design["die"]
    core = outline["core"]
    components = design["components"]

    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        faults.append(f"no LEF size for {', '.join(unknown[:5])}")
    if design["unplaced"]:
        faults.append(f"{design['unplaced']} instances are unplaced")

    # utilization
    frozen = outline["source"] == "frozen"
    # the synthesized cells with their scan twins, since the scan swap follows the floorplan
    planned = outline["utilization_with_scan"]
    if abs(planned - arguments.utilization) > arguments.tolerance:
        faults.append(f"the outline gives {100 * planned:.1f}% utilization with scan flops from {outline['source']}, "
                      f"not {100 * arguments.utilization:.0f}% within {100 * arguments.tolerance:.0f} points")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master in sizes)
    lines.append(f"outline {outline['core_width_um']} x {outline['core_height_um']} um core from {outline['source']}"
                 f"{' (frozen)' if frozen else ''}, synthesized utilization with scan flops {100 * planned:.1f}%")
    lines.append(f"placed utilization {100 * placed_area / core_area:.1f}% (cells, taps, buffers and macros over the core)")

    # macros
    macros = {name: entry for name, entry in components.items() if entry[0] in MACROS}
    if len(macros) != 24:
        faults.append(f"{len(macros)} macros, expected 24")
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        if orient not in ORIENTATIONS:
            faults.append(f"macro {name} stands in {orient}, not R0 or MY")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {status}, not fixed")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"macro {name} leaves the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"macros {first} and {second} overlap")
    lines.append(f"{len(macros)} macros, orientations {sorted({ORIENTATIONS.get(entry[4], entry[4]) for entry in macros.values()})}")

    # keep-outs
    channel_blockages = 0
    for blockage in design["blockages"]:
        touching = sum(1 for box in boxes.values()
                       if (abs(box[2] - blockage[0]) < 1e-3 or abs(box[0] - blockage[2]) < 1e-3) and box[1] < blockage[3] and blockage[1] < box[3])
        if touching >= 2:
            channel_blockages += 1
    if channel_blockages < 13:
        faults.append(f"{channel_blockages} pin channels have a placement blockage, expected 13")
    rows_under_macros = 0
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 0.27)
        for box in boxes.values():
            if row[0] < box[2] and box[0] < row[2] and row[1] < box[3] and box[1] < row[3]:
                rows_under_macros += 1
                break
    if rows_under_macros:
        faults.append(f"{rows_under_macros} rows run under a macro, so the macros have no keep-out")
    lines.append(f"{channel_blockages} pin channel blockages, {len(design['blockages'])} placement blockages, no rows under macros"
                 if not rows_under_macros else f"{rows_under_macros} rows under macros")

    # taps
    taps = defaultdict(list)
    for master, status, x, y, orient in components.values():
        if master == TAP_CELL:
            taps[round(y, 3)].append(x + sizes[master][0] / 2)
    for row in taps.values():
        row.sort()
    far = []
    for name, (master, status, x, y, orient) in components.items():
        if master in MACROS or master == TAP_CELL or master not in sizes:
            continue
        centre = x + sizes[master][0] / 2
        row = taps.get(round(y, 3), [])
        index = bisect.bisect_left(row, centre)
        nearest = min((abs(row[at] - centre) for at in (index - 1, index) if 0 <= at < len(row)), default=float("inf"))
        if nearest > TAP_REACH:
            far.append(name)
    if far:
        faults.append(f"{len(far)} cells lie over {TAP_REACH:g} um from a tap in their row, such as {far[0]}")
    lines.append(f"{sum(len(row) for row in taps.values())} taps, {len(far)} cells beyond {TAP_REACH:g} um of one")

    # pins
    sides = defaultdict(int)
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                continue
            if shape["at"] is None:
                faults.append(f"pin {name} is not placed")
                continue
            wanted = next(side for pattern, side in SIDES if glob_match(pattern, name))
            side = side_of(shape["at"], die)
            sides[side] += 1
            if side != wanted:
                faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
            layer = shape["layer"]
            number = int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else None
            if number is None or not int(ROUTING_LAYERS[0][1:]) <= number <= int(ROUTING_LAYERS[1][1:]):
                faults.append(f"pin {name} is on {layer}, outside {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    lines.append("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # routing layers of the flow
    settings = []
    for script in arguments.flow_scripts:
        for line in Path(script).read_text().splitlines():
            if re.match(r"\s*set_routing_layers\b", line):
                settings.append((script, line.strip()))
                for option, low, high in re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", line):
                    if int(low[1:]) < int(ROUTING_LAYERS[0][1:]) or int(high[1:]) > int(ROUTING_LAYERS[1][1:]):
                        faults.append(f"{script}: {option} routing on {low}-{high}, outside {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
            for layer in re.findall(r"-(?:hor|ver)_layers\s+\{?([^}\-]*)", line):
                for name in layer.split():
                    if above_top(name) or name in ("M1",):
                        faults.append(f"{script}: pins on {name}")
    if not settings:
        faults.append("no set_routing_layers in the flow scripts")
    lines.append(f"routing layers set {len(settings)} times, all within {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}"
                 if settings else "routing layers never set")

    # stack
    stack = check_def(design["text"])
    faults += [f"DEF: {fault}" for fault in stack]

    # scan
    flops = {name: master for name, (master, *_) in components.items() if re.match(r"(DFF|SDF)", master)}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF"))
    stray = [name for name in plain if not re.search(arguments.reset_sync_pattern, name)]
    if stray:
        faults.append(f"{len(stray)} flops are no scan flops and no reset synchronizer, such as {stray[0]}")
    by_pin = defaultdict(list)
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            by_pin[terminal].append(net)
    # follow scan_en through the buffer and inverter tree that repair builds, counting inversions; repair
    # may take clock inverters for it too
    start = by_pin[("PIN", "scan_en")]
    reached = {}
    seen = set()
    queue = [(net, 0) for net in start]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for instance, pin in design["nets"][net]:
            reached.setdefault((instance, pin), set()).add(inverted)
            master = components.get(instance, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                queue += [(following, inverted ^ master.startswith(("INV", "CKINV"))) for following in by_pin[(instance, "Y")]]
    enables = [(name, "SE") for name, (master, *_) in components.items() if master.startswith(("SDF", "ICG"))]
    loose = [name for name, pin in enables if reached.get((name, pin)) != {0}]
    if not start:
        faults.append("no net reaches the scan_en port")
    if loose:
        faults.append(f"{len(loose)} scan flops or clock gates have a test enable that scan_en does not reach, such as {loose[0]}")
    unstitched = sum(1 for name, (master, *_) in components.items() if master.startswith("SDF") and not by_pin[(name, "SI")])
    lines.append(f"{len(flops) - len(plain)} scan flops, {len(plain)} reset synchronizer flops kept, "
                 f"{len(enables)} test enables reached from scan_en, {unstitched} scan inputs not yet stitched")

    for line in lines:
        print(f"check-floorplan: {line}")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check-floorplan: {verdict}, {len(faults)} faults")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines + [f"FAIL {fault}" for fault in faults] + [verdict]) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
