Sign-off of run R10
===================

Run R10 is the frozen RTL (3be47cd) on the frozen outline with the final power grid: M6 straps every
2.56 um and M5 core straps 0.408 um wide every 2.4 um (doc/power_grid.rst). The whole sign-off
(`signoff run signoff/cliffside.toml -j 4 -D flow=build/flow_r10 --record`) ran on R10's routed
database, netlist and GDS from a checkout of commit 182c8f5, whose pending list still held R9's drop on
VSS.

The run ended `SIGNOFF FAIL` after 3 h 21 min: 25 checks passed, the mutant bar and the throughput goal
stayed open on their pending rows, and the drop check failed on one item only, the pending row of R9's
drop, which the check requires to be removed once nothing fails under it. Both rails' drops passed (VDD
1.78%, VSS 1.85%, against 2.5%). With that row removed, the same results would give `SIGNOFF OPEN`, the
verdict of a run whose every failure is on the pending list. The block is not signed off.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 9928 s
           fail pending/drop/VSS: nothing fails under the pending row cliffside:ir:drop/VSS: remove the row
   OPEN  mutants      1 of 2 items passed, 12079 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        1 of 2 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   SIGNOFF FAIL cliffside (not signed off): 25 passed; failed: ir; open: mutants, goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. table:: Checks of the whole run on R10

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
   rtl          PASS     7 of 7 items passed
   grid         PASS     7 of 7 items passed
   lvs          PASS     7 of 7 items passed
   electrical   PASS     13 of 13 items passed
   parasitics   PASS     3 of 3 items passed
   slack        PASS     36 of 36 items passed; worst setup +54.0 ps (func, SS), worst hold +4.3 ps
                         (FF)
   corners      PASS     11 of 11 items passed
   crossings    PASS     6 of 6 items passed
   power        PASS     4 of 4 items passed
   exceptions   PASS     3 of 3 items passed
   clocks       PASS     16 of 16 items passed
   constrained  PASS     19 of 19 items passed
   sdc          PASS     21 of 21 items passed
   gatesim      PASS     24 of 24 items passed
   macros       PASS     15 of 15 items passed
   ir           FAIL     VDD 1.78% and VSS 1.85% (at most 2.5) pass; the third item failed on the
                         pending row of R9's drop, under which nothing failed
   routing      PASS     6 of 6 items passed
   drc          PASS     3 of 3 items passed
   mutants      OPEN     25 of 30 (bar 26, open) and 14 of 20 (bar 14) caught
   levels       N/A      no macro is a hardened block with a gds and no netlist
   goals        OPEN     lane_cycles_per_term 1.0141 (at most 1, open)
   faults       N/A      no [[fault]] is listed for this run
   record       N/A      21 figures were written to runs/signoff.csv, not compared
   ===========  =======  ==========================================================================

Figures that the run wrote to runs/signoff.csv: worst setup slack +54.0 ps and worst hold slack +4.3 ps
over both modes and all three corners (SS, FF, TT), 196.8 mW in the workload, 111,056 cells at synthesis,
20,298.6 um2 of standard cells on a die of 64,264 um2, 993,574 um of wire. The DRC deck ran on 131 of the
die's 651 windows, drawn by the check, and passed. The bench, gatesim and mutant checks used the bench of
commit 182c8f5, which the final tree keeps unchanged.

Drop after the pending row was removed
--------------------------------------

The drop check failed in the whole run only on the pending row of R9's drop, under which nothing failed.
With the row removed (commit 56da6a4), the drop check was run again alone on the same layout
(`signoff run signoff/cliffside.toml --only ir -D flow=build/flow_r10`):

The run passed the drop check with the same figures, VDD 1.78% and VSS 1.85%:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4948 s
           note: static, with ideal supplies: VDD at the 476 points of power.sources; VSS at the 474 points of power.sources
   SIGNOFF PARTIAL cliffside (not signed off): 1 passed; not run: lock, design, bench, ...

Own checks on R10
-----------------

`make checks` on R10's routed block (the four-state reset simulation of the netlist was added after this
run and ran on its own, with the same netlist):

.. code-block:: text

   CHECK reset-sim PASS 0 0
   CHECK reset-sim-netlist FAIL 10925 0
   CHECK scan-shift PASS 0 0
   CHECK slvt-share PASS 9.48% 35%
   CHECK utilization PASS 54.64% 52%
   CHECK clock-tree PASS 102.4ps none
   CHECK idle-power PASS 1.17% 15%

- clock tree, func at SS: clk 26,788 sinks and 24 macro clock pins, insertion 209.9 to 315.3 ps, skew
  105.4 ps, worst clock-pin slew 102.4 ps; clk_reg 89 sinks, 122.5 to 144.9 ps, skew 22.4 ps. In shift
  mode at SS clk's skew is 43.9 ps. The constraints set no clock-path slew limit, so slews are only
  reported.
- idle power at TT with extracted wires: 0.778 mW of standard cells idle against 66.239 mW in the
  workload (134.0 mW with the macros).
- the four-state reset simulation passes on the RTL and fails on the synthesized and routed netlists:
  released together at their minimum lengths, the core leaves reset before the register port's clk_reg
  side has taken its own reset and samples that side's unreset request, so every control output stays
  unknown. The RTL's statements take an unknown condition as false and hide it. The fault and its intended
  fix are item C1 of the design review; the miss stands in the pending list. Earlier records gave the
  netlist's reset simulation as passing from run R7, whose reset synchronizers asserted asynchronously; it
  was not run again on R9.
