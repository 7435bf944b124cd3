Sign-off of run R18, release 1.3
================================

Run R18 is the release run of 1.3, a new layout of release 1.2's RTL with the mend of design review N1
(the bypass table's room check). It is commit f188afa, cloned with build/ empty, built by ``make views`` at
the pinned six threads in 6 minutes (synthesis through routing, the GDS and the views) and then signed off
by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

which found the views built and ran the whole sign-off at eight threads and then the project's own
checks. A CI run of 14 minutes and ``make throughput-spread`` at six jobs ran beside it. Every built file
equals the working-tree build of the same sources byte for byte: the synthesized netlist, the routed
database, the DEF, the routed netlist, the GDS, the SPEF and the views, and the committed views equal the
rebuilt ones.

Sign-off
--------

The sign-off took 66 minutes and ended ``SIGNOFF OPEN`` with 27 checks passed, as R17 did, and mutants
and goals open under their pending rows:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2653 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        2 of 3 items passed, 0 s
           fail lane_cycles_per_term: 1.0903 (at most 1)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cliffside (not signed off): 27 passed; open: mutants, goals; not applicable: frozen,
   antenna, levels, faults, record

No path of either mode misses at any corner.

.. table:: Figures of R18 against release 1.2 (R17)

   ===============================  ==========================  ==========================
   figure                           R18 (release 1.3)           R17 (release 1.2)
   ===============================  ==========================  ==========================
   worst setup, func at SS          +33.8 ps                    +29.9 ps
   worst hold, FF (both modes)      +8.4 ps                     +10.1 ps
   worst hold, SS (both modes)      +27.4 ps                    +33.2 ps
   worst setup, shift at SS         +4,557 ps                   +4,569 ps
   port register skew, clk at SS    12.4 ps (354 registers)     9.1 ps (354)
   power, workload at TT            192.5 mW                    192.4 mW
   static drop, VDD and VSS         1.84% and 1.89%             1.88% and 1.93%
   logic cells at synthesis         110,022                     111,514
   cells and cell area, routed      126,791, 20,476.6 um2       126,528, 20,442.6 um2
   wire length                      1,004,835 um                998,913 um
   excepted endpoints (func)        12,758                      12,746
   lines, branches covered          99.93%, 99.63%              99.93%, 99.63%
   mutants, all and control         25 of 30, 14 of 20          25 of 30, 14 of 20
   lane_cycles_per_term             1.0903 (raster workload)    1.0903 (raster workload)
   ===============================  ==========================  ==========================

The worst setup path at SS runs in kernel lane 0, from ``kernel[14]`` to ``weight_part[79]``; the worst
hold at FF is the register file's read data into the register port's ``read_data[4]``, and at SS a scan
input of the neighbor search (``filter_rank[48]``). Both worst drops lie at clock-tree leaf buffers near the
middle of the die (VDD 12.8 mV at ``clkbuf_leaf_135__028119_``, VSS 13.2 mV at
``clkbuf_leaf_704__028119_``). The mutant check drew the same mutants as on release 1.2's RTL and left the
same five survivors of the all-module draw and the same six of the control draw, so the row stays
``tool:``. The goal's figure is the workload's, 1.0903; the listed miss in its pending row is the worst of
``make throughput-spread`` at 24 or more terms an update, 1.1273, which the spread run beside this one
repeated (every one of the 15,700 draws equal to the recorded run's, no figure above 1.1273 at 24 or more
terms an update, 65 minutes at six jobs).

Own checks
----------

``make checks`` ran after the sign-off at six threads in the same checkout, in 16 minutes. All ten pass.

.. table:: Own checks of R18

   ===================  =============================================================================
   check                result
   ===================  =============================================================================
   reset-sim            PASS, 0 unknown samples on the RTL
   reset-sim-netlist    PASS, 0 on the routed netlist
   power-up             PASS, shot_out_valid and shot_in_ready low from the third clk edge, from a
                        closed root gate and a set output valid register
   clock-gating         PASS, 0 misses
   scan-shift           PASS, 16 chains, 26,896 flops (chains of 1,787 and 1,788 on clk, 87 on clk_reg)
   slvt-share           PASS, 9.09%
   utilization          PASS, 54.93%
   clock-tree           PASS, clk 217.6 to 297.7 ps at SS, skew 80.1 ps, worst slew 60.4 ps, shift as
                        func; register branch means 256.4 to 266.9 ps; clk_reg 115.0 to 139.0 ps
   register-clocks      PASS, a rising arrival at all 26,926 register clock pins in both modes
   idle-power           PASS, 1.42% (0.875 mW of standard cells idle against 61.509 mW in the workload)
   ===================  =============================================================================

Not run in R18: the simulator's four-state form of the twelve bench runs (the sign-off bench runs them in
Verilator), and the configurations of releases 1.0 to 1.2, which leave the build with this release.
