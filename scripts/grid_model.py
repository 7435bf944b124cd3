"""Estimate how the static drop of the strap mesh changes with strap pitch and width.

The block is fed only where its straps end on its edges, so most of its drop lies across the straps that
carry the current in. The model treats each strap layer as a sheet that conducts along its straps only
(M6 east to west, M7 and M5 north to south), joined to the others at every point, held at the supply on
the die's edges and loaded by each instance's power at its place, a macro's spread over its footprint.
It solves the sheet on a 1 um grid by conjugate gradients and prints each grid's worst drop relative to
the first grid given, which is meant to be the measured one.
"""

import argparse
import re
import sys

import numpy

SHEET_OHMS = {"M5": 0.463, "M6": 0.38, "M7": 0.401}
MACRO_M5 = (0.12, 2.4)


def read_def(path):
    places = {}
    die = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if die is None:
                match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    die = [int(value) / 1000 for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    places[name.replace("\\", "")] = (cell, int(x) / 1000, int(y) / 1000, orient)
    if die is None:
        sys.exit("grid model: no die area in " + path)
    return die, places


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or "total_w" not in header:
            sys.exit("grid model: unexpected header in " + path)
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def conductance(layer, width, pitch):
    return width / (SHEET_OHMS[layer] * pitch)


def solve(load, east, north):
    def apply(value):
        padded = numpy.pad(value, 1)
        west = numpy.pad(east, ((0, 0), (1, 0)), mode="edge")[:, :-1]
        south = numpy.pad(north, ((1, 0), (0, 0)), mode="edge")[:-1, :]
        return (east * (value - padded[1:-1, 2:]) + west * (value - padded[1:-1, :-2])
                + north * (value - padded[2:, 1:-1]) + south * (value - padded[:-2, 1:-1]))

    drop = numpy.zeros_like(load)
    residual = load - apply(drop)
    direction = residual.copy()
    norm = (residual * residual).sum()
    for _ in range(20000):
        product = apply(direction)
        step = norm / (direction * product).sum()
        drop += step * direction
        residual -= step * product
        new_norm = (residual * residual).sum()
        if new_norm < 1e-34:
            return drop
        direction = residual + new_norm / norm * direction
        norm = new_norm
    sys.exit("grid model: the solver did not converge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="power of each instance, tab-separated")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--grid", action="append", required=True,
                        help="NAME:M7_PITCH:M6_PITCH:M5_WIDTH:M5_PITCH, straps 0.544 um wide on M6 and M7")
    args = parser.parse_args()

    die, places = read_def(args.def_file)
    sizes = read_sizes(args.lefs)
    power = read_power(args.power)
    columns = int(die[2] - die[0])
    rows = int(die[3] - die[1])
    load = numpy.zeros((rows, columns))
    macro_area = numpy.zeros((rows, columns), bool)
    unplaced = 0.0
    for name, watts in power.items():
        if name not in places:
            unplaced += watts
            continue
        cell, x, y, orient = places[name]
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        current = watts / args.volts
        if width > 5 and height > 5:
            x0, y0 = int(x), int(y)
            x1, y1 = min(columns, int(x + width) + 1), min(rows, int(y + height) + 1)
            load[y0:y1, x0:x1] += current / ((y1 - y0) * (x1 - x0))
            macro_area[y0:y1, x0:x1] = True
        else:
            load[min(rows - 1, int(y + height / 2)), min(columns - 1, int(x + width / 2))] += current
    if unplaced > 0.01 * sum(power.values()):
        sys.exit("grid model: %.1f%% of the power has no place in the DEF" % (100 * unplaced / sum(power.values())))

    reference = None
    print("grid                  worst drop (model)  relative  at (um)")
    for grid in args.grid:
        name, m7_pitch, m6_pitch, m5_width, m5_pitch = grid.split(":")
        east = numpy.full((rows, columns), conductance("M6", 0.544, float(m6_pitch)))
        vertical = conductance("M7", 0.544, float(m7_pitch))
        north = numpy.where(macro_area, vertical + conductance("M5", *MACRO_M5),
                            vertical + conductance("M5", float(m5_width), float(m5_pitch)))
        drop = solve(load, east, north)
        worst = drop.max()
        row, column = numpy.unravel_index(drop.argmax(), drop.shape)
        if reference is None:
            reference = worst
        print("%-20s  %8.1f mV          %5.0f%%    (%d, %d)" % (name, 1000 * worst, 100 * worst / reference, column, row))


if __name__ == "__main__":
    main()
