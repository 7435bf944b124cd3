Sign-off of run R12
===================

Run R12 is the RTL of commit d0c51bc, whose dose pipeline holds the root clock gate open while it holds
an update (design review C2, runs/rtl_freeze.rst), placed and routed anew on the frozen outline with
R11's grid and settings. The whole sign-off
(`signoff run signoff/cliffside.toml -j 4 -D flow=build/flow_r12 --record`) ran on R12's routed
database, netlist and GDS from a checkout whose RTL, bench, cases and sign-off configuration are those
of commit 47833c9, so its bench runs include the stripe of case reload that found C2.

The run ended `SIGNOFF OPEN` after 2 h 45 min: 26 checks passed, and the two that failed, the mutant bar
over all modules and the throughput goal, are both on the pending list with their figures. Every other
check passed or had nothing to judge. The block is not signed off: only `SIGNOFF PASS` is.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 9923 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        1 of 2 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   SIGNOFF OPEN cliffside (not signed off): 26 passed; open: mutants, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. table:: Checks of the whole run on R12

   ===========  =======  ==========================================================================
   check        result   items
   ===========  =======  ==========================================================================
   frozen       N/A      the configuration freezes nothing
   lock         PASS     2 of 2 items passed
   rebuilt      N/A      no [[rebuilt]] view is listed
   design       PASS     14 of 14 items passed
   size         PASS     2 of 2 items passed
   structure    PASS     7 of 7 items passed
   antenna      N/A      the kit has no antenna rules
   bench        PASS     16 of 16 items passed
   coverage     PASS     3 of 3 items passed
   placement    PASS     4 of 4 items passed
   crossings    PASS     6 of 6 items passed
   equiv        PASS     6 of 6 items passed
   lvs          PASS     7 of 7 items passed
   grid         PASS     7 of 7 items passed
   rtl          PASS     7 of 7 items passed
   electrical   PASS     13 of 13 items passed
   parasitics   PASS     3 of 3 items passed
   slack        PASS     36 of 36 items passed; worst setup +51.9 ps (func, SS), worst hold +9.1 ps
                         (FF, both modes)
   corners      PASS     11 of 11 items passed
   power        PASS     4 of 4 items passed; 195.2 mW in the workload
   macros       PASS     15 of 15 items passed
   exceptions   PASS     3 of 3 items passed
   constrained  PASS     19 of 19 items passed
   clocks       PASS     16 of 16 items passed
   sdc          PASS     21 of 21 items passed
   ir           PASS     VDD 1.79% (12.5 mV), VSS 1.88% (13.2 mV), at most 2.5
   gatesim      PASS     24 of 24 items passed
   routing      PASS     6 of 6 items passed
   drc          PASS     3 of 3 items passed; 0 violations on 131 of the die's 651 windows
   mutants      OPEN     25 of 30 (bar 26, open) and 14 of 20 (bar 14) caught
   levels       N/A      no macro is a hardened block with a gds and no netlist
   goals        OPEN     lane_cycles_per_term 1.0141 (at most 1, open)
   faults       N/A      no [[fault]] is listed for this run
   record       N/A      21 figures were written to runs/signoff.csv, not compared
   ===========  =======  ==========================================================================

Worst paths: setup at SS in functional mode from lane 0's heat_part[4] to its term[27] (+51.9 ps, R11
had +34.0 on the same stage of lane 1); hold at FF from reg_wdata[15] to the register port's hold_wdata
(+9.1 ps, R11 had +7.5 from scan_in[15]), the same path in shift mode; hold at SS +30.3 ps between two
flops of the crossbar's row pipeline on the scan path. Figures that the run wrote to runs/signoff.csv:
109,662 cells at synthesis, 20,278.2 um2 of standard cells on a die of 64,264 um2, 1,004,003 um of wire,
114,451 timed endpoints. The DRC deck ran on the windows that the check drew and passed; 583,982 markers
of 11 rules that stock blocks also break are not judged by the check. The mutant draw follows the RTL, and
its survivors are listed in runs/mutants.rst.

Own checks on R12
-----------------

`make checks` on R12's routed block:

.. code-block:: text

   CHECK reset-sim PASS 0 0
   CHECK reset-sim-netlist PASS 0 0
   CHECK scan-shift PASS 0 0
   CHECK slvt-share PASS 8.86% 35%
   CHECK utilization PASS 54.61% 52%
   CHECK clock-tree PASS 83.4ps none
   CHECK idle-power PASS 1.05% 15%

- the four-state reset simulation passes on the RTL and on the routed netlist (0 unknown samples); the
  synthesized netlist of d0c51bc passed it too, run on its own.
- scan: 16 chains, 26,854 flops, every chain shifts on the routed netlist.
- clock tree, func at SS: clk 26,795 sinks and 24 macro clock pins, insertion 222.5 to 339.9 ps, skew
  117.3 ps, worst clock-pin slew 83.4 ps; clk_reg 89 sinks, 116.3 to 139.4 ps, skew 23.1 ps. In shift
  mode at SS clk's skew is 49.6 ps. The constraints set no clock-path slew limit, so slews are only
  reported. The TT rows of the check read the SS parasitics, since the flow writes SS and FF only.
- idle power at TT with extracted wires: 0.681 mW of standard cells idle against 64.740 mW in the
  workload (132.5 mW with the macros).

The project's CI (`make test`) passed on a clean clone of commit 64f3401, which holds the same RTL, bench
and cases: 7 passed, 0 failed.
