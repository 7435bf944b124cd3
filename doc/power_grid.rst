Cliffside-HC power grid
=======================

VDD and VSS share M1 to M7 with the signals. The cell rows carry M1 rails with M2 follow-pins. M5 straps
join the rails through via stacks, and over each macro M5 straps join the macro's M4 supply bars. M6
straps run east to west and M7 straps north to south, and both are joined to M5 and to each other at
every crossing. Nothing is drawn above M7. The grid script (flow/grid.tcl) holds every width and pitch
below at its top.

.. table:: Straps

   =====  ===========  ==========  ============================  =========================================
   layer  direction    width (um)  pitch of one net (um)         reach
   =====  ===========  ==========  ============================  =========================================
   M7     north-south  0.544       7.68, VSS 3.84 after VDD      whole die height, ends on north and south
   M6     east-west    0.544       10.88, VSS 5.44 after VDD     whole die width, ends on east and west
   M5     north-south  0.120       7.2                           core, joining rails to M6
   M5     north-south  0.120       2.4                           over each macro, joining its M4 bars
   M1/M2  east-west    0.018       every row                     rails and follow-pins
   =====  ===========  ==========  ============================  =========================================

M6 and M7 cuts stand 78 nm apart, since the deck's via spacing rejects the denser arrays that the grid
generator would draw.

Supply pins
-----------

The chip has nothing above M7 either, so it cannot reach the block from above. The block's supply pins
are the strap ends on its edges, each 1 um long: M7 ends on the north and south edges and M6 ends on the
east and west edges. With the outline of the last routed run the pins are:

.. table:: Supply pins of run R7 (die 296.784 x 203.040 um, positions of pin centres in um)

   ====  =====  ===============  ==========================================  ====
   net   layer  edges            positions                                   pins
   ====  =====  ===============  ==========================================  ====
   VDD   M7     north and south  x = 3.16 to 287.32, every 7.68              76
   VDD   M6     west and east    y = 4.16 to 200.00, every 10.88             38
   VSS   M7     north and south  x = 7.00 to 291.16, every 7.68              76
   VSS   M6     west and east    y = 9.60 to 194.56, every 10.88             36
   ====  =====  ===============  ==========================================  ====

Sign-off is fed at exactly these points (signoff/power_sources.toml, written from the routed DEF by
scripts/power_sources.py), so the static drop is computed as the chip will feed the block.

Static drop
-----------

The limit is 2.5% of the supply on each rail, with each 256x32 macro counted at 2 mW, each 256x64 at 3 mW
and each 256x128 at 5 mW. The first whole sign-off run (run R7) had not finished its drop check when this
document was written, so no drop is given here yet, and the straps above are the grid's first widths, not
yet set from the analysis. In the workload the standard cells draw 67.8 mW and the macros 67.8 mW at the
typical corner (the project's own power check on R7).
