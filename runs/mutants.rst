Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26
and 14 of them. The first draw on the committed RTL caught 23 and 10.

.. table:: Mutant runs (signoff --only mutants)

   ===========================================  ==========  ==========  =======
   bench                                        all         control     minutes
   ===========================================  ==========  ==========  =======
   eleven runs, RTL f323f7f                     23 of 30    10 of 20    20
   twelve runs, case contrast, RTL of 04:52      23 of 30    13 of 20    19
   synchronous reset assertion, RTL 3be47cd     24 of 30    13 of 20    --
   case small/b on slot reuse, RTL 3be47cd      25 of 30    13 of 20    --
   case contrast with corner stripes, 3be47cd   25 of 30    14 of 20    18
   register port reset hold-off, RTL 2738c15    25 of 30    14 of 20    17
   case reload with a lane-sum stripe, 2738c15  26 of 30    14 of 20    15
   the same case, RTL d0c51bc (new draw)        25 of 30    14 of 20    16
   ===========================================  ==========  ==========  =======

The twelfth run streams the case contrast, whose doses swing between updates (146 shots change dose at
the second update and 128 at the third, where the workload converges), whose short updates each wait on
the update of the shot before, and which reaches slot reuse in both bin-index columns. It caught the
removal in the wrong bin-index column, a stripe-open flag inverted, and the term dependency check of the
search.

Survivors
---------

The last row is on RTL d0c51bc, whose dose pipeline holds the root clock gate open (design review C2).
The draw follows the RTL: the new busy term entered it as mutant 10 in place of a lane-sum bit of the dose
update that the earlier draw held and output_hold caught, and every other mutant and verdict is that of
the row before. So the stripe added to case reload gained one kill, and the RTL change took one back.

Case reload's phase b now ends with a stripe around one bin corner in which 17 shots of full area and
dose, all in bank 2, are the only neighbors with a non-zero term, and fillers keep banks 0 and 1 granted
in the same cycles, so the crossbar puts those 17 terms on lane 2 and the update's sum lands just over
2^32. Run tables then catches bit 32 of lane 2's accumulator for tag 2 stuck at 0 (mutant 0), which the
earlier judgement held out of the ports' reach; a probe outside the tree counted 20 updates of tag 2 that
added on lane 2 past 2^32. The stripe ends with fillers, so that its last update runs alone in the
drain; on RTL 2738c15 run tables then fails with an output word offered twice, which was fault C2.

By reading the RTL, the five survivors of the draw over all modules change only the root clock gate's
enable, which the interface specification makes visible only as power. None of these judgements is a
proof.

- Busy or wake stuck at 1 (mutants 10 and 12 of the all-module draw, 98 of the control draw), the
  root gate's test enable inverted (19), and the gate's hold count losing its odd values (20), which
  shortens the hold from four cycles to two while busy has no gap that long.
- The search's busy term without its pipeline (1): a target in the search always holds a tag, and the
  update tracker reports busy while any tag is in use.

The control survivors beyond 98 are those of the earlier rows: a write-back candidate chosen twice (the
same word written twice, well inside the entry's hold), a last term that waits on a blocked bank, a bypass
entry freed a cycle late (timing only), the search delay not reset (its two stages are flushed with zeros
during the 16-cycle reset, while the gate is open), and lane 3's table word reloaded every cycle (the word
is used only after a table read, and the macro holds its output between reads). These were judged by
reading alone, with no probe.

Two kills rest on cycle timing in the arbiter and the crossbar and are to be checked again after any
change to the arbiter, the search, the tags or the crossbar: mutant 0 above, and an arbiter head's
dependency never cleared for the last head slot of a full row (mutant 94 of the draw on RTL 3be47cd),
which the eight stripes at the end of case contrast catch. Each of those stripes fills every row around a
corner between an even and an odd bin column, so that in the drain after each update wave a dependent term
waits in that slot behind a full bank queue when its producer turns ready, and the engine hangs.

The stripe's drain shows the loss of the dose pipeline's whole busy term, but not of either of its two
parts: with the stage bits or the output bit alone tied to 0, run tables still passes (a probe on copies
of the RTL outside the tree), because the gate's four-cycle hold bridges the gap that either part alone
leaves (five cycles without the stage bits, one without the output bit). No run shows how close the
first of these comes to closing the gate.

A monitor of the root gate's output clock in the bench, checking the interface specification's
"Clock gating" section (the gate runs within five edges of a known term and stops five edges after the
last), caught the wake, busy, test-enable and hold-off mutants of the draw on RTL 3be47cd in a mutant run
with it in the tree: 28 of 30 and 15 of 20. It is not kept in the bench, which may not reach inside the
design (the design check fails it), and the netlists that gate-level simulation builds do not keep the
gate's instance name, so those builds stop.

Verdicts of the command's proof
-------------------------------

The mutant check replaces a mutant when its proof shows that no output changes. In run R12 it listed all
five survivors of the draw over all modules as ``survived``, and none of their proofs decided:

.. table:: Proofs of the survivors (run R12, mutants/proofs)

   ======  ================================================  =====================================================
   mutant  change                                            proof log
   ======  ================================================  =====================================================
   1       the search's busy term without its pipeline       empty: run under a 20 s CPU limit, no verdict
   10      the dose pipeline's stage bits stuck at 1          empty: run under a 20 s CPU limit, no verdict
   12      the gate's wake term stuck at 1                   empty: run under a 20 s CPU limit, no verdict
   19      the root gate's test enable inverted              "The network is combinational", "SATISFIABLE"
   20      the hold count losing its odd values              empty: run under a 20 s CPU limit, no verdict
   ======  ================================================  =====================================================

The proofs of all 50 mutants of the run left empty logs, except that of mutant 19. Its network holds no
register, so what the miter finds different is the gate cell's own SE pin, which the proof cuts out with
the other instances and compares as an output. The mutant bar over all modules therefore stays in
signoff/pending with a reason that starts with ``tool:``.

The project's own check of the "Clock gating" section stands in (``make check-clock-gating``, part of
``make checks``). It simulates the RTL with the SRAM and clock-gate models, watches the root gate's
clock by its instance name, and compares every gated edge with the gate's conditions: the gate passes
edges through reset, opens at the second edge after an input word is taken and within six after a
register request, passes exactly five edges after the last condition, and stays closed in four idle
windows of 2,000 cycles. On a copy of the RTL with each survivor's change made by hand it gave:

.. table:: The gate check on copies of the RTL (build/gatecheck, logs in build/checks/gate)

   =====================================================  =============================================
   copy of the RTL                                        result
   =====================================================  =============================================
   committed RTL                                          pass, 0 misses
   wake term stuck at 1 (mutant 12)                       fail, 4 misses: never closes
   dose pipeline's stage bits stuck at 1 (mutant 10)      fail, 4 misses: never closes
   root gate's test enable inverted (mutant 19)           fail, 39,972 misses: edges pass with the
                                                          gate's conditions clear
   hold count's decrement without bit 0 (mutant 20)       fail, 15 misses: closes three edges early
   search busy without its pipeline term (mutant 1)       pass, 0 misses
   =====================================================  =============================================

So the check catches four of the five. The same copies made of release 1.2's RTL, whose root gate also
opens on the synchronized reset, gave the same results (4, 4, 39,972 and 15 misses, and a pass for mutant
1), and sign-off's mutant check of the CI set on that RTL left the same five survivors. Mutant 1 survives it too: a target in the search always holds a
tag, and the update tracker keeps the gate open while any tag is in use, so the search's pipeline term
never alone holds the gate open in this run, nor, by reading the RTL, in any other. These copies were made by hand and are not the command's mutants, and the judgement on mutant 1 is not
a proof.

The mutant check was run again with the command at 1.6d on release 1.2's RTL with ``patience = 5`` in a
copy of the configuration (``--only mutants``, 581 s at six jobs). The proofs kept their 20 s CPU limit,
and the check left the same five survivors of the all-module draw and the same six of the control draw.
Release 1.3's RTL, whose only change lies in the update tracker's room check, gave the same draw and the
same survivors in the CI set and in the release run R18, and again with the command still at 1.6d on
commit 2691fde (the configuration as committed, ``--only mutants``, 438 s at eight jobs): 25 of 30 and
14 of 20, with the same five and six survivors.

The control bar (14 of 20) is met; the bar over all modules (26 of 30) is one short, and the survivors
above are judged out of the ports' reach. The mutant check stays in signoff/pending.

The synchronizers' first stage
------------------------------

A one-line fault outside the command's draw, the first stage of ``sync_2ff`` (``capture``) left out of the
synchronous reset, passed the bench of commit e496a5d: bench runs core_reset and reg_reset, whose trials
take the register port across both resets, passed on a copy of the RTL with the fault. The module serves
both crossings of the register port, and the fault acts differently in each.

- In the clk side's request synchronizer the first stage keeps, through a core reset and its 64-cycle
  hold-off, the request level that it held when the reset took effect. At the end of the hold-off the
  core side then takes the request that the ``clk_reg`` side forwarded before the reset, once, from the
  holding registers, even though the host withdrew it during the reset. The interface specification
  ("Resets") says that the core side never acts on such a request. A write so withdrawn was not in the
  bench: its earlier trials withdraw only after ``reg_ack``, when the request level had already fallen,
  or keep ``reg_req`` high until the access is served again after the reset, which the fault does not
  change.
- In the ``clk_reg`` side's acknowledge synchronizer the first stage keeps through the reset its
  power-up value, or the acknowledge level of an access that a register-port reset met while its
  acknowledge was crossing, and passes it on at the first ``clk_reg`` edge after the port leaves reset.
  A request forwarded at that edge is acknowledged at the next one, whether or not the core side has
  served it, with ``reg_rdata`` loaded from the core side's read data register, which no reset clears.
  After power-up with the stage at 1 and an access in the first ``clk_reg`` cycle after both resets end,
  the core side never takes the access, since its request level falls before the 64-cycle hold-off ends:
  a write is not performed and a read returns that register's power-up content. After a register-port
  reset that meets a crossing acknowledge, the next access's ``reg_ack`` comes two ``clk_reg`` cycles
  early. The interface specification ("Resets") says that an access that waits for a reset is served
  after the hold-off, against the reset state.

Bench run core_reset has a trial for the request synchronizer (``core_reset_withdrawn_writes``): a write of
``CTRL.stop`` that the ``clk_reg`` side has taken when ``rst_n`` falls 0 to 30 ``clk`` cycles after the
``clk_reg`` edge that takes the request, withdrawn at the first falling ``clk_reg`` edge of the reset, and
then, after the hold-off, a read of CTRL that must give its reset value. On a copy of the RTL with the
fault it fails at 29 of the 31 offsets, 0 to 28, with CTRL reading 00000002 (seed 4, in a copy of the
bench that stops at 100 errors rather than 10); at 29 and 30 the ``clk_reg`` side has already taken the
acknowledge and lowered its request level when the core side takes the reset. At the 16 ``clk_reg``
phases of seeds 1 to 8, 11, 13, 17, 19, 23, 29, 31 and 37 the run fails with ten such errors, and on the
committed RTL it passes at each of them.

The power-up check (``make check-power-up``) covers the acknowledge synchronizer from power-up. Its start
state sets that synchronizer's first stage and the core side's read data register (to 86a608f3), and each
of its four runs makes one register access at the first falling ``clk_reg`` edge after both resets end: a
write of ``CTRL.stop`` read back, or a read of CTRL, with the resets released at their minimum lengths
(``rst_n`` at 16 ns, ``rst_reg_n`` at 40.37 ns) or together (``rst_reg_n`` at 40.37 ns, ``rst_n`` at
41 ns). Each run checks that ``reg_ack`` is sampled high no earlier than 64 ``clk`` cycles after ``rst_n``
rises and within the interface specification's bound, that the read returns 0 and that CTRL reads
00000002 after the write. Results on the committed RTL and on copies of it outside the tree:

.. table::

   ==============================================  ==================================================
   RTL                                             power-up check
   ==============================================  ==================================================
   committed                                       4 of 4 runs pass; ``reg_ack`` sampled at 125.37 ns
                                                   (minimum) and 145.37 ns (together)
   fault in the acknowledge synchronizer alone     4 of 4 runs fail: the read returns 86a608f3, CTRL
                                                   reads 00000000 after the write, and with the
                                                   resets released together ``reg_ack`` is sampled at
                                                   85.37 ns, before the hold-off ends at 105 ns
   fault in both synchronizers                     4 of 4 runs fail, as above
   fault in the request synchronizer alone         4 of 4 runs pass (bench run core_reset at seed 4
                                                   fails, as above)
   ==============================================  ==================================================

After a register-port reset the acknowledge synchronizer's half of the fault is not seen: with it in that
synchronizer alone, bench run reg_reset at seed 5, whose trials cut a curve read or a CTRL write with a
register-port reset at 24 offsets each and then read ID in the first ``clk_reg`` cycle after the reset,
passes, and so does the same run in a copy of the bench with a ``clk_reg`` period of 9.99 ns rather than
10 ns; run both_resets at seed 6 passes too. After a register-port reset alone the interface
specification bounds an access's cycles only from above, and so does the bench. This is listed in the
README's known weaknesses.

The command's mutant check with the core_reset trial in the tree (``--only bench,mutants``, 582 s at eight
jobs) gave the same 25 of 30 and 14 of 20, with the same survivors.
