#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

NAME = "clock-tree"


class CheckError(Exception):
    pass


# sinks by branch
# each sink with its early and late arrival, its cell's place, the clock gates on its way from the source and
# whether a data port reaches it; a gate is any cell that passes the clock and is neither a buffer nor an
# inverter. The session sources clock_tree.tcl first and reuses its walk procedures
SINKS_TCL = r"""
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out [open $::env(CLOCK_TREE_SINKS) w]
puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / $microns}] [expr {[$die yMin] / $microns}] \
  [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]

# port registers
# the cells at the end of a path from a data input port, or at the start of one to a data output port,
# through logic alone
set port_reached [dict create]
set data_inputs {}
set data_outputs {}
foreach port [get_ports -quiet $::env(CLOCK_TREE_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
if {[llength $data_inputs] == 0 || [llength $data_outputs] == 0} {
  error "clock tree: no data input or output port matches $::env(CLOCK_TREE_PORTS)"
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    dict set port_reached [get_full_name $cell] in 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    dict set port_reached [get_full_name $cell] out 1
  }
}

set gate_kinds [dict create]
proc is_gate {cell} {
  global gate_kinds
  set reference [get_property $cell ref_name]
  if {![dict exists $gate_kinds $reference]} {
    set library_cell [get_lib_cells -of_objects $cell]
    dict set gate_kinds $reference [expr {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]}]
  }
  dict get $gate_kinds $reference
}

foreach clock_name $::env(CLOCK_TREE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    continue
  }
  set drivers [lmap source [get_property $clock sources] {list $source {}}]
  set visited [dict create]
  while {[llength $drivers]} {
    set next {}
    foreach entry $drivers {
      lassign $entry driver gates
      foreach net [driven_nets $driver] {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load direction] ne "input" || [dict exists $visited $load]} {
            continue
          }
          dict set visited $load 1
          lassign [load_kind $load] kind names
          set cell [get_cells -of_objects $load]
          if {$kind eq "pass"} {
            set through $gates
            if {[is_gate $cell]} {
              lappend through [get_full_name $cell]
            }
            foreach output [clock_outputs $load $names] {
              lappend next [list $output $through]
            }
          } elseif {$kind eq "sink"} {
            set name [get_full_name $cell]
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            set ports {}
            foreach side {in out} {
              if {[dict exists $port_reached $name $side]} {
                lappend ports $side
              }
            }
            puts $out [format "sink %s %s %.1f %.1f %s %.2f %.2f %s %s" $clock_name [get_full_name $load] \
              [get_property $load arrival_min_rise] [get_property $load arrival_max_rise] \
              [expr {[is_macro $load] ? "macro" : "register"}] [expr {$x / $microns}] [expr {$y / $microns}] \
              [expr {[llength $gates] ? [join $gates ,] : "-"}] [expr {[llength $ports] ? [join $ports ,] : "-"}]]
          }
        }
      }
    }
    set drivers $next
  }
}
puts $out "end"
close $out
"""

SINK_LINE = re.compile(r"sink (\S+) (\S+) (-?\d+\.\d|(?i:-?inf)) (-?\d+\.\d|(?i:-?inf)) (macro|register) "
                       r"(-?\d+\.\d\d) (-?\d+\.\d\d) (\S+) (-|in|out|in,out)")
DIE_LINE = re.compile(r"die (-?\d+\.\d\d) (-?\d+\.\d\d) (-?\d+\.\d\d) (-?\d+\.\d\d)")

# branches that hold each sink alone; the port registers overlap them
DISJOINT = ("root_gate", "root_gate_other", "ungated", "ungated_other", "macros_north", "macros_south")


def branches_of(clock_sink, root_gate, die_middle):
    """names of the branches that a sink belongs to"""
    _, _, _, kind, _, y, gates, ports = clock_sink
    if kind == "macro":
        names = ["macros_north" if y > die_middle else "macros_south"]
    elif not gates:
        names = ["ungated"]
    elif gates[0].startswith(root_gate + "."):
        names = ["root_gate" if len(gates) == 1 else "root_gate_other"]
    else:
        names = ["ungated_other"]
    if ports:
        names.append("ports")
        names += [f"ports_{side}" for side in ports]
    return names


def read_sinks(path, mode, corner, clocks, root_gate):
    """branch statistics of each clock from the sink list of one session"""
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[-1] != "end":
        raise CheckError(f"{mode} {corner}: incomplete sink list {path}")
    die = DIE_LINE.fullmatch(lines[0])
    if not die:
        raise CheckError(f"{mode} {corner}: unparsed line: {lines[0]}")
    die_middle = (float(die.group(2)) + float(die.group(4))) / 2
    arrivals = {}
    unclocked = {}
    for line in lines[1:-1]:
        match = SINK_LINE.fullmatch(line)
        if not match:
            raise CheckError(f"{mode} {corner}: unparsed line: {line}")
        clock, pin, early, late, kind, x, y, gates, ports = match.groups()
        if clock not in clocks:
            raise CheckError(f"{mode} {corner}: sink of an unmeasured clock: {line}")
        if "inf" in (early + late).lower():
            unclocked.setdefault(clock, []).append((pin, gates))
            continue
        sink = (pin, float(early), float(late), kind, float(x), float(y),
                [] if gates == "-" else gates.split(","), [] if ports == "-" else ports.split(","))
        for branch in branches_of(sink, root_gate, die_middle):
            arrivals.setdefault(clock, {}).setdefault(branch, []).append(sink)
    # a sink without a rising clock arrival leaves the tree unmeasured, and the clock's line above leaves it out
    if unclocked:
        raise CheckError("; ".join(f"{mode} {corner}: {len(sinks)} of {clocks[clock]['sinks']} sinks of {clock} have no "
                                   f"rising clock arrival, {sinks[0][0]} first, behind {sinks[0][1]}"
                                   for clock, sinks in unclocked.items()))
    statistics = {}
    for clock, fields in clocks.items():
        branches = arrivals.get(clock, {})
        counted = sum(len(branches.get(branch, [])) for branch in DISJOINT)
        if counted != int(fields["sinks"]):
            raise CheckError(f"{mode} {corner}: {counted} sinks of {clock} listed by branch against {fields['sinks']} in its tree")
        for branch, sinks in branches.items():
            statistics.setdefault(clock, {})[branch] = {
                "sinks": len(sinks),
                "min": min(sink[1] for sink in sinks),
                "max": max(sink[2] for sink in sinks),
                "mean": sum(sink[1] + sink[2] for sink in sinks) / (2 * len(sinks)),
                "middle_min": min((sink[1] + sink[2]) / 2 for sink in sinks),
                "middle_max": max((sink[1] + sink[2]) / 2 for sink in sinks),
            }
    return statistics


def measure(arguments, mode, sdc, corner, libraries, parasitics, out):
    """one timer session: the clock trees of one mode at one corner"""
    result = out / f"{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    sinks = out / f"sinks_{mode}_{corner}.txt"
    sinks.unlink(missing_ok=True)
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, CLOCK_TREE_LEFS=" ".join(arguments.lefs), CLOCK_TREE_LIBS=" ".join(libraries),
                       CLOCK_TREE_DEF=arguments.layout, CLOCK_TREE_SDC=sdc, CLOCK_TREE_PARASITICS=parasitics,
                       CLOCK_TREE_RC=arguments.rc or "", CLOCK_TREE_CLOCKS=" ".join(arguments.clocks),
                       CLOCK_TREE_OUT=str(result), CLOCK_TREE_SINKS=str(sinks), CLOCK_TREE_PORTS=" ".join(arguments.ports))
    command = shlex.split(arguments.openroad) + [str(out / "session.tcl")]
    try:
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                 env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: no end after {arguments.timeout:g} s, see {log}")
    if run.returncode != 0 or not result.is_file() or not sinks.is_file():
        raise CheckError(f"{mode} {corner}: exit {run.returncode}, see {log}")

    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{mode} {corner}: incomplete result {result}")
    clocks = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "missing":
            raise CheckError(f"{mode} {corner}: the constraints define no clock {words[1]}")
        if words[0] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            if int(fields["sinks"]) == 0:
                raise CheckError(f"{mode} {corner}: clock {words[1]} reaches no register or macro")
            clocks[words[1]] = fields
        elif words[0] == "slew":
            match = re.fullmatch(r"slew (\S+) worst (\S+) at (\S+) over (\d+)", line)
            if not match or match.group(1) not in clocks:
                raise CheckError(f"{mode} {corner}: unparsed line: {line}")
            clocks[match.group(1)].update(worst=match.group(2), worst_pin=match.group(3), over=match.group(4))
        elif words[0] == "over":
            print(f"{NAME}: {mode} {corner}: {words[1]} slew {words[3]} ps at {words[2]}")
        else:
            raise CheckError(f"{mode} {corner}: unparsed line: {line}")
    for clock in arguments.clocks:
        if clock not in clocks or "worst" not in clocks[clock]:
            raise CheckError(f"{mode} {corner}: no result for clock {clock}")
    statistics = read_sinks(sinks, mode, corner, clocks, arguments.root_gate)
    for clock, expected in arguments.branches.items():
        for branch in expected:
            if statistics.get(clock, {}).get(branch, {}).get("sinks", 0) == 0:
                raise CheckError(f"{mode} {corner}: branch {branch} of {clock} has no sinks")
    return clocks, statistics


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of each clock at the register and macro "
                                                 "clock pins, and the slew at every pin of each tree, by mode and corner")
    parser.add_argument("--def", dest="layout", required=True, help="layout with its clock trees")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIBERTY",
                        help="a corner's name, then its Liberty files, macros included")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--estimate", action="store_true",
                        help="without parasitics for a corner, estimate them from placement, else take none")
    parser.add_argument("--rc", help="wire resistance and capacitance for the estimate")
    parser.add_argument("--clocks", nargs="+", default=["clk", "clk_reg"])
    parser.add_argument("--root-gate", required=True, help="instance of the root clock gate")
    parser.add_argument("--ports", nargs="+", required=True, help="data ports, whose registers are the port registers")
    parser.add_argument("--branches", nargs="+", default=[], metavar="CLOCK=BRANCH,...",
                        help="branches that must hold sinks: " + ", ".join(DISJOINT) + ", ports, ports_in, ports_out")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "session.tcl").write_text(f"source {{{Path(__file__).resolve().parent / 'clock_tree.tcl'}}}\n{SINKS_TCL}")
    expected = {}
    for entry in arguments.branches:
        clock, _, names = entry.partition("=")
        expected[clock] = [name for name in names.split(",") if name]
    arguments.branches = expected
    spefs = dict(arguments.spef)
    rows = []
    branch_rows = []
    errors = []
    limited = False
    over = 0
    worst_margin = None
    try:
        inputs = [arguments.layout, *arguments.lefs] + [sdc for _, sdc in arguments.mode] + list(spefs.values())
        inputs += [library for corner in arguments.corner for library in corner[1:]]
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        if any(len(corner) < 2 for corner in arguments.corner):
            raise CheckError("a corner without Liberty")
        unknown = set(spefs) - {corner[0] for corner in arguments.corner}
        if unknown:
            raise CheckError(f"parasitics for no corner: {' '.join(sorted(unknown))}")
        sessions = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode, sdc in arguments.mode:
                for corner, *libraries in arguments.corner:
                    parasitics = spefs.get(corner, "placement" if arguments.estimate else "none")
                    sessions.append((mode, corner, parasitics,
                                     pool.submit(measure, arguments, mode, sdc, corner, libraries, parasitics, out)))
        for mode, corner, parasitics, session in sessions:
            try:
                clocks, statistics = session.result()
            except CheckError as error:
                errors.append(str(error))
                continue
            for clock in arguments.clocks:
                fields = clocks[clock]
                rows.append((mode, corner, clock, fields, parasitics))
                branch_rows.append((mode, corner, clock, statistics.get(clock, {})))
                if fields["limit"] != "none":
                    limited = True
                    over += int(fields["over"])
                    margin = float(fields["limit"]) - float(fields["worst"])
                    worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unrun clock-path-limit")
        return 1

    # table by mode, corner and clock, in ps
    header = f"{'mode':6s} {'corner':6s} {'clock':8s} {'sinks':>6s} {'macros':>6s} {'lat min':>8s} {'lat max':>8s} " \
             f"{'skew':>7s} {'slew':>7s} {'limit':>6s} {'over':>5s}  parasitics, worst pin"
    table = [header]
    for mode, corner, clock, fields, parasitics in rows:
        table.append(f"{mode:6s} {corner:6s} {clock:8s} {fields['sinks']:>6s} {fields['macros']:>6s} "
                     f"{fields['latency_min']:>8s} {fields['latency_max']:>8s} {fields['skew']:>7s} {fields['worst']:>7s} "
                     f"{fields['limit']:>6s} {fields['over']:>5s}  {Path(parasitics).name}, {fields['worst_pin']}")

    # the same by branch: min is the earliest early arrival, max the latest late one, mean and mid skew go by
    # the middle of each sink's early and late arrival, as the port budgets do
    table.append("")
    table.append(f"{'mode':6s} {'corner':6s} {'clock':8s} {'branch':16s} {'sinks':>6s} {'lat min':>8s} {'lat max':>8s} "
                 f"{'mean':>7s} {'skew':>7s} {'mid skew':>8s}")
    for mode, corner, clock, statistics in branch_rows:
        for branch in [*DISJOINT, "ports", "ports_in", "ports_out"]:
            if branch not in statistics:
                continue
            figures = statistics[branch]
            table.append(f"{mode:6s} {corner:6s} {clock:8s} {branch:16s} {figures['sinks']:>6d} {figures['min']:>8.1f} "
                         f"{figures['max']:>8.1f} {figures['mean']:>7.1f} {figures['max'] - figures['min']:>7.1f} "
                         f"{figures['middle_max'] - figures['middle_min']:>8.1f}")
        means = sorted((statistics[branch]["mean"], branch) for branch in DISJOINT if branch in statistics)
        table.append(f"{mode:6s} {corner:6s} {clock:8s} spread of branch means {means[-1][0] - means[0][0]:.1f} ps, "
                     f"{means[0][1]} {means[0][0]:.1f} to {means[-1][1]} {means[-1][0]:.1f}")
    (out / "clock_tree.rpt").write_text("\n".join(table) + "\n")
    for line in table:
        if line:
            print(f"{NAME}: {line}")

    if errors:
        for error in errors:
            print(f"{NAME}: {error}")
        print(f"CHECK {NAME} FAIL unrun clock-path-limit")
        return 1
    worst = max(float(fields["worst"]) for _, _, _, fields, _ in rows)
    if not limited:
        print(f"{NAME}: the constraints set no clock-path slew limit, so the slews are reported only")
        print(f"CHECK {NAME} PASS {worst:.1f}ps none")
        return 0
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"{NAME}: {over} clock-tree pins over their clock-path slew limit, least margin {worst_margin:.1f} ps")
    print(f"CHECK {NAME} {verdict} {over} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
