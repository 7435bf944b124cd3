# Cliffside-HC

Cliffside-HC is a shot-stream resist-heating correction engine for a variable-shaped-beam mask writer.
Shots enter in write order on a 128-bit valid/ready port and stay in a window of 2,048 entries, where each
is updated three times from the heat of its spatial neighbors (dose times area times a tabulated kernel of
distance and write-time lag) and rescaled through a sensitivity curve. The corrected shot leaves on a
128-bit valid/ready port. Kernel tables and the curve are loaded through a request/acknowledge register
port on a clock of its own. The block is one level, `cliffside`, on ASAP7 with the metal stack cut to M1
to M7, at 1.0 GHz, with six kernel lanes and 24 SRAM macros.

![Routed layout](doc/images/layout.png)

**The block is not signed off.** The table gives the targets of the requirements against the measured
results. Each figure names the run that made it (runs/). R12 is the last RTL (d0c51bc, the second change
after the freeze) on the frozen outline with the final power grid.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, no negative slack | slack check passed; +51.9 ps worst setup (func, SS) | R12, sign-off |
| hold at SS and FF, both modes | no negative slack | slack check passed; +9.1 ps worst hold (FF, func and shift), +30.3 ps at SS | R12, sign-off |
| placed design | worst slack no worse than -50 ps | met at SS after global placement, ideal clocks; the placement check passed | R12 placement, sign-off |
| static IR drop, each rail | at most 2.5% | VDD 1.79% (12.5 mV), VSS 1.88% (13.2 mV); R9 had 2.65% on VSS (doc/power_grid.rst) | R12, sign-off |
| throughput figure: cycles per shot x lanes / (3 x terms per update) | at most 1.0 | 1.014 (13.20 cycles a shot, 26.03 terms an update, 6 lanes) | bench workload |
| terms per update in the workload | at least 24 | 26.03 | bench workload |
| dose loop, last term's dose read to new dose visible | at most 12 cycles | 12 cycles on every update (RTL assertion) | bench, built with assertions |
| logic cells at synthesis | about 50,000 planned, 100,000 ceiling in the limits | 109,662 (125,464 cells routed); the size check passes | synthesis of d0c51bc, R12 |
| SLVT share of standard-cell instances | at most 35% | 8.86% | R12, own check |
| idle standard-cell power against full load | at most 15% | 1.05% (0.681 mW idle against 64.74 mW in the workload, standard cells at TT) | R12 routed netlist with extracted wires, own check |
| outline | about 3:2, 52% at RTL freeze | die 306.720 x 209.520 um (64,264 um2, 1.46:1), core 302.400 x 205.200 um; 51.9% with scan flops from synthesis at the freeze (51.7% for d0c51bc), 54.61% routed | RTL freeze, R12 |
| clock tree, func at SS | (reported) | clk 222.5 to 339.9 ps insertion, 117.3 ps skew; clk_reg 116.3 to 139.4 ps, 23.1 ps | R12, own check |
| pin edges | shot in west, shot out east, register port south | as required | R12, floorplan check |
| layers | signals M2 to M7, nothing above M7 | nothing above M7 in the platform, the routed DEF or the GDS | R12, stack check |
| router DRC, antennas | none | 0 router violations, 0 antenna violations; sign-off DRC passed | R12 |
| scan | every chain shifts | 16 chains, 26,854 flops, all shift | R12, own check |
| reset | no control output unknown after reset | none on the RTL, the synthesized netlist or the routed netlist (R10's netlist failed: design review C1, fixed in 2738c15) | R12, own four-state check |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 14 of 20 | R12, sign-off |
| coverage | 90% lines and branches | passed | R12, sign-off |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the function, exactly, and the microarchitecture, floorplan, clocking and scan |
| doc/interface.rst | ports, handshakes, register map, resets, what is seen where requests meet |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/integration.rst | hand-off views, boundary timing, power feed, programming and test |
| doc/power_grid.rst | strap pitches and widths, supply pin positions, static drop |
| runs/ | the run table and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the model's own tests, checks that the committed cases equal a fresh generation, runs the
sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement
and scan stitching with its constraint, placement and supply checks, the equivalence check of that
netlist against the RTL, the early sign-off on the placed design, and the floorplan and scan check. It
prints one line a step and a closing `N passed, N failed` line.

`make gds views` builds the routed block, its GDS and its timing views from the repository, and
`make signoff` runs the whole sign-off and the project's own checks on it. build/ is the build folder;
a developer may make it a link to a folder elsewhere.

The project needs the machine's installed tools: the `signoff` command (the project's sign-off, which
the project configures in signoff/ and does not change), the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and the step each one runs, OpenROAD
for pictures, KLayout for the GDS, Verilator for the bench, and the ASAP7 kit under `$FLOW_HOME` and
`$PDK_ROOT`. Python 3 with its standard library runs the model and the scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, package first |
| tb/ | the self-checking testbench, the benches of the own checks, simulation models of the SRAMs |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases (model/generate_cases.py) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | layout stages (OpenROAD Tcl) and their Python helpers, flow/config.mk |
| scripts/ | the project's own checks and helpers |
| signoff/ | the sign-off configuration, the locked limits, the pending list |
| tools/ | everything that names the installed tools |

## Status

RTL freeze is declared (runs/rtl_freeze.rst) at commit 3be47cd, whose synthesis gave 111,056 logic
cells, 16,925.5 um2 of standard cells (18,882.7 um2 with the scan flops) and 13,342.6 um2 of macros; the
outline that 52% gives at 3:2 (core 302.400 x 205.200 um, die 306.720 x 209.520 um, 64,264 um2) is fixed
in flow/config.mk. Two RTL changes followed the freeze, each for a fault that a check found. From commit
2738c15 the register port's clk side takes no request until 64 clk cycles after the core reset, for a
fault that the four-state reset simulation of the routed netlist found (design review C1). From commit
d0c51bc the dose pipeline holds the root clock gate open while it holds an update, for a fault that a
new bench stripe found, in which the gate closed before the last update of a drain had left its word
(design review C2). Synthesis of d0c51bc gives 109,662 logic cells and 18,762.6 um2 with the scan flops,
51.7% of the frozen core with the macros.

The block reaches GDS at full size on the frozen outline (run R12), routes clean on M2 to M7, and meets
setup and hold in sign-off at SS, TT and FF in both modes. The whole sign-off run on R12
(runs/signoff_r12.rst) ended `SIGNOFF OPEN`: 26 checks passed, among them slack, gatesim, DRC, LVS,
routing, crossings, clocks, electrical, power and the drop, and the two that failed, the mutant bar over
all modules and the throughput goal, are on the pending list. The block is therefore not signed off. The
earlier whole runs are in runs/signoff_first.rst (R7), runs/signoff_r9.rst (R9, ended by the session's
time without a verdict), runs/signoff_r10.rst (R10, the frozen RTL, whose reset fault R11 fixes) and
runs/signoff_r11.rst (R11, before the gate fault was found).

Open items stand in signoff/pending, each with its figure:

- the throughput goal (1.014 against 1.0), which the chain of dependent updates and banks that run short
  of terms keep above 1.0 (runs/throughput.rst);
- the mutant bar over all modules (25 of 30 against 26), where all five survivors change only the root
  clock gate's enable, which the ports show only as power (runs/mutants.rst);
- the logic cell count, about twice the plan's 50,000 (runs/sizing.rst);
- the bench's own misses (rows bench_*): the clock gating that no port shows, the lane sums above 2^33
  that no run reaches, two mutant kills that rest on cycle timing, and the two parts of the dose
  pipeline's busy term, which no run tells apart. The sign-off command takes one list
  of open items and stops when a second stands beside it, so these stand in signoff/pending and not in a
  list of the bench's own.

The project's own checks (scripts/checks.mk) measure what the sign-off command does not: the scan shift
through every chain, a four-state reset simulation in the simulator on the RTL and on the routed netlist,
the SLVT share, utilization, clock skew and insertion delay with the clock-pin slew, and idle power
against full load. `make checks` runs them on the routed block, and `make signoff` runs them after the
sign-off command. On R12 all seven pass (runs/signoff_r12.rst).
