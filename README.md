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
results. Each figure names the run that made it (runs/).

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, no negative slack | setup met at SS in functional mode, worst +45 ps in sign-off timing; shift mode and FF not finished when this was written | R7, sign-off |
| hold at SS and FF | no negative slack | -12.7 ps at SS in functional mode on scan_in[15], a port that carries nothing there (runs/signoff_first.rst); the FF corner had not finished when this was written | R7, sign-off |
| placed design (trial netlist) | worst slack no worse than -50 ps | -49.3 ps at SS after placement and repair | R7 placement |
| throughput figure: cycles per shot x lanes / (3 x terms per update) | at most 1.0 | 1.014 (13.20 cycles a shot, 26.03 terms an update, 6 lanes) | bench workload |
| terms per update in the workload | at least 24 | 26.03 | bench workload |
| dose loop, last term's dose read to new dose visible | at most 12 cycles | 12 cycles on every update (RTL assertion) | bench, built with assertions |
| logic cells at synthesis | about 50,000 planned, 100,000 ceiling | 109,832 (125,551 cells routed) | synthesis of 371bd7d |
| SLVT share of standard-cell instances | at most 35% | 9.0% | R7, own check |
| idle standard-cell power against full load | at most 15% | 1.1% (0.75 mW idle against 67.8 mW in the workload, standard cells at TT) | R7 routed netlist with extracted wires, own check |
| static IR drop, each rail | at most 2.5% | not judged yet: the power and drop checks of the sign-off run had not finished when this was written | R7, sign-off |
| outline | about 3:2, 52% at RTL freeze | die 296.8 x 203.0 um (1.46:1), 51.9% from synthesis, 58.6% routed | R7 |
| pin edges | shot in west, shot out east, register port south | as required | R7, floorplan check |
| layers | signals M2 to M7, nothing above M7 | nothing above M7 in the platform, the routed DEF or the GDS | R7, stack check |
| router DRC, antennas | none | 0 router violations, 0 antenna violations | R7 |
| scan | every chain shifts | 16 chains, 26,847 flops, all shift | R7, own check |
| reset | no control output unknown after reset | none, on the RTL and the routed netlist | own four-state check |
| mutants | 26 of 30 and 14 of 20 | 23 of 30 and 13 of 20 | sign-off mutants |
| coverage | 90% lines and branches | passed | sign-off coverage |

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

The figures above come from the RTL of commit 371bd7d (the engine's timing) with the bench of the
commit after it, laid out as run R7 (runs/runs.rst). The block reaches GDS at full size with 24 macros,
routes clean on M2 to M7, and meets setup and hold in the flow's own timing. One whole sign-off run was
made on R7 (runs/signoff_first.rst). Its verdict is not SIGNOFF PASS, so the block is not signed off.

Open items stand in signoff/pending, each with its figure:

- the throughput goal (1.014 against 1.0), which the chain of dependent updates and banks that run short
  of terms keep above 1.0 (runs/throughput.rst);
- the mutant bars, where most survivors change only the clock gating or an equal-rank order
  (runs/mutants.rst);
- the logic cell count, about twice the plan's 50,000 (runs/sizing.rst);
- two crossing findings and one hold miss of the first whole sign-off run (runs/signoff_first.rst): the
  clk_reg chain's scan output was timed on clk (constraints corrected, not rerun), the reset synchronizers
  assert asynchronously into synchronously reset flops (the fix is synchronous assertion), and the hold miss
  on scan_in[15].

RTL freeze is not declared yet. The outline still follows each synthesis at 52% utilization.

The project's own checks (scripts/checks.mk) measure what the sign-off command does not: the scan shift
through every chain, a four-state reset simulation in the simulator, the SLVT share, utilization, clock
skew and insertion delay with the clock-pin slew, and idle power against full load. `make checks` runs
them on the routed block.

