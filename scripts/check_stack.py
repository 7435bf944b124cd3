#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

TOP_METAL = 7
PLATFORM_FILES = ["asap7_tech_7m.lef", "setRC.tcl", "make_tracks.tcl", "rcx_patterns.rules", "asap7_7m.lyt"]
# the kit's full layer map names the GDS layers above M7 that the reduced one leaves out
KIT_LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"


def above_top(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if match:
        kind, number = match.group(1), int(match.group(2))
        return number > TOP_METAL if kind == "M" else number >= TOP_METAL
    return layer.lower() == "pad"


def check_abstract(text):
    """pins and obstructions of a block's abstract, layer by layer"""
    faults = []
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macros:
        return ["no MACRO in the abstract"]
    for name, body in macros:
        shapes = 0
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                if above_top(layer):
                    faults.append(f"macro {name}: shapes on {layer}")
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    faults.append(f"macro {name}: a shape without a layer")
                shapes += 1
            elif words[0] == "VIA":
                faults.append(f"macro {name}: a via, which this check does not read")
        if not shapes:
            faults.append(f"macro {name}: no shapes")
    return faults


def check_lef(text):
    if re.search(r"^\s*MACRO\s", text, re.MULTILINE):
        return check_abstract(text)
    faults = []
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.MULTILINE)
    routing = []
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if re.search(r"TYPE\s+ROUTING", block.group(2)):
            routing.append(block.group(1))
    for layer in layers:
        if above_top(layer):
            faults.append(f"layer {layer}")
    if routing and routing[-1] != f"M{TOP_METAL}":
        faults.append(f"top routing layer is {routing[-1]}, not M{TOP_METAL}")
    for kind in ("VIA", "VIARULE", "NONDEFAULTRULE"):
        for block in re.finditer(rf"^\s*{kind}\s+(\S+)[^;\n]*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            used = re.findall(r"^\s*LAYER\s+(\S+)\s*;", block.group(2), re.MULTILINE)
            high = sorted({layer for layer in used if above_top(layer)})
            if high:
                faults.append(f"{kind.lower()} {block.group(1)} uses {' '.join(high)}")
    return faults


def check_tcl(text):
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        named = re.findall(r"-(?:layer|via)\s+(\S+)", line)
        if words[0] == "make_tracks" and len(words) > 1:
            named.append(words[1])
        for layer in named:
            if above_top(layer):
                faults.append(f"line {number}: {line.strip()}")
    return faults


def check_rules(text):
    faults = []
    count = re.search(r"LayerCount\s+(\d+)", text)
    if not count:
        faults.append("no LayerCount")
    elif int(count.group(1)) > TOP_METAL:
        faults.append(f"LayerCount {count.group(1)}")
    for header in re.findall(r"^Metal [^\n]*", text, re.MULTILINE):
        numbers = [int(word) for word in header.split()[1:] if word.isdigit()]
        if max(numbers) > TOP_METAL:
            faults.append(header)
    return faults


def check_klayout(text):
    faults = []
    for connection in re.findall(r"<connection>([^<]*)</connection>", text):
        if any(above_top(layer) for layer in connection.split(",")):
            faults.append(f"connection {connection}")
    for symbol in re.findall(r"<symbols>(\w+)=", text):
        if above_top(symbol):
            faults.append(f"symbol {symbol}")
    for entry in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)?\s*:", text):
        if above_top(entry):
            faults.append(f"layer map {entry}")
    return faults


def check_def(text):
    faults = []
    named = set(re.findall(r"\b(?:LAYER|ROUTED|NEW|FIXED|COVER|SHIELD|RECT|POLYGON)\s+([A-Za-z]+\d*)\b", text))
    # generated vias name their metal and cut layers together
    for layers in re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text):
        named.update(layers)
    for layer in sorted(named):
        if above_top(layer):
            faults.append(f"geometry on {layer}")
    return faults


def layer_numbers(map_text):
    """GDS layer and datatype of each name in a KLayout technology's layer map"""
    numbers = {}
    for name, layer, datatype in re.findall(r"'\s*([A-Za-z0-9]+)(?:\.[A-Z]+)?\s*:\s*(\d+)/(\d+)\s*'", map_text):
        numbers[(int(layer), int(datatype))] = name
    return numbers


def check_gds(path, map_path):
    import klayout.db as db

    names = layer_numbers(Path(map_path).read_text())
    if not names:
        return [f"no layer map in {map_path}"]
    layout = db.Layout()
    layout.read(str(path))
    faults = []
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes += count
        name = names.get((info.layer, info.datatype))
        if count and name and above_top(name):
            faults.append(f"{count} shapes on {name} ({info.layer}/{info.datatype})")
    if not shapes:
        faults.append("no shapes")
    return faults


def check_file(path, layer_map):
    if path.suffix == ".gds":
        return check_gds(path, layer_map)
    text = path.read_text()
    if path.suffix == ".lef":
        return check_lef(text)
    if path.suffix == ".tcl":
        return check_tcl(text)
    if path.suffix == ".rules":
        return check_rules(text)
    if path.suffix in (".lyt", ".lyp"):
        return check_klayout(text)
    if path.suffix == ".def":
        return check_def(text)
    return [f"unknown kind of file {path.name}"]


def main():
    parser = argparse.ArgumentParser(description=f"fails on any layer, via or rule above M{TOP_METAL}")
    parser.add_argument("paths", nargs="+",
                        help="a platform folder, or technology, RC, track, extraction, KLayout, DEF, GDS or abstract LEF files")
    parser.add_argument("--layer-map", default=str(KIT_LAYER_MAP),
                        help="KLayout technology whose layer map names every GDS layer of the full stack")
    arguments = parser.parse_args()

    files = []
    for name in arguments.paths:
        path = Path(name)
        if path.is_dir():
            files += [path / file for file in PLATFORM_FILES]
        else:
            files.append(path)

    failed = False
    for path in files:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            failed = True
            continue
        faults = check_file(path, arguments.layer_map)
        for fault in faults:
            print(f"FAIL {path}: {fault}")
        if faults:
            failed = True
        else:
            print(f"pass {path}: nothing above M{TOP_METAL}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
