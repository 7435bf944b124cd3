Sign-off of run R15, release 1.1
================================

Run R15 is the release run of 1.1. It is commit a7be623, built from a clean checkout with build/ empty by

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

which built synthesis through the routed layout of release 1.0, the ECO stage on it, both GDS files and
both sets of views at the pinned six threads in about 20 minutes, and then started the whole sign-off of
both configurations side by side at four threads each. Every built file equals the working-tree build of
runs R13 and R14 byte for byte: the routed databases, DEFs, netlists and GDS files of release 1.0 and of
ECO 1, and the views that the check rebuilt compares with the committed ones.

Eight minutes in, the system stopped the release 1.0 run for lack of memory (``Out of memory: Killed
process ... (python3)``, 13.9 GB of its own), after its lock, rebuilt, design, size, structure, bench,
placement, coverage and equiv checks had passed. The ECO run went on alone to its end. Two runs side by
side need more than the machine's 47 GB (each holds about 15 GB of its own, and up to 28 GB with its
tools), so ``make signoff`` now runs them one after another at six threads each. The release 1.0
configuration was then signed off alone in the same checkout, as that target now does, by
``signoff run signoff/cliffside.toml -j 8 --record``, and the own checks of both layouts followed.

ECO 1 (release 1.1)
-------------------

``signoff run signoff/cliffside_eco1.toml -j 4 --record`` took 2 h 48 min. It ended ``SIGNOFF FAIL`` with
28 checks passed, mutants and goals open with their pending rows, and record failed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 10028 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        7 of 8 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row cliffside_eco1:record:run: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cliffside_eco1 (not signed off): 28 passed; failed: record; open: mutants, goals; not
   applicable: antenna, levels, faults

The record item failed only on its own pending row, which stood for the missing record that this run
wrote: with ``--record`` the figures are written and not compared, and a pending row under which nothing
fails is an error. The row is now removed and the 21 figures are committed in runs/signoff.csv. No run has
been made since with the row removed, so the verdict that it would give (``SIGNOFF OPEN`` on mutants and
goals, as R13's) is not shown by a run. The row should have been taken out before the release run.

Every figure equals run R14's, which was made on the working tree of 6bfd1d1.

.. table:: Figures of the release run against R14

   ===============================  ====================  ====================
   figure                           R15                   R14
   ===============================  ====================  ====================
   worst setup, func at SS          +29.2 ps              +29.2 ps
   worst hold, FF                   +9.0 ps               +9.0 ps
   worst hold, SS                   +30.2 ps              +30.2 ps
   worst setup, shift at SS         +4,538 ps             +4,538 ps
   port register skew               10.5 ps               10.5 ps
   power, workload at TT            195.3 mW              195.3 mW
   static drop, worst rail          1.875% (13.1 mV)      1.875%
   cell area                        20,342.2 um2          20,342 um2
   cells added, removed             646, 384              646, 384
   cells moved, resized             0, 0                  0, 0
   nets rerouted                    2,017                 2,017
   mutants, all and control         25 of 30, 14 of 20    25 of 30, 14 of 20
   ===============================  ====================  ====================

The mutant check drew the same mutants as in R14 and release 1.0 and left the same five survivors of the
all-module draw and the same six of the control draw, whose proofs again gave no verdict; the row stays
``tool:``, now with the command still at 1.6d.

Release 1.0
-----------

``signoff run signoff/cliffside.toml -j 8 --record``, started at the end of the ECO's run in the same
checkout, took 2 h 38 min and ended as R13 did:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 6248 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        2 of 3 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cliffside (not signed off): 27 passed; open: mutants, goals; not applicable: frozen,
   antenna, levels, faults, record

Its figures equal R13's: setup +28.8 ps (func, SS), hold +9.0 ps (FF) and +30.2 ps (SS), 195.2 mW,
1.87% drop, port register skew 11.3 ps, 20,309.6 um2 of cells, 99.8% of lines and 99.4% of branches.
The 21 figures that it wrote equal the committed rows of runs/signoff.csv.

Own checks on both layouts
--------------------------

``make eco-checks`` ran beside the release 1.0 sign-off and ``make checks`` after it, at two threads
each, in the same checkout. All eight pass on both layouts, with the figures of R13 and R14.

.. table:: Own checks of the release run

   ==================  ========================================  ========================================
   check               release 1.0                               ECO 1 (release 1.1)
   ==================  ========================================  ========================================
   reset-sim           PASS, 0 unknown samples                   PASS, 0 on the patched RTL
   reset-sim-netlist   PASS, 0                                   PASS, 0
   clock-gating        PASS, 0 misses                            PASS, 0 on the patched RTL
   scan-shift          PASS, 16 chains, 26,854 flops             PASS, 16 chains, 26,888 flops, chain 13
                                                                 of 1,819
   slvt-share          PASS, 9.22%                               PASS, 9.23%
   utilization         PASS, 54.66%                              PASS, 54.71%
   clock-tree          PASS, clk 231.6 to 330.9 ps at SS, skew   PASS, the same insertion and skew,
                       99.3 ps, worst slew 60.8 ps               worst slew 68.1 ps at a new flop
   idle-power          PASS, 1.06% (0.688 against 64.797 mW)     PASS, 1.06% (0.689 against 64.867 mW)
   ==================  ========================================  ========================================
