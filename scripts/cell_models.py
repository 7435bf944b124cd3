#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="one run-time file of the kit's cell models for every threshold")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models of one threshold")
    parser.add_argument("--suffix", default="_ASAP7_75t_R", help="name suffix of that threshold")
    parser.add_argument("--suffixes", nargs="+", default=["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"],
                        help="suffixes to write each cell under")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="physical cells without a model (taps, fill, decap), by name without the suffix")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the kit repeats its primitives in several files, so each is kept once
    primitives = {}
    modules = {}
    for path in arguments.models:
        text = Path(path).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\s*$", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\s*$", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        print(f"cell_models: no module in {' '.join(arguments.models)}")
        return 1

    pattern = re.compile(re.escape(arguments.suffix) + r"\b")
    parts = ["`timescale 1ns/10ps", "`celldefine"]
    parts.extend(primitives.values())
    for suffix in arguments.suffixes:
        for body in modules.values():
            parts.append(pattern.sub(suffix, body))
    # physical cells have no signal pins, so an empty module stands for each
    for suffix in arguments.suffixes:
        for name in arguments.empty:
            if name + arguments.suffix not in modules:
                parts.append(f"module {name}{suffix};\nendmodule")
    parts.append("`endcelldefine")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n\n".join(parts) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(arguments.suffixes)} thresholds, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
