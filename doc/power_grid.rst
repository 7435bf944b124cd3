Cliffside-HC power grid
=======================

VDD and VSS share M1 to M7 with the signals. The cell rows carry M1 rails with M2 follow-pins. M5 straps
join the rails through via stacks, and over each macro M5 straps join the macro's M4 supply bars. M6
straps run east to west and M7 straps north to south, and both are joined to M5 and to each other at
every crossing. Nothing is drawn above M7. The grid script (flow/grid.tcl) holds every width and pitch
below at its top.

.. table:: Straps (runs R10 to R13, R17 and R18)

   =====  ===========  ==========  ============================  =========================================
   layer  direction    width (um)  pitch of one net (um)         reach
   =====  ===========  ==========  ============================  =========================================
   M7     north-south  0.544       1.92, VSS 0.96 after VDD      whole die height, ends on north and south
   M6     east-west    0.544       2.56, VSS 1.28 after VDD      whole die width, ends on east and west
   M5     north-south  0.408       2.4, VSS 1.2 after VDD        core, joining rails to M6
   M5     north-south  0.120       2.4                           over each macro, joining its M4 bars
   M1/M2  east-west    0.018       every row                     rails and follow-pins
   =====  ===========  ==========  ============================  =========================================

The M7 straps take 57% of M7's area, the M6 straps 43% of M6's and the M5 core straps 34% of M5's between
the macro rows. The technology's width table stops at 0.544 um on M6 and M7, so those straps are sized by
pitch, not width; M5's widest step within the deck's 0.48 um is 0.408 um. The stacks from the rails to
the M5 straps are two cuts wide, so that each blocks only a few M3 tracks. M6 and M7 cuts stand 78 nm
apart, since the deck's via spacing rejects the denser arrays that the grid generator would draw. The M6
straps are offset so that none lies on the row of global-routing cells that straddles the south macros'
top edge, where the clock gap opens and M6 is the only east-west layer over the macros, and so that none
overlaps the north macros' bottom edge by a sliver too thin for a cut. At eleven points on the north
macros' lowest supply bars the grid generator removes two M4 to M5 cuts that would conflict with nearby
shapes; each macro keeps its other bars and cuts.

Supply pins
-----------

The chip has nothing above M7 either, so it cannot reach the block from above. The block's supply pins
are the strap ends on its edges, each 1 um long: M7 ends on the north and south edges and M6 ends on the
east and west edges. With the frozen outline the pins of runs R13, R17 and R18, the same as those of R10
to R12, are:

.. table:: Supply pins of runs R13, R17 and R18 (die 306.720 x 209.520 um, positions of pin centres in um)

   ====  =====  ===============  ==========================================  ====
   net   layer  edges            positions                                   pins
   ====  =====  ===============  ==========================================  ====
   VDD   M7     north and south  x = 3.16 to 302.68, every 1.92              314
   VDD   M6     west and east    y = 2.51 to 207.31, every 2.56              162
   VSS   M7     north and south  x = 4.12 to 303.64, every 1.92              314
   VSS   M6     west and east    y = 3.79 to 206.03, every 2.56              160
   ====  =====  ===============  ==========================================  ====

Sign-off is fed at exactly these points (signoff/power_sources.toml, written from the routed DEF by
scripts/power_sources.py), so the static drop is computed as the chip will feed the block.

Static drop
-----------

The limit is 2.5% of the 0.7 V supply on each rail, with each 256x32 macro counted at 2 mW, each 256x64 at
3 mW and each 256x128 at 5 mW; sign-off puts the block's power in the workload at 196 mW (runs R8 and R9),
197 mW (R10 and R11), 195 mW (R12 and R13), 192 mW (R17, on the raster workload of release 1.2) and
192.5 mW (R18, release 1.3, on the same workload).

.. table:: Worst static drop in sign-off

   ====  ==========================================  ==================  ==================
   run   grid                                        VDD                 VSS
   ====  ==========================================  ==================  ==================
   R8    M7 every 7.68 um, M6 every 10.88 um a net   7.87% (55.1 mV)     7.81% (54.7 mV)
   R9    M7 every 1.92 um, M6 every 3.84 um a net    2.46% (17.2 mV)     2.65% (18.5 mV)
   R10   as R9, M6 every 2.56 um, M5 0.408 um wide   1.78% (12.5 mV)     1.85% (12.9 mV)
   R11   as R10 (RTL 2738c15, placed anew)           1.86% (13.0 mV)     1.90% (13.3 mV)
   R12   as R10 (RTL d0c51bc, placed anew)           1.79% (12.5 mV)     1.88% (13.2 mV)
   R13   as R10 (R12 with the macro clock buffers    1.79% (12.5 mV)     1.87% (13.1 mV)
         moved; release 1.0)
   R17   as R10 (release 1.2, placed anew)           1.88% (13.1 mV)     1.93% (13.5 mV)
   R18   as R10 (release 1.3, placed anew)           1.84% (12.8 mV)     1.89% (13.2 mV)
   ====  ==========================================  ==================  ==================

In R8 the worst points lay near the middle of the die (162, 117 um for VDD), as they must where current
enters only at the edges: the M7 straps carry it 105 um from the north and south edges and the M6 straps
153 um from the east and west. A resistive model of the two strap layers as sheets (M7 0.401 and M6 0.38
ohm a square, spread over their pitch) with the die's current spread evenly gave twice R8's measured drop,
since the macros that draw much of the current sit near the edges; scaled by R8's measurement it put the
denser grid at about 2.1%. R9 measured 2.46% on VDD, within the limit by 0.04 points, and
2.65% on VSS (at 149.5, 88.0 um, beside the clock root), over it by 0.15 points. The VSS straps sit half a
pitch from the VDD straps, and the cells' VSS rails carry the clock tree's large buffers near the die's
middle. R9's grid was therefore not closed.

Along R9's rows the cells' drop varied by about 0.5 mV between the M5 straps and by up to 2 mV beside
the clock tree's large buffers, under some 15 mV common to the whole neighbourhood: nearly all of the drop
lay across the M6 and M7 straps, not in the rails. scripts/grid_model.py models the three strap layers as
sheets that conduct only along their straps, fed at the die's edges and loaded by each instance's power
from R9's sign-off at its place in R9's routed DEF, each macro's spread over its footprint. It gave 18.2 mV
at (154, 102 um) for R9's grid, against the 17.2 mV that sign-off measured on VDD, and relative to R9:

.. table:: Grid choices in the sheet model (R9's placement and power)

   ==================================================  ========
   grid                                                drop
   ==================================================  ========
   R9                                                  100%
   M6 every 2.56 um                                    93%
   M5 core straps 0.408 um wide every 2.4 um           80%
   both (R10)                                          76%
   M6 every 1.92 um, M5 0.408 um every 3.6 um          76%
   ==================================================  ========

R10 takes both changes, which leaves more of M6 free than the last row. Sign-off measured 1.78% on VDD
and 1.85% on VSS (run R10), 72% and 70% of R9's, within the limit by 0.72 and 0.65 points. Both worst
points lie beside the clock tree's buffers near the die's middle (162.1, 93.2 um on VDD and 161.1, 93.4 um
on VSS).

R11 is the RTL of commit 2738c15 placed and routed anew on R10's grid. Sign-off measured 1.86% on VDD and
1.90% on VSS, within the limit by 0.64 and 0.60 points; both worst points again lie beside the clock
tree's buffers near the die's middle (157.7, 112.6 um on VDD and 157.7, 112.3 um on VSS).

R12 is the RTL of commit d0c51bc placed and routed anew on the same grid. Sign-off measured 1.79% on VDD
and 1.88% on VSS, within the limit by 0.71 and 0.62 points, with both worst points at clock-tree buffers
near the die's middle (147.9, 114.2 um on VDD and 142.4, 106.9 um on VSS).

R13, the release run, is R12's placement with the macro clock buffers moved (runs/clock_tree.rst),
built from a clean checkout of commit e9ba132. Its strap ends are those of R10 to R12 (476 feed points
on VDD and 474 on VSS), and sign-off measured 1.79% on VDD and 1.87% on VSS, within the limit by 0.71
and 0.63 points, at a cell near the die's middle (150.8, 99.1 um) on VDD and at a clock-tree buffer
(142.4, 106.9 um) on VSS.

R17, release 1.2, is a new layout of its RTL on the same outline and grid, built from a clean checkout of
commit 91c7ba6, with the same strap ends. Sign-off measured 1.88% on VDD and 1.93% on VSS, within the
limit by 0.62 and 0.57 points, with both worst points at clock-tree buffers near the die's middle
(167.0, 94.2 um on VDD and 159.4, 102.1 um on VSS).

R18, release 1.3, is a new layout of its RTL on the same outline and grid, built from a clean checkout of
commit f188afa, with the same strap ends. Sign-off measured 1.84% on VDD and 1.89% on VSS, within the
limit by 0.66 and 0.61 points, with both worst points at clock-tree leaf buffers near the die's middle
(157.4, 113.1 um on VDD and 170.5, 99.4 um on VSS).
