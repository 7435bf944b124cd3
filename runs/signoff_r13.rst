Sign-off of run R13, release 1.0
================================

Run R13 is the release run. It is commit e9ba132 (RTL d0c51bc, with each macro's clock buffer placed
halfway between its feeding tree buffer and its clock pin, runs/clock_tree.rst), built from a clean
checkout with build/ empty by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

which built synthesis through the routed layout, the GDS and the views at the pinned six threads, ran the
whole sign-off (`signoff run signoff/cliffside.toml -j 4 --record`) and then `make checks`. The
layout took about 12 minutes, the sign-off 2 h 29 min and the own checks about 31 minutes (3 h 12 min in all).

The sign-off ended `SIGNOFF OPEN`: 27 checks passed, and the two that failed, the mutant bar over all
modules and the throughput goal, are both on the pending list with their figures. Every other check
passed or had nothing to judge. The block is not signed off: only `SIGNOFF PASS` is.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 8914 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        2 of 3 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   SIGNOFF OPEN cliffside (not signed off): 27 passed; open: mutants, goals; not applicable: frozen,
   antenna, levels, faults, record

.. table:: Checks of the release run against R12

   ===========  =======  ===========================================================  ==========================
   check        result   items (R13)                                                  R12
   ===========  =======  ===========================================================  ==========================
   frozen       N/A      the configuration freezes nothing                            N/A
   lock         PASS     2 of 2                                                       PASS
   rebuilt      PASS     4 of 4: the abstract LEF and the three Liberty views equal   N/A, no view listed
                         the committed ones
   design       PASS     14 of 14                                                     PASS
   size         PASS     2 of 2; 109,662 cells at synthesis, at most 150,000          PASS, the same count
   structure    PASS     7 of 7                                                       PASS
   antenna      N/A      the kit has no antenna rules                                 N/A
   bench        PASS     16 of 16                                                     PASS
   coverage     PASS     3 of 3; 99.8% of lines, 99.4% of branches                    PASS
   placement    PASS     4 of 4                                                       PASS
   crossings    PASS     6 of 6                                                       PASS
   equiv        PASS     6 of 6                                                       PASS
   lvs          PASS     7 of 7                                                       PASS
   grid         PASS     7 of 7                                                       PASS
   rtl          PASS     7 of 7                                                       PASS
   electrical   PASS     13 of 13; worst slew 244.2 ps against 320                    PASS, 227.5 ps
   parasitics   PASS     3 of 3                                                       PASS
   slack        PASS     36 of 36; worst setup +28.8 ps (func, SS), worst hold        PASS, +51.9 and +9.1 ps
                         +9.0 ps (FF, both modes), +30.2 ps at SS
   corners      PASS     11 of 11                                                     PASS
   power        PASS     4 of 4; 195.2 mW in the workload                             PASS, 195.2 mW
   macros       PASS     15 of 15                                                     PASS
   exceptions   PASS     3 of 3                                                       PASS
   constrained  PASS     19 of 19                                                     PASS
   clocks       PASS     16 of 16; port register skew 11.3 ps at SS (at most 50),     PASS
                         clock slew 28.0 ps at TT (at most 60)
   sdc          PASS     21 of 21                                                     PASS
   ir           PASS     VDD 1.79% (12.5 mV), VSS 1.87% (13.1 mV), at most 2.5        PASS, 1.79% and 1.88%
   gatesim      PASS     24 of 24                                                     PASS
   routing      PASS     6 of 6; 0 violations, 0 opens, nothing above M7              PASS
   drc          PASS     3 of 3; 0 violations on 131 of the die's 651 windows         PASS
   mutants      OPEN     25 of 30 (bar 26, open) and 14 of 20 (bar 14)                OPEN, the same
   levels       N/A      no macro is a hardened block with a gds and no netlist       N/A
   goals        OPEN     lane_cycles_per_term 1.0141 (at most 1, open); die           OPEN, 1.0141
                         64,264 um2 (at most 64,264)
   faults       N/A      no [[fault]] is listed for this run                          N/A
   record       N/A      21 figures written to runs/signoff.csv, not compared         N/A
   ===========  =======  ===========================================================  ==========================

Worst paths: setup at SS in functional mode from lane 4's kernel[0] to its weight_part[19] (+28.8 ps; in
R12 +51.9 ps from lane 0's heat_part to its term). The clock arrivals on that path equal R12's to 0.1 ps,
and the 23 ps went to the sizing that repair chose after the tree on a data path that R12 had sized
otherwise. Hold at FF from reg_wdata[12] to the register port's hold_wdata[12] (+9.0 ps, R12 +9.1 ps on
bit 15), the same path in shift mode; hold at SS +30.2 ps between two flops of the crossbar's row
pipeline on the scan path. Figures written to runs/signoff.csv: 109,662 cells at synthesis, 20,309.6 um2
of standard cells on a die of 64,264 um2, 1,008,006 um of wire, 114,451 timed endpoints and 12,654
endpoints under exceptions. The DRC deck ran on the windows that the check drew and passed; 583,795
markers of 11 rules that stock blocks also break are not judged by the check. The mutant draw, the
verdicts and the survivors' proofs are those of R12 (runs/mutants.rst): the RTL is the same.

The views that the run built equal the committed ones (check rebuilt), and a second clean build of the
same commit, made before the run to write those views, gave the same routed DEF, netlist, SPEF, GDS,
LEF and Liberty byte for byte.

Own checks on R13
-----------------

`make checks` after the sign-off, on R13's routed block:

.. code-block:: text

   CHECK reset-sim PASS 0 0
   CHECK reset-sim-netlist PASS 0 0
   CHECK clock-gating PASS 0 0
   CHECK scan-shift PASS 0 0
   CHECK slvt-share PASS 9.22% 35%
   CHECK utilization PASS 54.66% 52%
   CHECK clock-tree PASS 60.8ps none
   CHECK idle-power PASS 1.06% 15%

- the four-state reset simulation passes on the RTL and on the routed netlist (0 unknown samples).
- the root clock gate on the RTL: 0 misses (the check of the interface specification's "Clock gating"
  section, which stands in for the mutant survivors, runs/mutants.rst).
- scan: 16 chains, 26,854 flops, every chain shifts on the routed netlist.
- SLVT share 9.22% (R12 8.86%), utilization 54.66% of the frozen core (R12 54.61%).
- clock tree at SS: clk 26,795 sinks and 24 macro clock pins, insertion 231.6 to 330.9 ps, 99.3 ps of skew
  with the derates, worst clock-pin slew 60.8 ps; clk_reg 116.4 to 139.2 ps, 22.8 ps. Shift mode gives the
  same figures, and the branch breakdown equals that of the clock-tree trial (runs/clock_tree.rst). The
  constraints set no clock-path slew limit, so slews are only reported.
- idle power at TT with extracted wires: 0.688 mW of standard cells idle against 64.797 mW in the
  workload (132.6 mW with the macros), 1.06%.

The project's CI (`make test`) passed on a clean clone of commit d9cd767, which differs from e9ba132
only in tools/README.rst: 7 passed, 0 failed, in 16 min 13 s.
