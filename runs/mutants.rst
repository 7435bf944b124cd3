Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26
and 14 of them. The first draw on the committed RTL caught 23 and 10.

.. table:: Mutant runs (signoff --only mutants)

   ===========================================  ==========  ==========  =======
   bench                                        all         control     minutes
   ===========================================  ==========  ==========  =======
   eleven runs, RTL f323f7f                     23 of 30    10 of 20    20
   twelve runs with case contrast, RTL of 04:52  23 of 30    13 of 20    19
   ===========================================  ==========  ==========  =======

The twelfth run streams the case contrast, whose doses swing between updates (146 shots change dose at
the second update and 128 at the third, where the workload converges), whose short updates each wait on
the update of the shot before, and which reaches slot reuse in both bin-index columns. It caught the
removal in the wrong bin-index column, a stripe-open flag inverted, and the term dependency check of the
search.

Survivors
---------

By reading the RTL, most of the remaining survivors change nothing that the ports show. None of these
judgements is a proof.

- Clock gating only: busy or wake stuck at 1, the root gate's test enable inverted, the gate's hold count
  short by a cycle. The interface specification makes gating visible only as power.
- The register-port reset synchronizer's first stage stuck at 1, which releases that reset a clk_reg cycle
  early.
- Bit 32 of one lane's accumulator for one tag: lane 2 alone would have to hold 2^32 while the update's
  sum stays below the saturation of Tq, which the ports cannot steer.
- An arbiter head's dependency never cleared there (the same ready clears it in the bank queue), a last
  term held a cycle longer, a bypass entry kept a cycle longer, a write-back chosen twice (the same word
  written twice), the search delay not reset (flushed by the gated clock during reset), and lane 3's
  kernel word reloaded every cycle (lane 0's copy answers reads). The workload's cycles per shot were
  unchanged with each.

One survivor is not explained: bypass entry 3's hold bit inverted, which by reading leaves a stale entry,
survived the workload and a longer contrast case. It stays an open weakness of the bench. The mutant check
stays in signoff/pending.
