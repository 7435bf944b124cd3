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
results. Each figure names the run that made it (runs/). R10 is the frozen RTL on the frozen outline with
the final power grid.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, no negative slack | slack check passed; +54.0 ps worst setup (func, SS) | R10, sign-off |
| hold at SS and FF, both modes | no negative slack | slack check passed; +4.3 ps worst hold (FF, both modes), +13.2 ps at SS | R10, sign-off |
| placed design | worst slack no worse than -50 ps | met at SS after global placement | R10 placement |
| static IR drop, each rail | at most 2.5% | VDD 1.78% (12.5 mV), VSS 1.85% (12.9 mV); R9 had 2.65% on VSS (doc/power_grid.rst) | R10, sign-off |
| throughput figure: cycles per shot x lanes / (3 x terms per update) | at most 1.0 | 1.014 (13.20 cycles a shot, 26.03 terms an update, 6 lanes) | bench workload |
| terms per update in the workload | at least 24 | 26.03 | bench workload |
| dose loop, last term's dose read to new dose visible | at most 12 cycles | 12 cycles on every update (RTL assertion) | bench, built with assertions |
| logic cells at synthesis | about 50,000 planned, 100,000 ceiling in the limits | 111,056 (125,333 cells routed); the size check passes | synthesis of 3be47cd, R10 |
| SLVT share of standard-cell instances | at most 35% | 9.48% | R10, own check |
| idle standard-cell power against full load | at most 15% | 1.17% (0.778 mW idle against 66.24 mW in the workload, standard cells at TT) | R10 routed netlist with extracted wires, own check |
| outline | about 3:2, 52% at RTL freeze | die 306.720 x 209.520 um (64,264 um2, 1.46:1), core 302.400 x 205.200 um; 51.9% with scan flops from synthesis, 54.6% routed | RTL freeze, R10 |
| clock tree, func at SS | (reported) | clk 209.9 to 315.3 ps insertion, 105.4 ps skew; clk_reg 122.5 to 144.9 ps, 22.4 ps | R10, own check |
| pin edges | shot in west, shot out east, register port south | as required | R10, floorplan check |
| layers | signals M2 to M7, nothing above M7 | nothing above M7 in the platform, the routed DEF or the GDS | R10, stack check |
| router DRC, antennas | none | 0 router violations, 0 antenna violations | R10 |
| scan | every chain shifts | 16 chains, 26,847 flops, all shift | R10, own check |
| reset | no control output unknown after reset | none on the RTL; on the synthesized and routed netlists every control output stays unknown when both resets are released together at their minimum lengths (design review C1) | R10, own four-state check |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 14 of 20 | R10, sign-off |
| coverage | 90% lines and branches | passed | R10, sign-off |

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

RTL freeze is declared (runs/rtl_freeze.rst): the RTL of commit 3be47cd, whose reset synchronizers assert
on clock edges, is the last RTL change; its synthesis gives 111,056 logic cells, 16,925.5 um2 of standard
cells (18,882.7 um2 with the scan flops) and 13,342.6 um2 of macros, and the outline that 52% gives at
3:2 (core 302.400 x 205.200 um, die 306.720 x 209.520 um) is fixed in flow/config.mk.

The block reaches GDS at full size on the frozen outline (run R10), routes clean on M2 to M7, and meets
setup and hold in sign-off at SS and FF in both modes. The whole sign-off run on R10 (runs/signoff_r10.rst)
passed 25 checks, among them slack, gatesim, DRC, LVS, routing, crossings, clocks, electrical and power;
the mutant bar and the throughput goal stayed open on their pending rows; and the drop check, whose
figures pass (VDD 1.78%, VSS 1.85%), failed only on the pending row of R9's drop, so the verdict was
`SIGNOFF FAIL`. That row is now removed; run alone on the same layout without it, the drop check passed
with the same figures, so every failure of R10 is on the pending list. The earlier whole runs are in runs/signoff_first.rst (R7) and runs/signoff_r9.rst (R9, ended
by the session's time without a verdict).

Open items stand in signoff/pending, each with its figure:

- the throughput goal (1.014 against 1.0), which the chain of dependent updates and banks that run short
  of terms keep above 1.0 (runs/throughput.rst);
- the mutant bar over all modules (25 of 30 against 26), where the survivors change only the clock gating
  or timing, or need a lane sum that the ports cannot steer (runs/mutants.rst);
- the logic cell count, about twice the plan's 50,000 (runs/sizing.rst);
- the four-state reset simulation of the netlist, which fails when both resets are released together at
  their minimum lengths: the core leaves reset before the register port's clk_reg side has taken its own,
  and samples that side's unreset request (design review C1, whose fix changes the RTL).

The project's own checks (scripts/checks.mk) measure what the sign-off command does not: the scan shift
through every chain, a four-state reset simulation in the simulator on the RTL and on the routed netlist,
the SLVT share, utilization, clock skew and insertion delay with the clock-pin slew, and idle power
against full load. `make checks` runs them on the routed block, and `make signoff` runs them after the
sign-off command.