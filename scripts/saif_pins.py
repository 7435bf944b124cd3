#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import ReadError, read_netlist_connections  # noqa: E402


def unescape(name):
    return name.replace("\\", "")


def read_net_activity(path, scope):
    """duration and the (T0, T1, TX, TC) of every net in the scope's own NET block"""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", text)
    if not duration or not timescale:
        raise ReadError(f"{path}: no DURATION or TIMESCALE")
    depth = 0
    path_names = []
    activity = {}
    inside = False
    for line in text.splitlines():
        stripped = line.strip()
        instance = re.match(r"\(INSTANCE\s+(\S+)", stripped)
        if instance:
            path_names.append(unescape(instance.group(1)))
            continue
        if stripped == "(NET":
            inside = path_names == scope
            depth = 1
            continue
        if depth and stripped == ")":
            depth = 0
            inside = False
            continue
        if not depth and stripped == ")" and path_names:
            path_names.pop()
            continue
        if inside:
            match = re.match(r"\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)", stripped)
            if not match:
                raise ReadError(f"{path}: unparsed net line: {stripped[:80]}")
            activity[unescape(match.group(1))] = match.groups()[1:]
    if not activity:
        raise ReadError(f"{path}: no net under {'/'.join(scope)}")
    return duration.group(1), timescale.group(1), activity


def pin_nets(pins):
    """single-bit pins and their nets, with concatenations split into bits, most significant first"""
    for pin, net in pins.items():
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", unescape(bit)
        elif net:
            yield pin, net


def main():
    parser = argparse.ArgumentParser(description="turn the net activity of a flat netlist into activity of its "
                                                 "instances' pins, which the power analysis reads")
    parser.add_argument("--saif", required=True, help="net activity under the scope")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top, with / between levels")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    try:
        duration, timescale, activity = read_net_activity(arguments.saif, scope)
        ports, instances, assigns = read_netlist_connections(arguments.netlist)
    except (ReadError, OSError) as error:
        print(f"saif_pins: {error}")
        return 1

    def net_activity(net):
        while net not in activity and net in assigns:
            net = assigns[net]
        return activity.get(net)

    def entry(name, values):
        return f"({name} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    lines.append("(NET")
    lines += [entry(port, activity[port]) for port in ports if port in activity]
    lines.append(")")
    pins_written = 0
    pins_missing = 0
    for name, (master, pins) in instances.items():
        found = []
        for pin, net in pin_nets(pins):
            values = net_activity(net)
            if values is None:
                if not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                    pins_missing += 1
                continue
            found.append(entry(pin, values))
        if found:
            lines += [f"(INSTANCE {name}", "(NET"] + found + [")", ")"]
            pins_written += len(found)
    lines += [")"] * len(scope)
    lines.append(")")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"saif_pins: {pins_written} pins of {len(instances)} instances, {pins_missing} pins on nets without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
