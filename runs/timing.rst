RTL timing at 1.0 GHz
=====================

Synthesis of the engine as first written missed 1.0 GHz at SS by far. Its worst paths, about 50 cell
levels deep, ran into the bank arbiter's pool (the oldest-entry order and the pool update), the bin row
update (age compare, purge, shift and insert in one cycle) and the search filter. While the clock was out
of reach, synthesis stopped working on other paths, so many paths looked worse than their logic.

.. table:: Synthesis at SS, before any layout repair

   ============================================  ========  ==========  ===========  =================
   RTL                                           cells     worst (ps)  TNS (ns)     layout estimate
   ============================================  ========  ==========  ===========  =================
   f323f7f, per-bank queues                      120,701   -743.3      -2,841.9     474 ps short
   371bd7d, staged and balanced                  109,832   -165.5      -9.3         met, 8 ps spare
   ============================================  ========  ==========  ===========  =================

The fixes, each judged by a new synthesis: the bin-row update registers its age compares a cycle ahead of
the purge; the arbiter registers the search's outputs, keeps its pair buffers as a ring with registered
write enables, keeps each bank's term count of the head pair in a register and finds each bank's first
two terms by prefix trees; the choice of the last term over 16 tags, the search's best candidate, the
update tracker's written epoch and the bypass lookup are balanced trees; the producer epoch is the
neighbor's slot plus the target age; the emitted-shot pulse to the register file is registered. The
bypass table went from 32 to 24 entries with no loss of rate, and a seventh pair buffer won back the rate
that the extra arbiter stage cost (13.36 to 13.20 cycles a shot).

The worst slack moves by up to 200 ps between syntheses of nearly equal RTL, so batches were judged by the
total negative slack and the count of failing ends. Remaining misses at synthesis: the arbiter's pair end
(-165 ps, high fan-out left to layout), its grant into the pending count, and misses under 75 ps in the
lanes' area-times-kernel multiply, the bin purge compare, ingest, the search tree, the dose update, the
update tracker and the register file's counters. After placement and repair (R6) the worst setup slack is
-49.3 ps, within 5% of the period.
