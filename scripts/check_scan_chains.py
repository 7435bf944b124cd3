#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import ReadError, read_lef_masters, read_netlist_connections  # noqa: E402

NAME = "scan-shift"


def main():
    parser = argparse.ArgumentParser(description="trace the chains of a chain file through a netlist and write the "
                                                 "lengths and polarities that the shift bench checks")
    parser.add_argument("--netlist", required=True, help="flat structural Verilog with stitched chains")
    parser.add_argument("--chains", required=True, help="one line a chain: scan_in port, scan_out port, flops in order")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--scan-input", default="SI", help="scan data pin of the scan flops")
    parser.add_argument("--inverting-outputs", nargs="+", default=["QN"])
    parser.add_argument("--buffers", default=r"^(BUF|HB)", help="masters that pass their input A to Y")
    parser.add_argument("--inverters", default=r"^INV", help="masters that invert their input A to Y")
    parser.add_argument("--bench-file", required=True, help="lines of scan_in bit, scan_out bit, length, inversion")
    arguments = parser.parse_args()

    Path(arguments.bench_file).unlink(missing_ok=True)

    def unread(reason):
        print(f"{NAME}: {reason}")
        print(f"CHECK {NAME} FAIL unread 0")
        return 1

    try:
        masters = read_lef_masters(arguments.lefs)
        ports, instances, assigns = read_netlist_connections(arguments.netlist)
    except (ReadError, OSError) as error:
        return unread(error)

    chains = []
    try:
        lines = Path(arguments.chains).read_text().splitlines()
    except OSError as error:
        return unread(error)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            return unread(f"{arguments.chains}:{number}: a chain needs two ports and at least one flop")
        chains.append((number, words[0], words[1], [word.lstrip("\\") for word in words[2:]]))
    if not chains:
        return unread(f"{arguments.chains}: no chain")

    # drivers of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            return unread(f"instance {name} of {master}, which no LEF holds")
        for pin, net in pins.items():
            if pin in masters[master]["outputs"] and net:
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    def trace(net):
        """the flop output or input port that drives net through buffers, inverters and assigns, and the inversions"""
        inversions = 0
        for _ in range(1000):
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                return None, f"net {net} has no driver", inversions
            instance, pin = drivers[net]
            if instance is None:
                return ("port", pin), None, inversions
            master = instances[instance][0]
            if re.search(arguments.buffers, master) or re.search(arguments.inverters, master):
                if re.search(arguments.inverters, master):
                    inversions += 1
                net = instances[instance][1].get("A")
                if net is None:
                    return None, f"{instance} ({master}) has no input A", inversions
                continue
            return ("flop", instance, pin), None, inversions
        return None, f"no end tracing {net}", inversions

    # each link of each chain
    failures = 0
    chained = set()
    bench = []
    for number, scan_in, scan_out, flops in chains:
        problems = []
        match_in = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
        match_out = re.fullmatch(r"scan_out\[(\d+)\]", scan_out)
        if not match_in or ports.get(scan_in) != "input":
            problems.append(f"{scan_in} is no scan_in bit of the netlist")
        if not match_out or ports.get(scan_out) != "output":
            problems.append(f"{scan_out} is no scan_out bit of the netlist")
        inversions = 0
        source = ("port", scan_in)
        for flop in flops:
            if flop in chained:
                problems.append(f"{flop} is on two chains or twice on one")
            chained.add(flop)
            if flop not in instances:
                problems.append(f"{flop} is not in the netlist")
                source = None
                continue
            master, pins = instances[flop]
            if arguments.scan_input not in masters[master]["pins"]:
                problems.append(f"{flop} ({master}) has no {arguments.scan_input} pin")
                source = None
                continue
            found, error, count = trace(pins.get(arguments.scan_input, ""))
            if error:
                problems.append(f"{flop}: {error}")
            elif source is not None and found[:2] != source[:2]:
                problems.append(f"{flop} {arguments.scan_input} is driven from {' '.join(found[1:])}, "
                                f"not from {' '.join(source[1:])}")
            inversions += count
            outputs = [pin for pin in masters[master]["outputs"] if pins.get(pin)]
            if len(outputs) != 1:
                problems.append(f"{flop} drives {len(outputs)} outputs")
                source = None
                continue
            if outputs[0] in arguments.inverting_outputs:
                inversions += 1
            source = ("flop", flop, outputs[0])
        if match_out and ports.get(scan_out) == "output":
            found, error, count = trace(scan_out)
            if error:
                problems.append(f"{scan_out}: {error}")
            elif source is not None and found[:2] != source[:2]:
                problems.append(f"{scan_out} is driven from {' '.join(found[1:])}, not from {' '.join(source[1:])}")
            inversions += count
        for problem in problems[:5]:
            print(f"{NAME}: chain on line {number}: {problem}")
        if problems:
            failures += 1
            continue
        print(f"{NAME}: {scan_in} to {scan_out}, {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        bench.append(f"{match_in.group(1)} {match_out.group(1)} {len(flops)} {inversions % 2}")

    # scan flops on no chain
    loose = sorted(name for name, (master, pins) in instances.items()
                   if arguments.scan_input in masters[master]["pins"] and name not in chained)
    for name in loose[:5]:
        print(f"{NAME}: scan flop {name} is on no chain")
    if loose:
        print(f"{NAME}: {len(loose)} scan flops on no chain")
        failures += 1

    if failures:
        print(f"CHECK {NAME} FAIL {failures} 0")
        return 1
    Path(arguments.bench_file).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.bench_file).write_text("\n".join(bench) + "\n")
    print(f"{NAME}: {len(bench)} chains, {len(chained)} flops traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
