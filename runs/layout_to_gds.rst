Layout from placement to GDS
============================

These runs added the stages behind placement: scan stitching, the clock tree, global and detailed
routing, the hand-off files, the GDS and the block views. Until the RTL synthesized (it held a latch in
the neighbor search), runs A to D used interim netlists of it with the latch removed by one line, whose
figures judge the stages, not the design. Runs R1 to R5 are of the RTL itself, each synthesized from a
copy of rtl/ taken at its start, since the RTL changed during the runs. Every run used eight threads.

.. table:: Runs on the interim netlist (setup at SS, hold at SS and FF, estimated wires up to global
   route and extracted wires after detailed route)

   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========
   run    stage         WNS (ps)  TNS (ns)     hold SS   hold FF   overflow  DRC    cell area um2   utilization
   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========
   A      placement     -469.9    -692.7       0.0       --        --        --     16,271.8        56.7%
   A      clock tree    -251.9    -300.1       0.0       0.0       --        --     17,478.9        59.0%
   A      global route  -241.9    -379.9       0.0       0.0       0         --     17,774.6        59.6%
   A      route         -250.9    -301.6       0.0       -1.1      0         0      17,774.6        59.6%
   B      clock tree    -270.3    -373.1       0.0       0.0       --        --     17,124.6        58.4%
   B      global route  -272.6    -369.0       0.0       0.0       0         --     17,399.1        58.9%
   B      route         -272.4    -322.1       0.0       0.0       0         0      17,399.1        58.9%
   C      clock tree    -287.9    -391.4       0.0       0.0       --        --     17,078.5        58.3%
   C      global route  -257.6    -423.8       0.0       0.0       0         --     17,299.5        58.7%
   C      route         -251.8    -370.2       0.0       0.0       0         0      17,299.5        58.7%
   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========

Synthesis through the routed database took about nine minutes, of which detailed routing took two. The
GDS stream took five more.

Run A
-----

The first run reached a routed database with no router violation and no antenna violation. Three things
stood out. The hold repair at the clock tree added 7,249 buffers and that at global route 2,233 more, all
strings of BUFx2 and BUFx4, since the delay cells HB1xp67 to HB4xp67 were barred with the other small
cells. About 2,400 of the ends were scan inputs, whose link from the previous flop's QN has no logic, and
156 were SRAM inputs. The macros, hung on the nearest leaf net of the register tree, were clocked up to
150 ps after the flops: both bin index macros shared one leaf buffer 37 and 63 um away, since no gated
flop stands in the pin channels of the north-west corner. And the global router reported 4,274 gcell
edges over the capacity left after the 0.3 adjustment, all in the crossbar area (x 80 to 140 um, y 60 to
140 um), though none over the whole capacity.

Run B
-----

The delay cells are now freed for hold repair alone, which cut the hold buffers at the clock tree from
7,316 to 3,337 and the cells from 116,659 to 112,845. Each macro now gets a buffer of its own beside its
clock pin, fed from the net above the nearest leaf buffer, so it is clocked at the level of the flops
around it.

Run C
-----

In run B, 2,166 of the 8,434 scan links between flops on different clock gates needed hold buffers, and
968 of the 12,089 links within one gate's branch. The chain order now takes a flop on the same gate as
the one before it first, if one comes within the next 16 of the location order. Links between gates fell
from 8,434 to 3,131 and the wire between flops from 62,495 to 57,593 um. The hold buffers of the whole
flow fell from 6,262 to 4,453, and the cells at routing from 116,338 to 115,154.

.. table:: Hold buffers by run

   =====  ===========  ====================  =============
   run    clock tree   global route repair   cells routed
   =====  ===========  ====================  =============
   A      7,316        2,293                 118,952
   B      3,337        2,925                 116,338
   C      2,525        1,928                 115,154
   =====  ===========  ====================  =============

Timing
------

Setup was missed by the same few paths in all three runs, about 50 levels of logic from the dose bypass into
the bank arbiter's age order (``u_dose_bypass.candidate`` to ``u_bank_arbiter.older``), which the RTL
must cut. The clock tree kept 25 ps of skew at the registers by its own count, with 330 to 356 ps of
insertion at SS. The constraints were also found to leave both reset ports and the scan ports without
a clock, which the CI check showed as 18 inputs without a delay and 32 unconstrained ends. Each now has
a delay on its clock, and the false path to scan_out in functional mode is gone.

Run D and the RTL
-----------------

Run D took the RTL of a later hour, again with the latch removed, to see the stages at a larger size:
129,487 logic cells at synthesis and 156,274 at routing. It routed clean in 7 minutes from synthesis
to the hand-off files, so the stages hold up at that size.

.. table:: Runs on the RTL (setup at SS, hold at SS and FF; route rows on extracted wires)

   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========
   run    stage         WNS (ps)  TNS (ns)     hold SS   hold FF   overflow  DRC    cell area um2   utilization
   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========
   R1     placement     -517.5    -571.0       0.0       --        --        --     22,192.9        57.3%
   R1     clock tree    -308.0    -341.6       0.0       0.0       --        --     23,371.0        59.2%
   R1     global route  -305.5    -377.0       0.0       0.0       0         --     23,731.2        59.7%
   R1     route         -320.7    -340.3       0.0       -11.6     0         0      23,731.2        59.7%
   R2     route         -262.9    -689.0       0.0       0.0       0         0      20,647.6        59.0%
   R3     placement     -484.7    -518.4       0.0       --        --        --     19,541.2        57.2%
   R3     clock tree    -247.1    -325.6       0.0       0.0       --        --     20,500.1        58.9%
   R3     global route  -241.1    -353.7       0.0       0.0       0         --     20,623.6        59.1%
   R3     route         -231.6    -310.8       0.0       0.0       0         0      20,623.6        59.1%
   R4     clock tree    -211.8    -169.6       0.0       0.0       --        --     20,308.5        58.5%
   R4     global route  -205.4    -201.6       0.0       0.0       0         --     20,419.8        58.7%
   R4     route         -196.0    -174.2       0.0       0.0       0         0      20,419.8        58.7%
   R5     placement     -248.4    -31.5        0.0       --        --        --     19,371.3        57.1%
   R5     clock tree    -197.2    -14.1        0.0       0.0       --        --     20,086.7        58.3%
   R5     global route  -189.3    -15.1        0.0       0.0       0         --     20,186.4        58.5%
   R5     route         -186.7    -12.8        0.0       0.0       0         0      20,186.4        58.5%
   =====  ============  ========  ===========  ========  ========  ========  =====  ==============  ===========

R1 (132,857 logic cells, 26,440 scan flops, 2,035 clock gates) reached GDS in 11 minutes to the hand-off
files and 7 more for the GDS, with no router or antenna violation and nothing above M7. It missed hold at
FF by 11.6 ps on the routed wires, at SRAM inputs such as the write enable of bank 2's geometry macro,
whose clock came 65 ps after that of its register (268 against 203 ps at FF): the macro's own buffer hung
one level above the leaves, but on a leaf-sized buffer driving the macro's 25 fF clock pin. The macro
buffers are now BUFx12f and fed from two levels above the nearest leaf, and the route stage times hold
on extracted wires and, where it is missed, repairs it and routes the changed nets again. In R2 and R3 the
worst hold on the routed wires was +10.1 and +9.6 ps, so that round did not run; a run of R2's route with
its margin raised to 15 ps did run it (3,725 hold buffers at 330 ends, then no router violation).

R3 is the RTL as of the later copy (113,867 logic cells) with all of the above. Setup is missed by the
RTL's own paths: the dose update's reduction (``u_dose_update.lane_sum`` to ``u_dose_update.heat``) and
the neighbor search's filter (``read_epoch`` to ``filter_rank``). In R1 the worst path, from the bank
arbiter's slot store into its term rows, also met 100 ps of clock skew with derates: its launching flop
sits behind an inferred clock gate whose branch the tree balanced at its own estimate (17 ps of skew over
the registers) but which came out 64 ps late after repair and routing.

Clock tree trials on R3's placement
-----------------------------------

.. table:: Clock buffers at the clock tree stage (figures after the tree's own repair)

   ==========================  ========  ========  =============  ============  =======
   buffers, cluster size       WNS (ps)  TNS (ns)  insertion SS   hold buffers  cells
   ==========================  ========  ========  =============  ============  =======
   LVT, 24 sinks in 40 um      -247.1    -325.6    342 ps         2,147         133,697
   SLVT, 24 sinks in 40 um     -235.2    -229.1    309 ps         1,855         132,473
   SLVT, 32 sinks in 60 um     -211.8    -169.6    277 ps         1,844         131,947
   ==========================  ========  ========  =============  ============  =======

R4 is R3 with the last of these trees, SLVT buffers in clusters of 32 within 60 um, on the same copy of
the RTL. The routed setup miss fell from -231.6 to -196.0 ps and its total from -310.8 to -174.2 ns, with
1,962 fewer cells; insertion at SS after routing is 269 ps. The clock buffers raise the SLVT share of the
cells from 8.7% to 10.4%, against the limit of 35%. A larger cluster (48 sinks in 80 um) gave
fewer cells but a worse miss (-244.2 ps at the tree), so it was not taken. R4's GDS holds nothing above
M7, and its scan chains trace from every scan_in to its scan_out through the hand-off netlist.

R5 is the RTL of a still later copy (109,486 logic cells at synthesis, 126,210 cells routed) with the
settings of R4. Its total miss is now small (-12.8 ns), and the worst paths run from the neighbor search's
epoch (``search_epoch``) into the update tracker's ``written_epoch``, 45 cells deep. They also meet 68 ps
between the launching and the capturing clock with derates (332 against 263 ps), of which the derates
make about 27 ps: the tree, balanced to 12 ps by its own estimate, comes out less even after repair and
routing. The tree builder's own repair of a standing tree changed nothing on R5's global route, so the
remaining skew is left as a weakness of the clock stage.

Not run
-------

Sign-off was not run on any of these layouts. The scan shift simulation of the chains and the
equivalence check of the stitched netlist were not run either. Power, and with it the idle target, was
not measured, so the cost of SLVT clock buffers in idle power is unknown.
