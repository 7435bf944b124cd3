#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
OTHER_LINE = re.compile(r"^(input|output|inout|wire|assign|supply[01])\b|^\.|^\);$|^//|^/\*.*\*/$")
FIELDS = ("cells", "flops", "clock_gates", "ties", "macros")


def parse_netlist(path):
    modules = {}
    module = None
    in_header = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if module is None:
            match = re.match(r"^module\s+([\w$]+)\s*\(", line)
            if match:
                module = match.group(1)
                modules[module] = []
                in_header = not line.endswith(");")
            elif not line.startswith(("/*", "//")):
                sys.exit(f"unit_sizes: {path}:{number}: unparsed line outside a module: {line[:80]}")
            continue
        if in_header:
            in_header = not line.endswith(");")
            continue
        if line == "endmodule":
            module = None
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            modules[module].append((match.group(1), match.group(2).lstrip("\\")))
        elif not OTHER_LINE.match(line):
            sys.exit(f"unit_sizes: {path}:{number}: unparsed line: {line[:80]}")
    if module is not None:
        sys.exit(f"unit_sizes: {path}: module {module} has no endmodule")
    return modules


def leaf_counts(master, macros):
    counts = Counter(macros=0, cells=0, flops=0, clock_gates=0, ties=0)
    if master in macros:
        counts["macros"] = 1
        return counts
    counts["cells"] = 1
    counts["flops"] = int(bool(FLOP.match(master)))
    counts["clock_gates"] = int(bool(CLOCK_GATE.match(master)))
    counts["ties"] = int(bool(TIE.match(master)))
    return counts


def module_counts(name, modules, macros, memo):
    if name in memo:
        return memo[name]
    total = Counter({field: 0 for field in FIELDS})
    for master, _ in modules[name]:
        if master in modules:
            total.update(module_counts(master, modules, macros, memo))
        else:
            total.update(leaf_counts(master, macros))
    memo[name] = total
    return total


# variants of one module written for different places (m, m$1, m$2) share its base name
def base_name(module):
    return module.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist with the hierarchy kept")
    parser.add_argument("--flat", required=True, help="flat netlist of the same RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="percent")
    arguments = parser.parse_args()
    macros = set(arguments.macros)

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_sizes: no module {arguments.top} in {arguments.netlist}")
    memo = {}
    rows = []
    top_own = Counter({field: 0 for field in FIELDS})
    for master, name in modules[arguments.top]:
        if master in modules:
            rows.append((name, base_name(master), module_counts(master, modules, macros, memo)))
        else:
            top_own.update(leaf_counts(master, macros))
    if not rows:
        sys.exit(f"unit_sizes: {arguments.top} in {arguments.netlist} has no hierarchy")
    total = module_counts(arguments.top, modules, macros, {})

    flat_modules = parse_netlist(arguments.flat)
    if arguments.top not in flat_modules:
        sys.exit(f"unit_sizes: no module {arguments.top} in {arguments.flat}")
    flat = module_counts(arguments.top, flat_modules, macros, {})

    # units of one module with several instances, such as the lanes, also get a row of their sum
    groups = Counter(module for _, module, _ in rows)
    group_sums = {}
    for _, module, counts in rows:
        if groups[module] > 1:
            group_sums.setdefault(module, Counter({field: 0 for field in FIELDS})).update(counts)

    width = max(len(name) for name, _, _ in rows) + 2
    header = f"{'instance':<{width}}{'module':<18}" + "".join(f"{field:>13}" for field in FIELDS)
    print(header)
    for name, module, counts in sorted(rows, key=lambda row: -row[2]["cells"]):
        print(f"{name:<{width}}{module:<18}" + "".join(f"{counts[field]:>13,}" for field in FIELDS))
    for module, counts in group_sums.items():
        label = f"{groups[module]} x {module}"
        print(f"{label:<{width}}{module:<18}" + "".join(f"{counts[field]:>13,}" for field in FIELDS))
    print(f"{'(top level)':<{width}}{arguments.top:<18}" + "".join(f"{top_own[field]:>13,}" for field in FIELDS))
    print(f"{'sum':<{width}}{'':<18}" + "".join(f"{total[field]:>13,}" for field in FIELDS))
    print(f"{'flat':<{width}}{'':<18}" + "".join(f"{flat[field]:>13,}" for field in FIELDS))

    failed = False
    for field in ("cells", "flops"):
        if flat[field] == 0:
            print(f"unit_sizes: FAIL the flat netlist has no {field}")
            failed = True
            continue
        difference = 100.0 * (total[field] - flat[field]) / flat[field]
        verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
        print(f"unit_sizes: {verdict} {field} by unit {total[field]:,} against flat {flat[field]:,} "
              f"({difference:+.2f}%, limit {arguments.tolerance:g}%)")
        failed = failed or verdict == "FAIL"
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
