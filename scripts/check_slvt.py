#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import ReadError, read_def_components, read_lef_masters, read_netlist_instances  # noqa: E402

NAME = "slvt-share"


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard-cell instances")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout", help="placed or routed DEF")
    source.add_argument("--netlist", help="flat structural Verilog")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs, for the class of each master")
    parser.add_argument("--slvt", default=r"_SL$", help="regular expression that matches SLVT master names")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    parser.add_argument("--report", help="file for the count by threshold")
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(arguments.lefs)
        if arguments.layout:
            instances = read_def_components(arguments.layout)["components"]
        else:
            instances = read_netlist_instances(arguments.netlist, masters)
    except (ReadError, OSError) as error:
        print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unread {arguments.limit:g}%")
        return 1

    # standard cells only
    # macros, well taps, end caps, fill and decap (class CORE SPACER) are left out; tie cells count
    slvt = re.compile(arguments.slvt)
    counts = Counter()
    for instance, master in instances:
        if master not in masters:
            print(f"{NAME}: instance {instance} of {master}, which no LEF holds")
            print(f"CHECK {NAME} FAIL unread {arguments.limit:g}%")
            return 1
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            counts[f"left out ({kind.lower()})"] += 1
            continue
        counts["slvt" if slvt.search(master) else "other"] += 1

    cells = counts["slvt"] + counts["other"]
    if cells == 0:
        print(f"{NAME}: no standard cell")
        print(f"CHECK {NAME} FAIL unread {arguments.limit:g}%")
        return 1
    share = 100.0 * counts["slvt"] / cells

    lines = [f"{name:24s} {count}" for name, count in sorted(counts.items())]
    lines.append(f"{'standard cells':24s} {cells}")
    lines.append(f"{'slvt share':24s} {share:.2f}%")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"{NAME}: {line}")

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"CHECK {NAME} {verdict} {share:.2f}% {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
