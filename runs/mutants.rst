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
   ===========================================  ==========  ==========  =======

The twelfth run streams the case contrast, whose doses swing between updates (146 shots change dose at
the second update and 128 at the third, where the workload converges), whose short updates each wait on
the update of the shot before, and which reaches slot reuse in both bin-index columns. It caught the
removal in the wrong bin-index column, a stripe-open flag inverted, and the term dependency check of the
search.

Survivors
---------

The last row is on RTL 2738c15, whose register port holds its request synchronizer clear after the core
reset; it drew the same 50 mutants as the row before it and left the same survivors. The three rows
before it are on the RTL whose reset synchronizers assert on clock edges; the draw of mutants
follows the RTL, so the survivors are not all those of the earlier rows. With that RTL the reset
synchronizer's mutant of the earlier draw is gone. The new phase b of case small (a stripe whose slots
are taken again one window later, every word converged) caught bypass entry 3's hold bit inverted: the
stuck entry held a first-update dose in every earlier case, and first-update doses only feed other first
updates, so no port showed it; here it holds a second-update dose, and once its slot is reused the stale
dose clears a later word's converged flag.

By reading the RTL, the remaining survivors change nothing that the ports show. None of these judgements
is a proof; the last four in the list below were judged by reading alone, with no probe.

- Clock gating only: busy or wake stuck at 1 (three mutants), the root gate's test enable inverted, the
  gate's hold count reset value. The interface specification makes gating visible only as power.
- Bit 32 of lane 2's accumulator for tag 2: one update would need 17 or more near-maximal terms in lane 2
  alone, crossing 2^32 before its last term, which the ports cannot steer.
- A write-back candidate chosen twice (the same word written twice, well inside the entry's hold), a last
  term that waits on a blocked bank, a bypass entry freed a cycle late (timing only), the search delay
  not reset (its two stages are flushed with zeros during the 16-cycle reset, while the gate is open), and
  lane 3's table word reloaded every cycle (the word is used only after a table read, and the macro holds
  its output between reads).

The eight stripes at the end of case contrast catch an arbiter head's dependency never cleared for the
last head slot of a full row (mutant 94 of the draw): each stripe fills every row around a corner between
an even and an odd bin column, so that in the drain after each update wave a dependent term waits in that
slot behind a full bank queue when its producer turns ready, and the engine hangs. The earlier cases
triggered it too, but a later update freed the tag each time. The kill rests on cycle timing and is to be
checked again after any change to the arbiter or the search.

A monitor of the root gate's output clock in the bench, checking the interface specification's
"Clock gating" section (the gate runs within five edges of a known term and stops five edges after the
last), caught mutants 11, 19, 20 and 98 (wake and busy stuck at 1, the test enable inverted, the hold-off
shortened) in a mutant run with it in the tree: 28 of 30 and 15 of 20. It is not kept. The bench may not
reach inside the design (the design check fails it), and the netlists that gate-level simulation builds
do not keep the gate's instance name, so those builds stop. Gating stays visible only as power, and
those four mutants stay survivors.

The control bar (14 of 20) is met; the bar over all modules (26 of 30) is one short, and the survivors
above are judged out of the ports' reach. The mutant check stays in signoff/pending.
