ECO 1, release 1.1
==================

ECO 1 adds STATUS bit 4 (``unconverged``), the UNCONVERGED count at 0x0007 and the ID revision field to
the routed layout of release 1.0 (run R13, commit e9ba132). Release 1.0's RTL, bench, constraints and flow
scripts are unchanged, and make still rebuilds its routed database and views byte for byte. The RTL and
bench changes are the patches ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch``, which
``scripts/eco_sources.py`` applies to a copy of the sources in build/eco1/src, and the layout change is the
stage ``flow/eco.tcl``. The layout signed off below is run R14, built at six threads on the working tree of
commit 6bfd1d1, whose later commits change no input of it. The release run of 1.1 from a clean checkout
(run R15, runs/signoff_r15.rst) rebuilt this layout byte for byte and gave the same sign-off figures, and
run R16 (runs/signoff_r16.rst) compared them with the record. From release 1.2 on, ECO 1's changes are in
the sources, so the make targets named below (``make eco-*``) and the patches run at commit 05f3d18.

The change
----------

The top level takes an output transfer with bit 97 clear into a flop, as it already takes every transfer
for SHOTS_OUT, so that ``shot_out_ready``'s input delay still ends at a register. reg_file counts that
flop into a 32-bit counter written as ``shots_out`` is, sets a sticky bit that a STATUS write of 1 to bit 4
clears unless the set falls in the same cycle, and reads both and the revision through its read mux.
Synthesis puts all 34 new flops on the plain ``gclk`` branch under the root clock gate, as it puts
``shots_out``, so the ECO needs no new clock gate (design review E2).

.. table:: Registers of the patched synthesis that the ECO copies

   ========================================  ======  ==================================================
   registers                                 flops   change
   ========================================  ======  ==================================================
   ``shot_unconverged``                      1       new, top level
   ``u_reg_file.unconverged``                1       new, sticky bit
   ``u_reg_file.unconverged_count[31:0]``    32      new, counter
   ``u_reg_file.access_rdata[31:0]``         32      new cone: address 0x0007, STATUS bit 4, ID bit 8
   ========================================  ======  ==================================================

Synthesis of the patched copy with release 1.0's script gives 110,123 logic cells and 26,894 flops
(release 1.0: 109,662 and 26,860). A copy without the patches gives release 1.0's netlist byte for byte,
but the patched netlist differs in structure far beyond the change: 18,109 registers that are not listed
have another cone, since mapping and threshold choice move across the flat design. ``scripts/eco_cones.py``
therefore copies only the listed registers' cones and fails if a register is new and unlisted, or if an
unlisted register or output reads a new one; it was seen to fail on both with shorter lists. The rest of
release 1.0's logic stays, and sign-off's equivalence check proves the whole ECO netlist equal to the
patched synthesis.

The layout stage
----------------

``make eco-route`` reads release 1.0's routed database and never writes it. The stage removes the fill,
creates the 607 copied gates and 34 scan flops with the prefix ``eco1_`` for copied names (design review
E8; the stage fails on a name that exists, seen on an edit list written without the prefix), takes input
ports behind their input buffers (E7), and sweeps the 384 release 1.0 gates left without load, mostly the
old read mux (191 OA332x1, 27 OA331x1, 25 INVx1, 24 AND5x1). It places the new cells at the centroid of
their connections and legalizes them with every 1.0 cell locked. Each new flop joins the leaf of the
nearest 1.0 flop on the root gate's branch whose leaf holds fewer than 32 sinks (the tree's cluster size,
E11), and is stitched into a clk chain beside a flop of the same clock root; the stage fails if a chain
then mixes clocks (E1), which it did on a chain file with a clk_reg flop moved into chain 0. All 34 went
into chain 13, which grew from 1,785 to 1,819 flops.

Repair adds buffers and sizes new cells only. The layout tool's repair ignores ``dont_touch`` and sized
up three 1.0 drivers of new load in the first trial, so the stage restores every 1.0 cell that repair
touched, gives its new loads a buffer of their own, and fails if one still moved or changed size (E4).
Routing is incremental: 1,397 nets whose pins changed lose their wires, and the router reroutes them.
A miss on the routed wires gets a second round of repair with a setup margin of 10 ps, which is below
release 1.0's worst slack so that no 1.0 path is worked on. The stage repeats byte for byte at six
threads (two runs compared), and takes about 4 minutes, of which detailed routing is 2.

.. table:: Trial rounds of the layout stage (the flow's own extraction at SS, margin 0)

   =====  ==================================================  ==========  ==========  =========================
   round  change                                              setup (ps)  hold (ps)   clock (own check, SS)
   =====  ==================================================  ==========  ==========  =========================
   1.0    release 1.0, run R13                                +20.2       +10.1 FF    slew 60.8 ps, skew 99.3 ps
   1      nearest leaf, no limit                              +12.0       +10.1 FF    slew 81.4 ps, skew 101.7 ps
   2      leaves held to 32 sinks                             -13.3       +10.1 FF    not run
   3      and a routed repair round, margin 0                 +0.1        +10.1 FF    not run
   4      margin 10 ps (the layout signed off below)          +15.0       +10.1 FF    slew 68.1 ps, skew 99.3 ps
   =====  ==================================================  ==========  ==========  =========================

Round 1 hung 23 new flops on one leaf, which then drove 38 sinks and gave the block's worst clock slew
at a new flop. With the limit the flops spread over four leaves, and the counter's carry path
(``shot_unconverged`` through 25 levels to ``unconverged_count[31]``) lost its common leaf with its
start; the estimated wires had read it as met, and the routed ones as 13.3 ps short. The routed repair
round sizes the new gates of that path.

The bench on the patched sources
--------------------------------

The bench patch keeps the twelve runs of release 1.0, since the sign-off command takes at most twelve, and
adds the new checks to them. The model counts the words with bit 97 clear into the cases' meta files, and
the bench checks that count against the expected words. Only cases mixed (40 such words) and contrast
(108) had any, so the patch adds case margin, 2,160 shots at a tolerance of 2 whose second group loses the
first at the age margin and leaves 90 words not converged, with converged words before and after.

.. table:: New checks of the bench and the run that holds each

   ==============================================================  ==========================
   check                                                           run
   ==============================================================  ==========================
   reset values, ID 0x4843_0106, writes to UNCONVERGED ignored       registers
   bit 4 low over 1,500 converged words, then set and held           registers
   a read and a clear swept across the edge of a count, the clear    registers
   in the same cycle as the set leaving the bit set
   core reset alone mid-stripe, first access after it                core_reset, both_resets
   register-port reset alone, first access after it                  reg_reset
   UNCONVERGED during traffic between the words seen moving          stalls (mixed and gaps)
   a stripe with unconverged words, bit 4 held after them            stream (contrast)
   ==============================================================  ==========================

All twelve runs pass on the patched sources in about 11 s together, and the model's own tests (27) pass.
On release 1.0's RTL six runs fail (ID, UNCONVERGED and STATUS compares). Three hand-made mutants of the
patched RTL were each caught: a clear that wins over a set (registers), a count that the core reset does
not clear (core_reset, both_resets), and a count of words offered but not taken (stalls, reg_reset,
registers). Two more hand-made mutants, a write to UNCONVERGED that clears the count and
a STATUS write that clears bit 4 whatever its data, each failed run registers ("UNCONVERGED after writing
ones", "STATUS after writing 0"), so every new check has been seen to fail.

The sign-off bench runs the exact-edge trials at one clk_reg phase, that of run registers (seed 9,
0.229 ns). ``make eco-phase-sweep`` (``scripts/eco_phase_sweep.py``) runs test registers at seeds 1 to 63,
which give each of the bench's 63 clk_reg phases once (0 to 8 whole clk periods, and seven fractions from
0.100 to 0.357 of one), and passes only if every run ends ``BENCH PASS`` with its phase and edge lines.
On the patched sources of commit a7be623 all 63 passed, and each found the read data taken at the edge of
a word moved at offset 7: across that range the phase does not move the edge at which the clear meets the
set. With the mutant whose clear wins over a set, all 63 failed. The
bench does not try phases closer than 0.1 ns to a clk edge, where the request's synchronizer may take one
edge more.

No bench run moves 2^32 words, so the wrap of the counts is tested apart. The bench patch
``eco/eco1/wrap.patch`` adds ``tb/counter_wrap.cpp``, a C++ harness around the patched register file
alone, and ``make eco-counter-wrap`` builds and runs it: every counter that the register port reads
(SHOTS_IN, SHOTS_OUT and UNCONVERGED at one event a cycle, TERMS at fifteen) is driven cycle by cycle, with
no state forced, for 2^32 - 1 cycles and then six more, and read through the access interface after each
leg (0xffffffff and 0xfffffff1, then 5 and 75), with STATUS bit 4 clear after reset and held across the
wrap. It passed on the patched sources in 1 min 48 s. A copy of the register file whose UNCONVERGED count
saturates at 0xffffffff failed it ("UNCONVERGED reads 0xffffffff, expected 0x00000005"). The lines of
SHOTS_IN, SHOTS_OUT and TERMS are those of release 1.0, which the patch leaves as they are.

In the same way ``eco/eco1/lane_sum.patch`` adds ``tb/lane_sum.cpp``, a harness around one kernel lane
(release 1.0's, which the patches leave as it is), and ``make eco-lane-sum`` runs it in under a second.
With table word 0 at 0xffff and terms of a 255 x 255 neighbor at dose 4095 (266,273,280 each), one term
is read alone, and after a clear 40 terms on one tag are read cycle by cycle as whole multiples of it; the
sum passes 2^33 at the 33rd and ends at 10,650,931,200, and another tag reads 0. A copy whose bit 33 of
the accumulator is held at 0 failed it ("sum 197083648 is no whole number of terms up to 33"). No chip run
reaches such a sum, so the dose update's use of bit 33 stays on the pending list (``bench_lane_sum``).

``eco/eco1/dose_busy.patch`` adds ``tb/dose_busy.cpp``, a harness around the dose update (release 1.0's),
and ``make eco-dose-busy`` runs it: busy must be high in each cycle in which an update is in one of the
five stages or offered at the output, and low otherwise, compared cycle by cycle over isolated updates,
pairs with gaps of 1 to 8 cycles and a random stream (2,209 cycles). It passed, and each of the two parts
of the busy term tied off on a copy failed it (146 mismatches without the output bit, 923 without the
stage bits), as did the change of survivor 10 of the command's all-module draw, busy held at 1 (1,027
mismatches). In the chip the root gate's four-cycle hold still hides the loss of either part, so the
chip bench's gap stays on the pending list (``bench_gate_busy_parts``).

The sweep's bench and the three harnesses are built two-state in the simulator's Verilator interface
(``tools/poppy.mk``). ``make eco-units`` runs them one after another, in 3 min 10 s at three threads, and
CI runs it at one thread beside the other steps. Each pass and each mutant failure above was seen there,
and before on the same sources built by Verilator 5.046 directly.

The command's mutant check on the patched sources drew the same 30 and 20 mutants as on release 1.0, none
of them in the new logic, and gave the same result, 25 of 30 with the five survivors of release 1.0's
row, whose proofs again gave empty or combinational logs. Its row ``cliffside_eco1:mutants:all`` starts
with ``tool:`` as release 1.0's does. The same check of release 1.0, run again with the command at 1.6d,
gave the same five survivors and the same proof logs.

Sign-off of run R14
-------------------

``signoff run signoff/cliffside_eco1.toml -j 6`` took 2 h 17 min. It ended ``SIGNOFF FAIL`` with 28
checks passed: mutants and goals are open with their pending rows, and record failed because the run was
made without ``--record``, so that runs/signoff.csv then held no row of this configuration. The release
run R15 wrote those rows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1003 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  slack        36 of 36 items passed, 4182 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   OPEN  mutants      1 of 2 items passed, 7086 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  goals        7 of 8 items passed, 0 s
           fail lane_cycles_per_term: 1.0141 (at most 1)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cliffside_eco1: run once with --record, and commit it
   SIGNOFF FAIL cliffside_eco1 (not signed off): 28 passed; failed: record; open: mutants, goals; not
   applicable: antenna, levels, faults

The frozen table keeps ports, pins, pin order, outline, placement and clock tree against release 1.0's
routed DEF. Its except list is written by ``scripts/eco_frozen.py`` from the stage's reports, and names
the 384 removed gates and the 34 new clock sinks. The goals on the frozen figures were set from the plan
and from the frozen check of round 1, which counted 2,041 rerouted nets, with about 10% margin.

.. table:: Frozen figures of R14 against the ECO's goals

   ===============  ======  ==========
   figure           R14     goal
   ===============  ======  ==========
   cells_added      646     at most 710
   cells_removed    384     at most 420
   cells_resized    0       0
   cells_moved      0       0
   nets_rerouted    2,017   at most 2,250
   ===============  ======  ==========

The command counts 2,017 rerouted nets against the stage's 1,397 whose wires it destroyed, since the
router also moves neighbouring wires.

.. table:: Release 1.0 (R13) and ECO 1 (R14) at sign-off

   ===============================  ====================  ====================
   figure                           R13                   R14
   ===============================  ====================  ====================
   worst setup, func at SS          +28.8 ps              +29.2 ps
   worst hold, FF                   +9.0 ps               +9.0 ps
   worst hold, SS                   +30.2 ps              +30.2 ps
   worst setup, shift at SS         (met)                 +4,538 ps
   port register skew               11.3 ps               10.5 ps
   power, workload at TT            195.2 mW              195.3 mW
   static drop, worst rail          1.87%                 1.875% (13.1 mV)
   cell area                        20,309.6 um2          20,342 um2
   equivalence                      with the RTL          with the patched synthesis
   ===============================  ====================  ====================

The worst setup path of both is lane 4's kernel to weight_part. No path of the new logic is among the 15
worst that the slack check reports at SS; on the flow's own wires its worst is the counter's carry path
at +15.0 ps. The power, the drop and the slack of paths that touch the SRAMs rest on their typical-only
Liberty view and are estimates.

.. table:: The project's own checks on the ECO layout (make eco-checks)

   ==================  ======  ===============================================================
   check               result  figure
   ==================  ======  ===============================================================
   reset-sim           PASS    no control output unknown after reset, patched RTL
   reset-sim-netlist   PASS    the same on the ECO's routed netlist
   clock-gating        PASS    patched RTL
   scan-shift          PASS    16 chains, 26,888 flops, chain 13 of 1,819
   slvt-share          PASS    9.23%
   utilization         PASS    54.71%
   clock-tree          PASS    clk 231.6 to 330.9 ps at SS, skew 99.3 ps, worst slew 68.1 ps
   idle-power          PASS    1.06%
   ==================  ======  ===============================================================

The worst clock slew, 68.1 ps against release 1.0's 60.8 ps, is at a new flop on a leaf that now drives
32 sinks. CI on a clean clone of commit cedd194, which runs the ECO's lock, design, bench, coverage and
mutant checks beside release 1.0's, passed with 8 steps in 17 min 35 s, while this sign-off ran beside it.

Not run or not checked
----------------------

- The mutant check on the new logic, in which the command's draw holds no mutant.
