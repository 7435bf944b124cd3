Sign-off of run R11
===================

Run R11 is the RTL of commit 2738c15, whose register port holds its request synchronizer clear for 64
clk cycles after the core reset (design review C1, runs/rtl_freeze.rst), placed and routed anew on the
frozen outline with R10's grid and settings. The whole sign-off
(`signoff run signoff/cliffside.toml -j 4 -D flow=build/flow_r11 --record`) ran on R11's routed
database, netlist and GDS from a checkout of commit 08deecb.

The run ended `SIGNOFF OPEN` after 2 h 34 min: 26 checks passed, and the two that failed, the mutant bar
over all modules and the throughput goal, are both on the pending list with their figures. Every other
check passed or had nothing to judge. The block is not signed off: only `SIGNOFF PASS` is.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 9210 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        1 of 2 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   SIGNOFF OPEN cliffside (not signed off): 26 passed; open: mutants, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. table:: Checks of the whole run on R11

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
   equiv        PASS     6 of 6 items passed
   crossings    PASS     6 of 6 items passed
   grid         PASS     7 of 7 items passed
   rtl          PASS     7 of 7 items passed
   electrical   PASS     13 of 13 items passed
   parasitics   PASS     3 of 3 items passed
   slack        PASS     36 of 36 items passed; worst setup +34.0 ps (func, SS), worst hold +7.5 ps
                         (func, FF)
   corners      PASS     11 of 11 items passed
   power        PASS     4 of 4 items passed; 197.1 mW in the workload
   lvs          PASS     7 of 7 items passed
   macros       PASS     15 of 15 items passed
   exceptions   PASS     3 of 3 items passed
   constrained  PASS     19 of 19 items passed
   clocks       PASS     16 of 16 items passed
   sdc          PASS     21 of 21 items passed
   ir           PASS     VDD 1.86% (13.0 mV), VSS 1.90% (13.3 mV), at most 2.5
   gatesim      PASS     24 of 24 items passed
   routing      PASS     6 of 6 items passed
   drc          PASS     3 of 3 items passed; 0 violations on 131 of the die's 651 windows
   mutants      OPEN     25 of 30 (bar 26, open) and 14 of 20 (bar 14) caught
   levels       N/A      no macro is a hardened block with a gds and no netlist
   goals        OPEN     lane_cycles_per_term 1.0141 (at most 1, open)
   faults       N/A      no [[fault]] is listed for this run
   record       N/A      21 figures were written to runs/signoff.csv, not compared
   ===========  =======  ==========================================================================

Worst paths: setup at SS in functional mode from lane 1's heat_part[20] to its term[27] (+34.0 ps, R10
had +54.0); hold at FF from scan_in[15] to a scan input of the register port's hold_addr (+7.5 ps, R10
had +4.3); in shift mode the worst hold is +9.8 ps at FF. Figures that the run wrote to
runs/signoff.csv: 110,036 cells at synthesis, 20,365.9 um2 of standard cells on a die of 64,264 um2,
998,911 um of wire, 114,450 timed endpoints. The DRC deck ran on the windows that the check drew and
passed; 581,935 markers of 14 rules that stock blocks also break are not judged by the check. The mutant
draw and its survivors are those of R10 (runs/mutants.rst).

First run on R11
----------------

A first whole run on the same layout, from commit 2738c15, failed crossings after 21 minutes: the first
stage of the request synchronizer is now also cleared by u_reg_port.settled, the clk-side hold-off
register, which the crossing entry did not name. Commit 08deecb lists it under gated_by with its reason;
the run was stopped there and started again from that commit. Up to the stop, lock, size, design,
structure, bench, placement, coverage, equiv, lvs and rtl had passed.

Own checks on R11
-----------------

`make checks` on R11's routed block:

.. code-block:: text

   CHECK reset-sim PASS 0 0
   CHECK reset-sim-netlist PASS 0 0
   CHECK scan-shift PASS 0 0
   CHECK slvt-share PASS 9.02% 35%
   CHECK utilization PASS 54.75% 52%
   CHECK clock-tree PASS 73.3ps none
   CHECK idle-power PASS 1.06% 15%

- the four-state reset simulation passes on the RTL and on the routed netlist (0 unknown samples, against
  10,925 on R10's netlist); the synthesized netlist of 2738c15 passed it too, run on its own.
- scan: 16 chains, 26,854 flops, every chain shifts on the routed netlist.
- clock tree, func at SS: clk 26,795 sinks and 24 macro clock pins, insertion 237.0 to 342.6 ps, skew
  105.6 ps, worst clock-pin slew 73.3 ps; clk_reg 89 sinks, 105.1 to 127.2 ps, skew 22.0 ps. In shift
  mode at SS clk's skew is 48.4 ps. The constraints set no clock-path slew limit, so slews are only
  reported. The TT rows of the check read the SS parasitics, since the flow writes SS and FF only.
- idle power at TT with extracted wires: 0.707 mW of standard cells idle against 66.660 mW in the
  workload (134.4 mW with the macros).
