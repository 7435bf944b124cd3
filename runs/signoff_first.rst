First whole sign-off run
========================

Run R7 (RTL 371bd7d, the flow of commit b60d20c, routed with no router violation) was judged by one whole
run of the sign-off command, ``signoff run signoff/cliffside.toml -D flow=build/run7 -j 3``, on a copy of
the run's netlist, DEF and GDS. The functional constraints were changed twice while the run was prepared:
the scan ports got a budget inside the core period, and chain 15, which holds the clk_reg flops, was
timed on clk_reg. The layout was built before the second change, and sign-off read the constraints after it.

Results
-------

.. table:: Checks that had reported when this record was written (report lines from build/signoff/run7)

   ===========  =======  ==============================================================================
   check        verdict  report
   ===========  =======  ==============================================================================
   lock         PASS     2 of 2 items
   design       PASS     14 of 14 items
   size         PASS     2 of 2 items
   structure    PASS     7 of 7 items; 35 listed unread inputs (the reserved input bits)
   placement    PASS     4 of 4 items
   antenna      N/A      the kit has no antenna rules
   coverage     PASS     3 of 3 items
   lvs          PASS     7 of 7 items
   rtl          PASS     7 of 7 items, 2,048 s
   grid         PASS     7 of 7 items, 2,582 s
   crossings    FAIL     4 of 6 items: qualified/u_reg_port.hold_addr, reset/rst_n
   ===========  =======  ==============================================================================

Timing had written its functional-mode reports at SS: worst setup slack +45.1 ps, worst hold slack
-12.7 ps (scan_in[15] to u_reg_port.hold_wdata[15]), next worst hold +23.0 ps. The FF corner, shift mode,
gatesim, equiv, routing, power, drop, DRC, mutants and the remaining timing checks were still running,
so this record gives no verdict for them and the run has no closing verdict line here.

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 655 s
           fail qualified/u_reg_port.hold_addr: scan_out[15] takes u_reg_port.hold_wdata with no select,
                enable or clock gate that follows from a listed synchroniser out of clk_reg
           fail reset/rst_n: rst_n to g_lane[0].u_kernel_lane.accumulator[0]: stage 1 of 2
                (g_lane[0].u_kernel_lane.accumulator[0]) must feed one flip-flop of its own clock and nothing
                else ... and 5562 more
   PASS  lvs          7 of 7 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 2048 s
   PASS  grid         7 of 7 items passed, 2582 s

The project's own checks on R7: scan shift through all 16 chains passes (26,847 flops), the four-state reset
simulation passes on the RTL and on the routed netlist, the SLVT share is 9.0%, utilization 58.6% routed,
and idle standard-cell power is 1.1% of the workload's (0.747 against 67.836 mW at TT with extracted wires).

Causes
------

crossings, qualified: scan_out[15] ends the clk_reg chain but was timed on clk in functional mode, so the
check saw held clk_reg data reaching a clk output with no qualifier. The constraints now time chain 15's
ports on clk_reg. Sign-off has not been rerun since.

crossings, reset: the reset synchronizers assert their output asynchronously, as the specification says,
but every flop behind them resets synchronously, since ASAP7's scan flops have no asynchronous reset. The
raw reset therefore reaches the D inputs of about 6,000 flops through the synchronizer's clear, which the
reset scheme does not allow. The assertion is harmless in function (the reset stays asserted for at least
16 cycles, so a flop that misses the first edge takes the next), but the structure fails the check. The fix
is a synchronous assertion through the same two flops, which the minimum reset length already covers; it
changes the RTL and the interface specification's words on assertion, and was not made in this run.

slack, hold at SS in functional mode: -12.7 ps from scan_in[15] into the first flop of chain 15, which the
second constraint change moved onto clk_reg after the layout's hold repair. The next layout run repairs it.

Not run or not judged: the own checks of clock skew and clock-pin slew on R7 were stopped to free cores for
this run (the flow's figures: 278 ps of clk insertion at SS, 117 ps for clk_reg). The record check
(runs/signoff.csv) has no recorded figures yet.
