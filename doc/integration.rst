Cliffside-HC integration notes
==============================

The writer's data-path chip carries four copies of ``cliffside``, one for each stripe data channel. Each
copy is a hardened block with its own clock tree, power grid and scan chains. This document gives what
chip integration needs beyond the interface specification.

Hand-off views
--------------

.. table:: Views built by make

   ===========================================  =================================================
   file                                         contents
   ===========================================  =================================================
   build/flow/final/cliffside.gds               layout, cells merged, macros as abstracts
   build/flow/final/cliffside.def               routed database as DEF
   build/flow/final/cliffside.v                 routed netlist without fill and taps
   build/flow/final/cliffside_physical.v        routed netlist with fill and taps
   build/flow/final/cliffside_SS.spef           parasitics, slow corner (ASAP7 has one RC set)
   build/flow/final/cliffside.sdc               constraints as timed
   build/flow/views/cliffside.lef               abstract of the block
   build/flow/views/cliffside_SS.lib            timing view at SS, 0.63 V, 100 C
   build/flow/views/cliffside_FF.lib            timing view at FF
   ===========================================  =================================================

``make gds views`` rebuilds all of these from the repository. The timing views are written one corner a
session, from constraints without the driving cells, so that no arc counts the port driver twice.

Timing at the boundary
----------------------

Port budgets count from the mean arrival of the block's own clock at its registers. The chip's tree must
deliver clk to the block's clk pin so that the upstream decompression block's launch and the blanker
serializer's capture line up with that mean arrival; the timing views give the block's insertion delay.

.. table:: Budgets

   ==================  =================================================================
   ports               budget
   ==================  =================================================================
   shot_in_*           input arrives at most 450 ps after the clock; shot_in_ready leaves
                       with 550 ps left for the sender
   shot_out_*          outputs valid 600 ps after the clock, leaving 400 ps for the FIFO;
                       shot_out_ready arrives at most 400 ps after the clock
   reg_*               5 ns on clk_reg in both directions
   scan_*              2 ns on the shift clock
   ==================  =================================================================

Every input is driven as by a BUFx2 cell and every output loaded with 10 fF in sign-off. rst_n and
rst_reg_n are asynchronous, and scan_en and scan_mode are static in functional mode.

Power
-----

The block has no supply pin inside its outline. VDD and VSS are reached where the M7 straps end on the
north and south edges and the M6 straps end on the east and west edges, so the chip's grid must meet every
strap end with M7 or M6 of the same net. The power grid document lists the positions.

Programming
-----------

After power-up or a core reset, the host may start a register access at once; the core serves it from 64
clk cycles after the core reset ends (the interface specification, "Resets"). The host loads the 256
kernel words (broadcast to every lane's table), the 16 curve words and the tolerance with CTRL.stop set,
then writes CTRL with enable set and stop clear.
Between stripes the host may set stop, wait for STATUS.idle, reload the tables and clear stop again.
The kernel tables are memories and keep their contents through a core reset, but the curve and the
tolerance are cleared by it.

Test
----

Sixteen scan chains run from scan_in[i] to scan_out[i] at 100 MHz with scan_en and scan_mode high. The
chain order is written with the layout (build/flow/reports/scan_chains.txt). Chains may invert, since
ASAP7's scan flops have only an inverting output. scan_mode also bypasses the reset synchronizers, so the
resets are directly controllable in test.
