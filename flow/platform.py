#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

TOP_METAL = "M7"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def split_lef(text):
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    opener = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+(\S+)[^;]*$")
    while index < len(lines):
        match = opener.match(lines[index])
        if not match:
            blocks.append(("text", None, lines[index]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        start = index
        while not end.match(lines[index]):
            index += 1
            if index == len(lines):
                sys.exit(f"platform: {kind} {name} has no END")
        blocks.append((kind, name, "".join(lines[start:index + 1])))
        index += 1
    return blocks


def layers_used(block_text):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block_text, re.MULTILINE))


def reduce_tech_lef(text):
    blocks = split_lef(text)
    layers = [name for kind, name, _ in blocks if kind == "LAYER"]
    if TOP_METAL not in layers:
        sys.exit(f"platform: {TOP_METAL} is not a layer of the technology LEF")
    removed = set(layers[layers.index(TOP_METAL) + 1:])
    kept = []
    dropped = []
    for kind, name, block in blocks:
        if kind == "LAYER" and name in removed:
            dropped.append(f"{kind} {name}")
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and layers_used(block) & removed:
            dropped.append(f"{kind} {name}")
            continue
        kept.append(block)
    return "".join(kept), sorted(removed), dropped


def reduce_set_rc(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in removed:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_tracks(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in removed:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_extraction_rules(text, top):
    # the new top metal is written as the kit writes its own: empty UNDER and
    # DIAGUNDER tables and no OVERUNDER section
    paragraphs = re.split(r"\n(?=Metal \d+ )", text)
    head = re.sub(r"LayerCount \d+", f"LayerCount {top}", paragraphs[0])
    kept = [head]
    for paragraph in paragraphs[1:]:
        header = paragraph.split("\n", 1)[0].split()
        metal = int(header[1])
        numbers = [int(word) for word in header[2:] if word.isdigit()]
        section = header[2]
        if metal > top or any(number > top for number in numbers):
            continue
        if metal == top and section == "OVERUNDER":
            continue
        if metal == top and section in ("UNDER", "DIAGUNDER") and len(header) == 3:
            paragraph = f"Metal {metal} {section}\nWIDTH Table 0 entries: \n"
        kept.append(paragraph)
    body = "\n".join(kept).rstrip("\n")
    if not body.endswith("END DensityModel 0"):
        body += "\nEND DensityModel 0"
    return body + "\n"


def reduce_klayout_tech(text, removed, tech_lef, layer_properties):
    connections = []
    for line in text.splitlines(keepends=True):
        connection = re.search(r"<connection>(.*)</connection>", line)
        symbol = re.search(r"<symbols>(\w+)=", line)
        if connection and set(connection.group(1).split(",")) & removed:
            continue
        if symbol and symbol.group(1) in removed:
            continue
        connections.append(line)
    text = "".join(connections)

    def keep_entry(entry):
        layer = entry.strip("'").split(":")[0].strip().split(".")[0]
        return layer not in removed

    def reduce_map(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        return "layer_map(" + ";".join(entry for entry in entries if keep_entry(entry)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", reduce_map, text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{layer_properties.parent}/</base-path>", text)
    text = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                  f"<layer-properties_file>{layer_properties.name}</layer-properties_file>", text)
    return text


def reduce_layer_properties(text, removed):
    pattern = re.compile(r"\s*<properties>.*?</properties>", re.DOTALL)

    def keep(match):
        name = re.search(r"<name>([^<]*)</name>", match.group(0))
        words = name.group(1).split() if name else []
        return "" if set(words) & removed else match.group(0)

    return pattern.sub(keep, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    tech, removed, dropped = reduce_tech_lef((kit / TECH_LEF).read_text())
    removed = set(removed)
    tech_lef = out / "asap7_tech_7m.lef"
    tech_lef.write_text(tech)

    (out / "setRC.tcl").write_text(reduce_set_rc((kit / "setRC.tcl").read_text(), removed))
    (out / "make_tracks.tcl").write_text(reduce_tracks((kit / "openRoad/make_tracks.tcl").read_text(), removed))
    top = int(TOP_METAL[1:])
    (out / "rcx_patterns.rules").write_text(reduce_extraction_rules((kit / "rcx_patterns.rules").read_text(), top))

    layer_properties = out / "asap7_7m.lyp"
    layer_properties.write_text(reduce_layer_properties((kit / "KLayout/asap7.lyp").read_text(), removed))
    (out / "asap7_7m.lyt").write_text(
        reduce_klayout_tech((kit / "KLayout/asap7.lyt").read_text(), removed, tech_lef, layer_properties))

    (out / "removed.txt").write_text("\n".join(dropped) + "\n")
    print(f"platform: {len(dropped)} layers, vias and rules above {TOP_METAL} removed into {out}")


if __name__ == "__main__":
    main()
