Clock tree by branch
====================

R12's own clock-tree check gave clk in func mode at SS an insertion delay of 222.5 to 339.9 ps (117.3 ps
of skew), against 49.6 ps in shift mode, while the tree builder had balanced its registers to 20.7 ps by
its own estimate. The check now also splits every clock's sinks into branches, and this record follows
that split from R12 to the clock-tree trial, whose only change is where each macro's clock buffer is placed.

Branches
--------

Each sink is put in one branch by the clock gates on its way from the clock port (a gate is any cell that
passes the clock and is neither a buffer nor an inverter), or by its macro row. Port registers are counted
again on their own. The check fails on a sink list line that it cannot read, on a sink without a rising
clock arrival, and on an empty branch that the make target names for that clock.

.. table:: Branches of the clock-tree check

   ================  ==========================================================================
   branch            sinks
   ================  ==========================================================================
   root_gate         registers behind the root clock gate and no other gate
   root_gate_other   registers behind the root gate and a gate that synthesis added
   ungated           registers on the ungated clock
   ungated_other     registers behind a gate on the ungated clock
   macros_north      macro clock pins above the middle of the die
   macros_south      macro clock pins below it
   ports             registers at the end of a path from a data input port (shot_* and reg_*)
                     or at the start of one to a data output port, through logic alone
   ================  ==========================================================================

The minimum is the earliest early arrival and the maximum the latest late one, each with the 5% derates,
as in the clock line above them. The mean and the mid skew go by the middle of each sink's early and late
arrival, which is what the port budgets count from. The output skid registers take shot_out_ready into
their enable, so every clk port register is reached from an input port.

Before: R12
-----------

.. table:: R12, clk in func mode at SS, routed (ps)

   ================  ======  =======  =======  =====  =====  ========
   branch            sinks   min      max      mean   skew   mid skew
   ================  ======  =======  =======  =====  =====  ========
   root_gate         16,046  251.9    339.9    289.1  88.0   42.8
   root_gate_other   10,433  249.1    335.8    288.3  86.7   39.5
   ungated           25      261.6    311.2    286.8  49.6   10.4
   ungated_other     267     256.2    315.0    285.5  58.8   16.1
   macros_north      10      222.5    309.9    263.7  87.4   48.4
   macros_south      14      233.2    290.0    261.0  56.8   17.9
   ports             323     252.8    316.4    284.0  63.6   17.0
   ================  ======  =======  =======  =====  =====  ========

The gated and ungated branches are balanced, with register means within 3.6 ps of one another. The
117.3 ps has three parts. About 40 ps is the derates: the latest sink's late arrival lies 24 ps after
its middle and the earliest sink's early arrival 17 ps before its middle. The macros are clocked early on
purpose (27 ps on average, see the specification's clocking section), and the earliest of them, bank 3's
geometry macro at 239.8 ps, stands 31 ps before the earliest register. The rest is the spread of the
registers behind the root gate, 42.8 ps between middles.

That spread has a place. The 863 registers in the north-west quarter (x below 150 um, y above 150 um),
mostly the pin channel registers of banks 0 and 1, averaged 303.4 ps against 288.3 ps for all others, up
to 316.0 ps. Their clock came through clkbuf_4_3_0 and clkbuf_6_8__f, two tree buffers in the band that
also fed the clock buffers of five north-row macros. Those buffers stood beside the macro clock pins at
the north edge, 59 to 112 um away, so their wires hung on nets of the tree after the builder had balanced
it::

   clkbuf_4_3_0__028077_/Y      217.5  at  97.20 145.26
   clkbuf_6_8__f__028077_/Y     253.7  at 113.83 149.04
   clkbuf_7_9__f__028077_/Y     300.2  at 109.03 177.66   (BUFx8, fanout 8)
   clkbuf_leaf_382__028077_/Y   339.0  at  93.20 163.08   (BUFx4)
   u_window_store.g_bank[0].dose_wdata[24]$_DFF_P_/CLK  339.9

The difference between the modes is not in the tree. In shift mode scan_en's case analysis holds the test
enable of every clock gate at 1, and the timer of the check then drops the rising arc through the gate
(its arrival at GCLK reads -INF). 26,770 of the 26,795 clk sinks had no rising arrival, the clock line
took the infinite values as numbers and left them out, and the shift rows measured the 25 ungated
registers alone. The extended check fails on such a sink. Since the clock network is the same in both modes, the check now
times shift mode from a copy of the shift constraints without the case analysis on scan_en (the make
target fails if the copy equals the original). On the clock-tree trial the shift rows then equal the
func rows at every corner (99.3 ps of derated skew at SS, 58.0 at FF). Sign-off's own clock check, with
its own timer, gave both modes of R12 the same mean register arrival (283.4 ps at SS).

Change
------

The north-west lateness is a side effect of the flow, not of the plan, which balances the registers
against each other. The clock tree stage now places each macro's clock buffer halfway between the tree
buffer that feeds it and the macro's clock pin, so that half of the long wire hangs on the tree and half
on the macro's own net. Which tree net feeds each macro is unchanged.

A first trial put the buffer beside the tree buffer that feeds it, with the whole wire on the macro's own
net. It cut the north-west excess to 4.8 ps, but bin index column 1's clock came 41 ps later than in R12
(299.0 ps, after the registers), the worst clock-pin slew rose from 83.4 to 120.5 ps (at that macro's
pin), and the hold repair at
the clock tree stage added 1,172 more hold buffers (2,153 more cells in all). It was not kept.

After: the clock-tree trial
---------------------------

The clock-tree trial ran the flow (make route final at 4 threads) in build/clocktree/flow. Synthesis and
the stages up to detailed placement ran once, for the first trial, and their netlist and placed database
are byte for byte those of R12. The clock tree stage and those after it ran again with the change.

.. table:: Clock-tree trial, clk in func mode at SS, routed (ps)

   ================  ======  =======  =======  =====  =====  ========
   branch            sinks   min      max      mean   skew   mid skew
   ================  ======  =======  =======  =====  =====  ========
   root_gate         16,046  251.5    330.9    288.1  79.4   34.4
   root_gate_other   10,433  248.8    327.0    287.0  78.2   31.4
   ungated           25      261.2    310.1    286.1  48.9   9.7
   ungated_other     267     255.8    313.9    284.7  58.1   15.3
   macros_north      10      231.6    305.4    272.2  73.8   34.1
   macros_south      14      233.9    289.9    260.8  56.0   17.1
   ports             323     252.8    316.2    283.5  63.4   16.7
   ================  ======  =======  =======  =====  =====  ========

.. table:: R12 against the clock-tree trial

   ===============================================  =================  =================
   figure                                           R12                clock-tree trial
   ===============================================  =================  =================
   clk insertion, func, SS (check)                  222.5 to 339.9 ps  231.6 to 330.9 ps
   clk skew with derates, SS / FF (check)           117.3 / 75.4 ps    99.3 / 58.0 ps
   root_gate mid skew, SS / FF (check)              42.8 / 27.3 ps     34.4 / 21.4 ps
   north-west registers against the rest, SS        303.4 / 288.3 ps   296.2 / 287.3 ps
   spread of branch means, SS                       28.1 ps            27.2 ps
   worst clock-pin slew, SS (check)                 83.4 ps            60.8 ps
   mean register arrival, SS / FF (flow)            288.7 / 186.0 ps   287.6 / 185.2 ps
   clk latency at the clock tree stage (flow)       227.6 to 346.2 ps  239.8 to 334.4 ps
   worst setup slack, SS, routed (flow)             +38.9 ps           +20.2 ps
   worst hold slack, routed (flow, at FF)           +9.7 ps            +10.1 ps
   cells routed                                     125,464            125,896
   hold buffers                                     3,436              3,779
   global route overflow, congested edges           0, 26              0, 72
   router violations, antenna violations            0, 0               0, 0
   ===============================================  =================  =================

The north-west excess fell from 15.1 to 8.9 ps, the root-gated registers' spread by 8.4 ps at SS, and the
skew with derates by 18 ps. The worst setup path of the trial (lane 4's kernel to weight_part) has the
same clock arrivals in both runs to 0.1 ps, so the lower slack comes from the sizing that repair chose on
its data path, not from the tree. The north-row macro clocks come 8.5 ps later on average, and hold repair
added 343 more hold buffers; where they went was not traced.

Not checked
-----------

Sign-off was not run on the trial, so its port-register skew, clock-pin slew at TT, electrical, IR and
DRC checks are unknown there. The TT rows read the SS parasitics, which equal the TT ones, since the kit
has one set of extraction rules. The flow reports hold only at its
worst corner (FF), so hold at SS was not compared. Scan shift, idle power and equivalence were not run
on the trial. The check's failure on bad input was seen three ways: a sink line with a garbled kind
field stops it as unparsed, an unknown root gate name leaves the root_gate branch empty and fails it,
and R12's shift sinks without a rising arrival fail it. Commands and outputs are in build/clocktree/.

Release run
-----------

The release run R13 (runs/signoff_r13.rst) built the same commit's flow from a clean checkout at six
threads. Its routed DEF is byte for byte that of the clock-tree trial, and the check on it gave the
trial's figures above at every mode and corner. Sign-off's own clock check passed on R13 with 11.3 ps of
port-register skew at SS (at most 50) and 28.0 ps of clock slew at TT (at most 60).

From release 1.2 shift.sdc holds the scan flops' SE pins instead of scan_en, so shift mode clocks every
register through the gates, and the check reads the committed file, with no copy that drops the scan_en
line.
