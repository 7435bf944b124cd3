Sign-off of run R16, release 1.1 again
======================================

Run R16 signs off ECO 1 (release 1.1) a second time, after its pending row for the record was removed, so
that its figures are compared with the record that the release run R15 wrote. It is commit 05f3d18,
cloned afresh with build/ empty, on a machine that held no earlier build. ``make signoff`` built
synthesis through release 1.0's routed layout, the ECO stage on it, both GDS files and both sets of views
at the pinned six threads in 16 minutes, and started release 1.0's sign-off. That process was stopped 19
minutes in, with its first checks passed. Release 1.0's configuration had been signed off alone in R15 on
the same layout, with the same limits, constraints and sources (only ECO 1's rows of the pending list have
changed since), so it was not run again. The ECO's part of the same recipe was then run in that checkout:

.. code-block:: text

   signoff run signoff/cliffside_eco1.toml -j 8
   make eco-checks CHECK_THREADS=4

The sign-off took 1 h 46 min and ended ``SIGNOFF OPEN`` with 29 checks passed, and mutants and goals open
under their pending rows, as R13 ended for release 1.0:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3519 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        7 of 8 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN cliffside_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: antenna,
   levels, faults

Record compared every one of the 21 recorded figures with this run's and found each within its band, and
found no figure missing from either side. Every figure equals R15's.

.. table:: Figures of R16 against the record of R15

   ===============================  ====================  ====================
   figure                           R16                   R15
   ===============================  ====================  ====================
   worst setup, func at SS          +29.2 ps              +29.2 ps
   worst hold, FF                   +9.0 ps               +9.0 ps
   worst hold, SS                   +30.2 ps              +30.2 ps
   worst setup, shift at SS         +4,538 ps             +4,538 ps
   port register skew, clk at SS    10.5 ps               10.5 ps
   power, workload at TT            195.3 mW              195.3 mW
   static drop, VDD and VSS         1.79% and 1.875%      1.79% and 1.875%
   cells added, removed, moved      646, 384, 0           646, 384, 0
   nets rerouted                    2,017                 2,017
   ===============================  ====================  ====================

The project's eight own checks of release 1.1 then passed on the ECO layout in 32 minutes at four threads,
with R15's figures: the four-state reset simulation on the patched RTL and on the routed netlist, the
clock gating on the patched RTL, the scan shift through all 16 chains, an SLVT share of 9.23%, 54.71%
utilization, the clock tree (worst clock slew 68.1 ps) and an idle share of 1.06% of the workload's
standard-cell power.

Not run in R16: release 1.0's sign-off (stopped, and signed off in R15) and its own checks.
