Sign-off of run R17, release 1.2
================================

Run R17 is the release run of 1.2, a new layout of the RTL with ECO 1 in it and the mends of design
review R1 to R5. It is commit 91c7ba6, cloned with build/ empty, built by ``make views`` at the pinned six
threads in 7 minutes (synthesis through routing, the GDS and the views) and then signed off by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

which found the views built and ran the whole sign-off at eight threads and then the project's own
checks. The build ran beside the sign-off of R16 and the sign-off alone, but for a CI run of 18 minutes.
Every built file equals the working-tree build of the same sources byte for byte: the synthesized
netlist, the routed database, the DEF, the routed netlist, the GDS and the views, and the committed views
equal the rebuilt ones.

Sign-off
--------

The sign-off took 1 h 54 min and ended ``SIGNOFF OPEN`` with 27 checks passed, as release 1.0's R13 did,
and mutants and goals open under their pending rows:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4116 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        2 of 3 items passed, 0 s
           fail lane_cycles_per_term: 1.0903 (at most 1)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cliffside (not signed off): 27 passed; open: mutants, goals; not applicable: frozen,
   antenna, levels, faults, record

The shift mode is now timed through the clock gates, so its setup and hold cover every register (26,920
clock pins in both modes, against 25 clk and 57 clk_reg registers in release 1.0's shift timing). No path
of either mode misses at any corner.

.. table:: Figures of R17 against release 1.0 (R13)

   ===============================  ==========================  ==========================
   figure                           R17 (release 1.2)           R13 (release 1.0)
   ===============================  ==========================  ==========================
   worst setup, func at SS          +29.9 ps                    +28.8 ps
   worst hold, FF (both modes)      +10.1 ps                    +9.0 ps
   worst hold, SS (both modes)      +33.2 ps                    +30.2 ps
   worst setup, shift at SS         +4,569 ps                   +4,538 ps (82 registers)
   port register skew, clk at SS    9.1 ps (354 registers)      11.3 ps (352)
   power, workload at TT            192.4 mW                    195.2 mW (grouped workload)
   static drop, VDD and VSS         1.88% and 1.93%             1.79% and 1.87%
   logic cells at synthesis         111,514                     109,662
   cells and cell area, routed      126,528, 20,442.6 um2       125,896, 20,309.6 um2
   wire length                      998,913 um                  1,008,010 um
   excepted endpoints (func)        12,746                      12,654
   lines, branches covered          99.93%, 99.63%              99.8%, 99.4%
   mutants, all and control         25 of 30, 14 of 20          25 of 30, 14 of 20
   lane_cycles_per_term             1.0903 (raster workload)    1.0141 (grouped workload)
   ===============================  ==========================  ==========================

The worst setup path at SS runs in the dose update, from ``scaled_part[8]`` to ``out_converged``; the
worst hold at FF is a window-store dose write into its macro, and at SS a scan input of chain 15. The
power is taken over the new workload's window, a different stream from R13's, so the two figures are not
a comparison of layouts. Both worst drops lie at clock buffers near the middle of the die (VDD 13.1 mV at
``clkbuf_7_27__f__028113_``, VSS 13.5 mV at ``clkbuf_6_19__f__028113_``). The
mutant check left the same five survivors of the all-module draw and the same six of the control draw as
in release 1.0, so the row stays ``tool:``.

Own checks
----------

``make checks`` ran after the sign-off at six threads in the same checkout, in 20 minutes. All ten pass.

.. table:: Own checks of R17

   ===================  =============================================================================
   check                result
   ===================  =============================================================================
   reset-sim            PASS, 0 unknown samples on the RTL
   reset-sim-netlist    PASS, 0 on the routed netlist
   power-up             PASS, shot_out_valid and shot_in_ready low from the third clk edge, from a
                        closed root gate and a set output valid register
   clock-gating         PASS, 0 misses
   scan-shift           PASS, 16 chains, 26,890 flops (chains of 1,786 and 1,787 on clk, 87 on clk_reg)
   slvt-share           PASS, 10.36%
   utilization          PASS, 54.87%
   clock-tree           PASS, clk 228.9 to 318.4 ps at SS, skew 89.5 ps, worst slew 63.3 ps, shift as
                        func; clk_reg 104.2 to 125.7 ps
   register-clocks      PASS, a rising arrival at all 26,920 register clock pins in both modes
   idle-power           PASS, 1.41% (0.862 mW of standard cells idle against 61.313 mW in the workload)
   ===================  =============================================================================

Not run in R17: the simulator's four-state form of the twelve bench runs (the sign-off bench runs them in
Verilator), and release 1.0's and 1.1's configurations, which leave the build with this release.
