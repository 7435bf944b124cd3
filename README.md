# Cliffside-HC

Cliffside-HC is a shot-stream resist-heating correction engine for a variable-shaped-beam mask writer.
Shots enter in write order on a 128-bit valid/ready port and stay in a window of 2,048 entries, where each
is updated three times from the heat of its spatial neighbors (dose times area times a tabulated kernel of
distance and write-time lag) and rescaled through a sensitivity curve. The corrected shot leaves on a
128-bit valid/ready port. Kernel tables and the curve are loaded through a request/acknowledge register
port on a clock of its own. The block is one level, `cliffside`, on ASAP7 with the metal stack cut to M1
to M7, at 1.0 GHz, with six kernel lanes and 24 SRAM macros.

![Routed layout](doc/images/layout.png)

**Release 1.3.** Every figure below comes from commit f188afa, built and signed off from a clean checkout
with build/ empty by `make signoff SIGNOFF_FLAGS=--record` (run R18, runs/signoff_r18.rst), unless the run
column names another source. The sign-off ended `SIGNOFF OPEN`: 27 checks passed, and the two that
failed, the throughput goal and the mutant bar over all modules, are on the pending list with their
figures and causes. **The block is not signed off**, since only `SIGNOFF PASS` is.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, no negative slack | slack check passed; +33.8 ps worst setup (func, SS) | R18, sign-off |
| hold at SS and FF, both modes | no negative slack | slack check passed with every register timed in both modes; +8.4 ps worst hold (FF, func and shift), +27.4 ps at SS | R18, sign-off |
| placed design | worst slack no worse than -50 ps | -16.9 ps at SS after placement and its repair, ideal clocks; the placement check passed | R18 placement, sign-off |
| static IR drop, each rail | at most 2.5% | VDD 1.84% (12.8 mV), VSS 1.89% (13.2 mV) (doc/power_grid.rst) | R18, sign-off |
| throughput figure: cycles per shot x lanes / (3 x terms per update) | at most 1.0 | listed miss 1.1273, the worst figure at 24 or more terms an update over 15,700 drawn steady streams (rasters in 66 geometries, each band placed anywhere, and dense shot groups; 10,850 draws at 24 or more terms an update): 13.584 cycles a shot at 24.10 terms (73.6 M shots/s); on every draw of 24 or more terms an update a shot left within 1.1273 x terms / 2 cycles; 1.0903 on the workload that sign-off reads (14.826 cycles a shot, 27.20 terms an update, 6 lanes); three attempts, on the grouped workload, reached 1.0120 at best | make throughput-spread on the RTL of cd4d405; R18, sign-off |
| terms per update in the workload | at least 24 | 27.20 | R18, sign-off |
| dose loop, last term's dose read to new dose visible | at most 12 cycles | 12 cycles on every update (RTL assertion) | bench, built with assertions |
| logic cells at synthesis | 100,000 planned in the limits, at most 150,000 | 110,022 (126,791 cells routed); the size check passes; cells by unit in the specification (release 1.0) | R18, sign-off; make sizing |
| outline | about 3:2, 52% at RTL freeze; die at most 64,264 um2 | die 306.720 x 209.520 um (64,264 um2, 1.46:1), core 302.400 x 205.200 um; 51.8% from synthesis, 54.93% routed | R18, sign-off and own check |
| SLVT share of standard-cell instances | at most 35% | 9.09% | R18, own check |
| idle standard-cell power against full load | at most 15% | 1.42% (0.875 mW idle against 61.51 mW in the workload, standard cells at TT) | R18, own check |
| clock tree, both modes at SS | (reported) | clk 217.6 to 297.7 ps insertion, 80.1 ps skew with the derates, register branch means within 11 ps (256.4 to 266.9 ps) and the macros 2 to 17 ps early by design; clk_reg 115.0 to 139.0 ps, 24.0 ps; shift the same | R18, own check |
| port registers' clock skew | at most 50 ps at SS | 12.4 ps (354 port registers of clk) | R18, sign-off |
| pin edges | shot in west, shot out east, register port south | as required (the layout is new, so 345 of the 381 signal pins lie at new places on their edges) | R18 layout, floorplan check in CI |
| layers | signals M2 to M7, nothing above M7 | nothing above M7 in the platform, the routed DEF, the GDS or the abstract LEF | R18, stack check |
| router DRC, antennas | none | 0 router violations, 0 antenna violations; sign-off DRC passed | R18, sign-off |
| scan | every chain shifts | 16 chains, 26,896 flops, all shift | R18, own check |
| reset | no control output unknown after reset | none on the RTL or the routed netlist | R18, own four-state check |
| power-up | shot outputs low from the third clk edge of rst_n | met from a closed root gate and a set output valid register | R18, own check |
| clock gating | as the interface specification's "Clock gating" section | passes on the RTL | R18, own check |
| register clocks | every register clocked in both modes | a rising arrival at all 26,926 register clock pins in func and shift | R18, own check |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 14 of 20 | R18, sign-off |
| coverage | 90% lines and branches | 99.93% lines, 99.63% branches | R18, sign-off |
| hand-off views | rebuilt views equal the committed ones | abstract LEF and Liberty at SS, TT and FF equal | R18, sign-off |

The SRAM macros have a typical-only Liberty view, so the slack of paths that touch them, the power and
the drop are estimates, as sign-off notes. No port arc of the block's own Liberty views passes through a
macro, so those views rest on the cells' corner views alone.

## Releases

| release | what it is | signed off by | record |
|---|---|---|---|
| 1.0 | RTL d0c51bc, the first layout | R13, `SIGNOFF OPEN` (27 passed) | runs/signoff_r13.rst |
| 1.1 | ECO 1 on release 1.0's routed layout: STATUS bit 4 (`unconverged`), the UNCONVERGED count at 0x0007 and ID revision 1 | R15 and R16, `SIGNOFF OPEN` (29 passed, the record compared) | runs/signoff_r15.rst, runs/eco1.rst |
| 1.2 | a new layout of the RTL with ECO 1 in it and the mends of design review R1 to R5 | R17, `SIGNOFF OPEN` (27 passed) | runs/signoff_r17.rst |
| 1.3 | a new layout of release 1.2's RTL with the mend of design review N1 | R18, `SIGNOFF OPEN` (27 passed) | runs/signoff_r18.rst |

Release 1.3 mends a fault of every earlier release (design review N1). The search allocated an update
only while the bypass entries and the tags in use left room in the bypass table, but an update holds
neither for the six cycles between its sum read and its new dose's insert, so where the write-backs
stalled until the table was all but full a new dose could overwrite an entry that still waited for its
write-back, and one output word then carried another shot's dose and base. A drawn raster of the
throughput measurement showed it, in one draw of about 14,000; every earlier test had passed. The room
check now counts those updates too. The throughput goal's miss is listed with the worst figure at 24 or
more terms an update over 15,700 drawn steady streams. The register map is unchanged, so ID still reads
0x4843_0106, and the layout is new, so 345 of the 381 signal pins lie at new places on their edges
against release 1.2.

Release 1.2 mends two faults of releases 1.0 and 1.1 and three weaknesses of their constraints and
measurements (design review R1 to R5). After a core reset, the register port served a request that `reg_ack` had answered before the
reset and gave its answer to the host's next access; it now withdraws a request whose `reg_req` falls
before `reg_ack` rises. A root clock gate that powered up closed let `shot_out_valid` stay high for two
edges of a power-up reset; the synchronized reset now opens the gate. Shift-mode timing had stopped at
the clock gates, and now clocks every register. The throughput figure is taken on the worst of eight
steady streams instead of one pattern. The register map is that of release 1.1, so ID still reads
0x4843_0106. The outline and the pin edges are those frozen at RTL freeze, but the layout is new and 344 of
the 381 signal pins lie at new places on their edges, so a chip must be routed to the block and timed
against the views in views/ again (the integration notes, "Releases").

ECO 1's patches, make include (eco/), layout stage (flow/eco.tcl) and configuration
(signoff/cliffside_eco1.toml) are kept as the record of release 1.1 and are outside the build and CI. They
run at commit 05f3d18, where `make signoff` builds and signs off releases 1.0 and 1.1 and
`make signoff-1.0` release 1.0 alone, and views/eco1 holds release 1.1's views.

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
sign-off command's lock, design, bench, coverage and mutant checks, the phase sweep and unit harnesses
(`make units`) and the power-up check, the flow through global placement and scan stitching with its
constraint, placement and supply checks, the register clock check of both modes on that placed design,
the equivalence check of its netlist against the RTL, the early sign-off on the placed design, and the
floorplan and scan check. The independent steps run side by side with pinned thread counts: 19 min 34 s
on a clean clone of ebf2c50, against an aim of 20 minutes, of which the sign-off command's checks of the
sources took 18 min 54 s. It prints one line a step and a closing `N passed, N failed` line.

`make views` builds the routed block and the hand-off set into build/flow/views: the GDS, the routed
netlist, the abstract LEF, and at SS, TT and FF a Liberty timing view, the SPEF and a standalone SDC for
each mode, whose port delays are plain numbers against the clocks. The abstract LEF and the Liberty views
are also committed in views/, and sign-off checks that a rebuild equals them. `make signoff` builds them,
runs the whole sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) and then the project's own
checks (`make checks`). `make units` runs the register test at each of the bench's 63 clk_reg phases
(`make phase-sweep`), the workload run on case bypass_room (`make bypass-room`) and three unit harnesses:
the register counts past 2^32 (`make counter-wrap`), a lane's sum past 2^33 (`make lane-sum`) and the dose
update's busy term (`make dose-busy`). `make throughput-streams` runs the workload run on each steady
stream of tests/cases/streams.txt and prints its figure, `make throughput-spread` runs it on the 15,700
drawn streams of runs/throughput.rst and fails on a figure above the listed miss at 24 or more terms an
update (52 minutes at eight jobs), `make throughput` counts where one stream's idle lane cycles go
(`THROUGHPUT_CASE`, the workload by default), and `make sizing` counts cells and flops by unit. The flow
runs at six threads (`THREADS` in flow/config.mk), and its results repeat exactly at that count. build/ is
the build folder; a developer may make it a link to a folder elsewhere.

The project needs the machine's installed tools: the `signoff` command (the project's sign-off, which
the project configures in signoff/ and does not change), the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and the step each one runs, OpenROAD
for pictures and the own timing checks, KLayout for the GDS, Verilator for the bench, and the ASAP7 kit
under `$FLOW_HOME` and `$PDK_ROOT`. Python 3 with its standard library runs the model and the scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, package first |
| tb/ | the self-checking testbench, the benches of the own checks and unit harnesses, simulation models of the SRAMs |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases (model/generate_cases.py) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | layout stages (OpenROAD Tcl) and their Python helpers, flow/config.mk |
| scripts/ | the project's own checks and helpers |
| signoff/ | the sign-off configuration, the locked limits, the pending list |
| views/ | the abstract LEF and the Liberty views, as `make views` writes them (release 1.1's in views/eco1) |
| eco/ | ECO 1's patches and its make include, which run at commit 05f3d18 |
| tools/ | everything that names the installed tools |

## Status

RTL freeze is declared (runs/rtl_freeze.rst) at commit 3be47cd, whose synthesis gave 111,056 logic
cells and fixed the outline in flow/config.mk. Release 1.0's RTL is that of commit d0c51bc, release 1.1
added ECO 1, release 1.2's RTL is ECO 1's with the two mends of design review R1 and R2, and release
1.3's is release 1.2's with the mend of design review N1.

Closed in release 1.3: timing at SS, TT and FF in both modes, with shift mode timed through the
clock gates, routing, DRC, LVS, the drop, power, equivalence of every netlist with the RTL, gate-level
simulation, crossings, clocks, constraints, the outline goal, the rebuilt views, and all ten of the
project's own checks. Open, in signoff/pending, each with its figure:

- the throughput goal. The listed miss is 1.1273 against 1.0, the worst figure at 24 or more terms an
  update of `make throughput-spread` over 15,700 drawn steady streams: rasters written in order along x in
  66 geometries (x steps from 1 to 15 units, bands 128 to 512 units high, each band placed anywhere) at 100
  to 1,100 draws each, and dense shot groups at 100 draws, of which 10,850 draws have 24 or more terms an
  update. The worst of these, a raster with x steps of 5 to 15 units in bands 128 units high, takes 13.58
  cycles a shot at 24.10 terms an update (73.6 M shots/s at 1.0 GHz). On every draw of 24 or more terms an
  update a shot left within 1.1273 x terms / 2 cycles, 13.5 cycles at 24 terms (73.9 M shots/s) and 16.9
  at 30 (59.1 M shots/s). Below 24 terms an update, which the goal does not cover, the bound does not hold:
  the highest figures rise to 1.19 at 20 terms and 1.86 at 10, where each epoch's floor of about 10 cycles
  sets the rate. The workload that sign-off reads gives 1.0903
  and dense shot groups 1.003 to 1.017. On the rasters the lanes wait for a supply of grantable terms (terms
  still in the pair buffers, and last terms held for the rest of their update), and on the groups for the
  chain of dependent updates. Three recorded attempts, made on the groups, reached 1.0120 at best
  (runs/throughput.rst, design review T1 to T3).
- the mutant bar over all modules, 25 of 30 against 26. All five survivors change only the root clock
  gate's enable, which the ports show only as power, and the command's proof did not decide any of them,
  so the row's reason starts with `tool:`. The project's own check of the interface specification's
  "Clock gating" section (`make check-clock-gating`) stands in, and catches four of the five on hand
  copies of the RTL (runs/mutants.rst).
- the bench's own misses (rows bench_*): the lane sums above 2^33 that no chip run reaches (one lane
  alone is driven past 2^33 by `make lane-sum`), two mutant kills that rest on cycle timing, and the two
  parts of the dose pipeline's busy term, which no chip run tells apart (`make dose-busy` does on the
  unit alone). The wrap of the register counts past 2^32, which no bench run reaches either, is tested on
  the register file alone by `make counter-wrap`.

Known weaknesses: the register-port trials of the core_reset run are zero-delay runs at one clk_reg phase
each, with no synchronizer taking its extra cycle; a write withdrawn by a register-port reset may or may
not have taken effect, which the bench does not check (one withdrawn during a core reset is checked not to
take effect after it); the reset of the acknowledge synchronizer's first stage is seen from power-up
alone: without it the power-up check's first access is acknowledged before the core side serves it, but
after a register-port reset that meets a crossing acknowledge the next access's reg_ack comes two clk_reg
cycles early, and the bench's register-port reset trials do not see that (runs/mutants.rst); the power-up
check starts from one chosen state and runs on the RTL only;
ID's revision field is 1 in releases 1.1 to 1.3 alike, so software cannot tell them apart by ID; each new
layout places the signal pins anew (345 of 381 moved from release 1.2 to 1.3), so a chip is routed and
timed against each release's views again.

The project's own checks (scripts/checks.mk) measure what the sign-off command does not: the scan shift
through every chain, a four-state reset simulation on the RTL and on the routed netlist, the power-up
from a closed root gate with a first register access, the root clock gate on the RTL, the SLVT share,
utilization, clock skew and insertion delay by branch, a rising clock at every register in both modes,
and idle power against full load. `make checks` runs them on the routed block, and `make signoff` runs
them after the sign-off command. In R18 all ten pass (runs/signoff_r18.rst). The power-up check's four
register access runs came after R18; on release 1.3's RTL all four pass (`make check-power-up`, and in
the test command). The earlier whole runs are recorded in runs/signoff_first.rst (R7), runs/signoff_r9.rst
to runs/signoff_r13.rst and runs/signoff_r15.rst to runs/signoff_r17.rst.
