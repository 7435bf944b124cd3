Sign-off of run R9
==================

Run R9 is the frozen RTL (3be47cd) on the frozen outline with the denser power grid (runs/rtl_freeze.rst,
doc/power_grid.rst). One whole sign-off run (`signoff run signoff/cliffside.toml -j 3`) was started on
R9's routed database, netlist and GDS, from a checkout of commit e25453a, whose bench is that of the reset
change and case small/b. The session's time ran out before it ended: the checks below had reported, and
the rest were still running, so the run has no closing verdict line. The drop on VSS fails. The own checks (`make checks`) ran to
the end on the same layout.

.. table:: Checks that reported (sign-off run on R9)

   ===========  =======  ==========================================================================
   check        result   items
   ===========  =======  ==========================================================================
   rebuilt      N/A      no [[rebuilt]] view is listed
   lock         PASS     2 of 2 items passed
   frozen       N/A      the configuration freezes nothing
   size         PASS     2 of 2 items passed
   design       PASS     14 of 14 items passed
   structure    PASS     7 of 7 items passed
   antenna      N/A      the kit has no antenna rules
   equiv        PASS     6 of 6 items passed
   bench        PASS     16 of 16 items passed
   coverage     PASS     3 of 3 items passed
   crossings    PASS     6 of 6 items passed
   grid         PASS     7 of 7 items passed
   placement    PASS     4 of 4 items passed
   lvs          PASS     7 of 7 items passed
   rtl          PASS     7 of 7 items passed
   power        PASS     4 of 4 items passed
   macros       PASS     15 of 15 items passed
   corners      PASS     11 of 11 items passed
   ir           FAIL     1 of 2 items passed: drop/VSS 2.6477% (at most 2.5), 18.5 mV at clkbuf_2_0_0_clk
                         (149.472, 88.02); VDD 2.46%
   ===========  =======  ==========================================================================

Not reported when the session ended: mutants, gatesim, routing, drc, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, levels, goals, faults, record. The timing reports that the run had written
(read from its timing folder, not a verdict of the slack check) give a worst setup slack of +30.3 ps at SS
in functional mode and worst hold slacks of +29.0 ps at SS and +8.9 ps at FF in functional mode and +29.0 ps
at SS in shift mode; shift mode at FF had not been written. The mutant check of this run used the bench of
e25453a; on the later bench with the corner stripes a separate mutant run caught 25 of 30 and 14 of 20
(runs/mutants.rst). DRC was still running.

A run of the layout checks alone on R8 (the same RTL and outline with the first grid) had passed crossings,
slack, clocks, electrical, sdc, constrained, exceptions and power, with +32.2 ps of worst setup slack and
+8.4 ps of worst hold slack over both modes and corners, and failed only the drop (7.87% on VDD, 7.81% on
VSS). R9 was placed, clocked and routed again on the new grid from the same netlist and constraints, and
meets setup and hold in the flow's own timing at SS and FF with extracted wires.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 120 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  bench        16 of 16 items passed, 405 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  crossings    6 of 6 items passed, 546 s
   PASS  grid         7 of 7 items passed, 618 s
   PASS  placement    4 of 4 items passed, 1042 s
   PASS  lvs          7 of 7 items passed, 1165 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 2714 s
           note: not a full proof: 1941 of 82203 compare points rest on 20000 random cycles (g_lane[0].u_kernel_lane.coefficient[0], g_lane[0].u_kernel_l
   PASS  power        4 of 4 items passed, 9197 s
   PASS  macros       15 of 15 items passed, 9820 s

Own checks on R9
----------------

.. code-block:: text

   CHECK reset-sim PASS 0 0
   CHECK scan-shift PASS 0 0
   CHECK slvt-share PASS 8.40% 35%
   CHECK utilization PASS 54.48% 52%
   CHECK clock-tree PASS 91.2ps none
   CHECK idle-power PASS 1.09% 15%

- clock tree, func at SS: clk 26,788 sinks and 24 macro clock pins, insertion 207.6 to 315.5 ps, skew
  107.9 ps, worst clock-pin slew 91.2 ps; clk_reg 89 sinks, 100.6 to 127.0 ps, skew 26.4 ps. In shift mode
  at SS clk's skew is 46.0 ps. The constraints set no clock-path slew limit, so slews are only reported.
- idle power at TT with extracted wires: 0.714 mW of standard cells idle against 65.640 mW in the
  workload (133.4 mW with the macros).

Flow changes that R9 needed
---------------------------

The denser M6 straps left M6, the only east-west layer over the macros, with less room, and the global
route of the first attempt ended with two edges over the adjusted capacity at the north-east corner of
the south row's macro west of the clock gap. The stage's read-back of whole capacity from the summed
congestion map counted one to four tracks of overflow there, while the router reported free tracks on
every edge. The stage now takes the router's own verdict (a route that ends without accepting congestion
has no overflow), M6 and M7 keep no reserve, and the M6 straps clear the rows that straddle the macros'
top edge. The refusal was seen once on a bad input: with signals limited to M2 and M3, the router ended
with an error and the stage stopped.
