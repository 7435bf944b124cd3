RTL freeze
==========

The RTL is frozen at the commit that made the reset synchronizers assert on clock edges (the last change
that the first whole sign-off run called for, runs/signoff_first.rst). From here on the outline is fixed in
flow/config.mk (FROZEN_CORE) and no longer follows synthesis.

.. table:: Synthesis of the frozen RTL (slow corner, LVT, RVT and SLVT)

   =============================================  ==============
   figure                                         value
   =============================================  ==============
   logic cells                                    111,056
   standard-cell area                             16,925.5 um2
   flops given scan twins after the floorplan     26,847
   standard-cell area with the scan flops         18,882.7 um2
   macros                                         24
   macro area                                     13,342.6 um2
   =============================================  ==============

The scan flops count because the scan swap follows the floorplan: each of the 26,847 flops outside the
reset synchronizers takes its mux-D twin, 1,957.1 um2 more in all (flow/outline.py prints both areas).

Outline
-------

- cells and macros: 18,882.7 + 13,342.6 = 32,225.2 um2
- core area at 52%: 32,225.2 / 0.52 = 61,971.6 um2
- height at 3:2: sqrt(61,971.6 / 1.5) = 203.26 um, rounded up to 205.200 um (95 steps of eight 0.27 um rows)
- width: 61,971.6 / 205.2 = 302.01 um, rounded up to 302.400 um (700 steps of 0.432 um, the common pitch
  of the site, M3 and M5, so that macros on the core's edges keep their pins on track)
- core: 302.400 x 205.200 um = 62,052.5 um2, 51.9% filled by the cells with scan flops and the macros,
  1.47:1
- die: the core with 2.16 um on each side, 306.720 x 209.520 um = 64,264.0 um2

The floorplan script reads this outline from flow/config.mk (FROZEN_CORE), and the floorplan check fails
an outline whose utilization with scan flops lies more than a point from 52%. Macro rows, pin channels and
the clock gap follow the outline as before.

Runs on the frozen outline
--------------------------

R8 (RTL 3be47cd) is the first layout on the frozen outline, with the first grid: placement met timing
with ideal clocks, the global route had 4 edges over the adjusted capacity and no overflow, and the
routed block had no router or antenna violation and met setup and hold in the flow's timing. A sign-off
run of its layout checks (crossings, timing, power and drop) passed crossings and every timing check, with
+32.2 ps of setup and +8.4 ps of hold slack, and failed only the static drop: 7.87% on VDD and 7.81% on VSS
against 2.5% (doc/power_grid.rst). R9 is the same netlist with the denser grid that this called for; its
figures are in the run table and in runs/signoff_r9.rst.

Changes after the freeze
------------------------

Two RTL changes followed the freeze. The first was for a fault that the four-state reset simulation of R10's routed
netlist found (design review C1, found by the project's own checks): released together at their minimum
lengths, the core left reset before the register port's clk_reg side had taken the core reset, and
sampled that side's request from before it. From commit 2738c15 the clk side holds its request
synchronizer clear for 64 clk cycles after the core reset ends. Synthesis of that RTL:

.. table:: Synthesis of RTL 2738c15 (as above)

   =============================================  ==============
   figure                                         value
   =============================================  ==============
   logic cells                                    110,036
   standard-cell area                             16,828.5 um2
   flops given scan twins after the floorplan     26,854
   standard-cell area with the scan flops         18,786.2 um2
   macro area                                     13,342.6 um2
   =============================================  ==============

The seven flops of the count add little; synthesis of the whole netlist moved the count by 1,020 cells
and the area by 97.0 um2. The outline stays: (18,786.2 + 13,342.6) / 62,052.5 = 51.8%, within the
floorplan check's point of 52%. R11 is this RTL on the frozen outline.

The second was for a fault that a bench stimulus found (design review C2): when the last update of a
stripe ran alone in the drain, the root clock gate closed between the read of the update's lane sums and
its new dose, and the output word stayed in the output buffer or was offered twice. From commit d0c51bc
the dose pipeline reports busy while it holds an update. Synthesis of that RTL:

.. table:: Synthesis of RTL d0c51bc (as above)

   =============================================  ==============
   figure                                         value
   =============================================  ==============
   logic cells                                    109,662
   standard-cell area                             16,805.0 um2
   flops given scan twins after the floorplan     26,854
   standard-cell area with the scan flops         18,762.6 um2
   macro area                                     13,342.6 um2
   =============================================  ==============

The change adds an OR of six valid bits; synthesis of the whole netlist moved the count by 374 cells and
the area by 23.5 um2. The outline stays: (18,762.6 + 13,342.6) / 62,052.5 = 51.7%. R12 is this RTL on the
frozen outline.
