# Cliffside-HC

Cliffside-HC is a shot-stream resist-heating correction engine for a variable-shaped-beam mask writer.
Shots enter in write order on a 128-bit valid/ready port and stay in a window of 2,048 entries, where each
is updated three times from the heat of its spatial neighbors (dose times area times a tabulated kernel of
distance and write-time lag) and rescaled through a sensitivity curve. The corrected shot leaves on a
128-bit valid/ready port. Kernel tables and the curve are loaded through a request/acknowledge register
port on a clock of its own. The block is one level, `cliffside`, on ASAP7 with the metal stack cut to M1
to M7, at 1.0 GHz, with six kernel lanes and 24 SRAM macros.

![Routed layout](doc/images/layout.png)

**Release 1.0.** Every figure below comes from commit e9ba132, built and signed off from a clean checkout
with build/ empty by `make signoff SIGNOFF_FLAGS=--record` (run R13, runs/signoff_r13.rst), unless the run
column names another source. The sign-off ended `SIGNOFF OPEN`: 27 checks passed, and the two that
failed, the throughput goal and the mutant bar over all modules, are on the pending list with their
figures and causes. **The block is not signed off**, since only `SIGNOFF PASS` is.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, no negative slack | slack check passed; +28.8 ps worst setup (func, SS) | R13, sign-off |
| hold at SS and FF, both modes | no negative slack | slack check passed; +9.0 ps worst hold (FF, func and shift), +30.2 ps at SS | R13, sign-off |
| placed design | worst slack no worse than -50 ps | met at SS after global placement, ideal clocks; the placement check passed | R13 placement, sign-off |
| static IR drop, each rail | at most 2.5% | VDD 1.79% (12.5 mV), VSS 1.87% (13.1 mV) (doc/power_grid.rst) | R13, sign-off |
| throughput figure: cycles per shot x lanes / (3 x terms per update) | at most 1.0 | 1.0141 (13.197 cycles a shot, 26.03 terms an update, 6 lanes); best of three attempts 1.0120 | R13, sign-off; attempts in runs/throughput.rst |
| terms per update in the workload | at least 24 | 26.03 | R13, sign-off |
| dose loop, last term's dose read to new dose visible | at most 12 cycles | 12 cycles on every update (RTL assertion) | bench, built with assertions |
| logic cells at synthesis | 100,000 planned in the limits, at most 150,000 | 109,662 (125,896 cells routed); the size check passes; cells by unit in the specification | R13, sign-off; make sizing |
| outline | about 3:2, 52% at RTL freeze; die at most 64,264 um2 | die 306.720 x 209.520 um (64,264 um2, 1.46:1), core 302.400 x 205.200 um; 51.7% from synthesis, 54.66% routed | R13, sign-off and own check |
| SLVT share of standard-cell instances | at most 35% | 9.22% | R13, own check |
| idle standard-cell power against full load | at most 15% | 1.06% (0.688 mW idle against 64.80 mW in the workload, standard cells at TT) | R13, own check |
| clock tree, func at SS | (reported) | clk 231.6 to 330.9 ps insertion, 99.3 ps skew with the derates (R12: 117.3 ps), branch means within 4 ps for the registers and the macros 16 to 27 ps early by design; clk_reg 116.4 to 139.2 ps, 22.8 ps; shift the same | R13, own check |
| port registers' clock skew | at most 50 ps at SS | 11.3 ps (352 port registers of clk) | R13, sign-off |
| pin edges | shot in west, shot out east, register port south | as required | R13, floorplan check |
| layers | signals M2 to M7, nothing above M7 | nothing above M7 in the platform, the routed DEF, the GDS or the abstract LEF | R13, stack check |
| router DRC, antennas | none | 0 router violations, 0 antenna violations; sign-off DRC passed | R13, sign-off |
| scan | every chain shifts | 16 chains, 26,854 flops, all shift | R13, own check |
| reset | no control output unknown after reset | none on the RTL or the routed netlist | R13, own four-state check |
| clock gating | as the interface specification's "Clock gating" section | passes on the RTL | R13, own check |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 14 of 20 | R13, sign-off |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | R13, sign-off |
| hand-off views | rebuilt views equal the committed ones | abstract LEF and Liberty at SS, TT and FF equal | R13, sign-off |

The SRAM macros have a typical-only Liberty view, so the slack of paths that touch them, the power and
the drop are estimates, as sign-off notes. No port arc of the block's own Liberty views passes through a
macro, so those views rest on the cells' corner views alone.

**Release 1.1** adds STATUS bit 4 (`unconverged`, sticky), the UNCONVERGED count at 0x0007 and the
revision field of ID (1), as the interface specification gives them. It was made as ECO 1 on release 1.0's
routed layout, which stays buildable as it is (`make release-1.0`, `make signoff-1.0`). The RTL, bench and
model changes are patches in eco/eco1 that make applies to a copy under build/eco1, and the layout change is
the scripted stage flow/eco.tcl, with its own sign-off configuration signoff/cliffside_eco1.toml
(runs/eco1.rst, design review E1 to E11).

The release run of 1.1 (run R15, runs/signoff_r15.rst) built commit a7be623 from a clean checkout with
build/ empty by `make signoff SIGNOFF_FLAGS=--record`, and its layouts of release 1.0 and of ECO 1 equal
the working-tree runs R13 and R14 byte for byte. ECO 1 added 646 cells and removed 384, moved or resized
none of release 1.0's, and rerouted 2,017 nets, all within its goals. Its sign-off passed 28 checks,
frozen and equivalence with the patched synthesis among them, with setup +29.2 ps at SS, hold +9.0 ps at
FF, 195.3 mW and 1.875% drop, and wrote its 21 figures to runs/signoff.csv. It ended `SIGNOFF FAIL`:
mutants and the throughput goal are open as in release 1.0, and record failed only on the pending row that
stood for the record this run wrote, which is now removed. The project's eight own checks pass on both
layouts. The pins and the abstract LEF are those of release 1.0. The release 1.0 configuration's run beside
it was stopped by the system for lack of memory, so `make signoff` now runs the two one after another, and
release 1.0 was signed off again alone in the same checkout, `SIGNOFF OPEN` with 27 passed and R13's
figures (runs/signoff_r15.rst). No whole run has yet compared the ECO's figures with its committed record.
**Release 1.1 is not signed off**,
since only `SIGNOFF PASS` is.

![ECO 1 cells](doc/images/eco1_area.png)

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
sign-off command's lock, design, bench, coverage and mutant checks for release 1.0 and, on the patched
sources, for ECO 1, ECO 1's phase sweep and unit harnesses (`make eco-units`), the flow through global placement and scan stitching with its constraint, placement
and supply checks, the equivalence check of that netlist against the RTL, the early sign-off on the placed
design, and the floorplan and scan check. The independent steps run side by side with pinned thread counts
(17 min 51 s on a clean clone of 1ed707d, against an aim of 20 minutes). It prints one line a step and a closing
`N passed, N failed` line.

`make views` builds the routed block and the hand-off set into build/flow/views: the GDS, the routed
netlist, the abstract LEF, and at SS, TT and FF a Liberty timing view, the SPEF and a standalone SDC for
each mode, whose port delays are plain numbers against the clocks. The abstract LEF and the Liberty views
are also committed in views/, and sign-off checks that a rebuild equals them. `make eco-views` builds
ECO 1 on the routed release 1.0 database and writes the same set into build/eco1/views (committed in
views/eco1). `make signoff` builds both, runs the whole sign-off of release 1.0 and of ECO 1 side by side
(`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), and then the project's own checks on both layouts
(`make checks`, `make eco-checks`); `make signoff-1.0` signs off release 1.0 alone. `make eco-units` runs the
register test of release 1.1 at each of the bench's 63 clk_reg phases and three unit harnesses: the
register counts past 2^32, a lane's sum past 2^33 and the dose update's busy term (runs/eco1.rst). `make sizing` counts cells and flops by unit, and `make throughput` counts where the
workload's idle lane cycles go. The flow runs at six threads (`THREADS` in flow/config.mk), and its
results repeat exactly at that count. build/ is the build folder; a developer may make it a link to a
folder elsewhere.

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
| views/ | the abstract LEF and the Liberty views, as `make views` writes them, and ECO 1's in views/eco1 |
| eco/ | ECO 1's patches and its make include |
| tools/ | everything that names the installed tools |

## Status

RTL freeze is declared (runs/rtl_freeze.rst) at commit 3be47cd, whose synthesis gave 111,056 logic
cells and fixed the outline in flow/config.mk. Two RTL changes followed, each for a fault that a check
found (design review C1 and C2), and the released RTL is that of commit d0c51bc. Release 1.0 adds to it
the clock tree's macro buffers placed halfway to their clock pins (runs/clock_tree.rst), the hand-off
views, and the project's check of the clock gating.

Closed in release 1.0: timing at SS, TT and FF in both modes, routing, DRC, LVS, the drop, power,
equivalence of every netlist with the RTL, gate-level simulation, crossings, clocks, constraints, the
outline goal, the rebuilt views, and all eight of the project's own checks. Open, in signoff/pending,
each with its figure:

- the throughput goal, 1.0141 against 1.0. The workload's idle lane cycles come mostly from the chain of
  updates of one stage, each of which reads the previous epoch's new dose, and three recorded attempts
  reached 1.0120 at best (runs/throughput.rst, design review T1 to T3).
- the mutant bar over all modules, 25 of 30 against 26. All five survivors change only the root clock
  gate's enable, which the ports show only as power, and the command's proof did not decide any of them,
  so the row's reason starts with `tool:`. The project's own check of the interface specification's
  "Clock gating" section (`make check-clock-gating`) stands in, and catches four of the five on hand
  copies of the RTL (runs/mutants.rst).
- the bench's own misses (rows bench_*): the lane sums above 2^33 that no chip run reaches (one lane
  alone is driven past 2^33 by `make eco-lane-sum`), two mutant kills that rest on cycle timing, and the
  two parts of the dose pipeline's busy term, which no chip run tells apart (`make eco-dose-busy` does on
  the unit alone). The wrap of the register counts past 2^32, which no bench run reaches either, is tested
  on the register file alone by `make eco-counter-wrap` (runs/eco1.rst).
- for ECO 1, the same mutant and throughput rows under its own configuration's name. The sign-off command
  takes one list of open items and stops when a second stands beside it, so these stand in signoff/pending
  and not in a list of the bench's own.

The project's own checks (scripts/checks.mk) measure what the sign-off command does not: the scan shift
through every chain, a four-state reset simulation on the RTL and on the routed netlist, the root clock
gate on the RTL, the SLVT share, utilization, clock skew and insertion delay by branch, and idle power
against full load. `make checks` runs them on the routed block, and `make signoff` runs them after the
sign-off command. On R13 all eight pass (runs/signoff_r13.rst), and on both layouts of the release run of
1.1, R15 (runs/signoff_r15.rst). The earlier whole runs are recorded in runs/signoff_first.rst (R7) and
runs/signoff_r9.rst to runs/signoff_r12.rst.
