Throughput of the workload
==========================

The workload case streams 4,000 dense shots, with 26.03 kernel terms per update over outputs 1,000 to
3,500. The bench prints the cycles per shot over that window, and the locked goal is
``cycles_per_shot x 6 / (3 x 26.03)`` at most 1.0.

.. table:: Workload by engine version (Verilator bench, +test=workload)

   =======================================================  ===============  ======
   engine                                                   cycles per shot  figure
   =======================================================  ===============  ======
   8 update tags, shared pool of 8 pair entries             16.685           1.282
   16 update tags, shared pool of 12 pair entries           13.137           1.010
   16 tags, 4 pair buffers into per-bank queues of 8        14.074           1.081
   16 tags, 6 pair buffers into per-bank queues of 8        13.204           1.015
   =======================================================  ===============  ======

With 8 tags, updates waited for a free tag, and the search could not run ahead of the lanes. With 16 the
shared pool came within 1% of the goal, but its one-cycle choice over 176 slots a bank cost about 45,000
cells and the worst paths of the design. The per-bank queues keep most of the rate at half the area. The
remaining loss comes from the chain of dependent updates (each update of an epoch reads the previous
epoch's new dose, which costs at least 10 cycles an epoch) and from banks that run short of terms. A probe
with 32 tags and the shared pool reached only 1.0067, so tags are not the whole limit.

Not met: the goal of 1.0 stands in signoff/pending with the figure of the last run.

Where the lane cycles go
------------------------

``make throughput`` builds the bench with a probe bound into it (``tb/throughput_probe.sv``) and runs the
workload. The probe reads the arbiter's decision in every cycle of the bench's own window, from the
transfer of output 1,000 to that of output 3,499. A lane takes a term when the arbiter grants one for it,
and because the crossbar packs granted banks onto the lanes in bank order, the idle lanes of a cycle are
always the highest ones. Every idle lane is charged to one of the banks that received no grant in that
cycle, and a bank that held a term it could not send is charged before a bank that held none. The probe
fails unless the terms and the causes of every lane add up to the window's cycles, unless the window
equals the bench's, and unless each lane's own count of terms five cycles later equals its grants.

The run below is of the RTL at d0c51bc, which is unchanged at the head of main. It gave 32,979 cycles for
2,499 outputs (13.197 cycles a shot, figure 1.0141), the same as the bench's ``FIGURE`` lines.

.. table:: Lane cycles in the workload window, RTL d0c51bc

   ============================================================  ===========  ======
   cause                                                         lane cycles  share
   ============================================================  ===========  ======
   term taken                                                    195,135      98.62%
   queued terms held for their producer's new dose               766          0.39%
   last term held for its producer's new dose                    208          0.11%
   last term held until the rest of its update is granted        654          0.33%
   bank taken by a write-back, target read, removal or entry     553          0.28%
   terms still in the pair buffers, not in a bank queue          474          0.24%
   tags all in use (18) or search not yet delivered (65)         83           0.04%
   a second last term ready in the same cycle                    1            0.00%
   drain, full emit buffer or no epoch from ingest               0            0.00%
   unclassified                                                  0            0.00%
   total                                                         197,874      100.00%
   ============================================================  ===========  ======

Of the 2,739 idle lane cycles, 1,116 fell on lane 5, 742 on lane 4 and 21 on lane 0. The bank
accesses split into 229 write-backs, 199 target reads, 80 removal reads and 45 entry writes. In 339 of
the 654 cycles charged to a held last term, other terms of the same update were themselves still
dependent. Only 67 of the queued dependent cases had a free term further down the same queue.

The largest share comes from the dependence of each update on the previous epoch's update. In the dense
workload the shot just before a target is nearly always its neighbor, and that shot's update of the same
stage ran in the previous epoch. The search marks such a term dependent, the tracker raises
``ready_valid`` eight stages after ``final_grant_valid``, and the term can be granted only 10 cycles after
its producer's last grant. Each of the three update stages is therefore a chain that advances at most
once in 10 cycles, against 13.2 cycles an epoch, and the search holds back the most recently produced
dependency of every update as its last term, which the arbiter grants only once the update's other terms
have all gone. A bank's candidate is one of the first two terms of its queue, so a queue whose head holds
terms of the next links of the chain requests nothing. Together the dependent terms and the held last
terms account for 1,628 of the 2,739 idle lane cycles. Bank accesses come next, since every epoch takes
eight single-cycle bank slots for three target reads, three write-backs, a removal read and an entry
write, and a slot costs a lane whenever the blocked bank was one of the few with a term to send.

The charge order decides much of the split. Charged the other way, with the banks that held no term
first, the same cycles give 1,494 to terms still in the pair buffers, 416 to the search and the tags,
645 to held last terms, 184 to dependent terms and none to bank accesses. Both orders agree that the
lanes idle when the arbiter holds few terms that it may send. The probe prints both.

Three attempts
--------------

Three changes were tried on copies of the RTL outside the tree, each aimed at the dependence that the
count above puts first. Each copy was built with the committed bench and probe, with the dose-loop
assertions compiled in, and passed the workload bit for bit and a stalls run on case mixed. None came
near the goal on the workload, so none was synthesized, placed or taken into the RTL, and their cell and
timing costs below are estimates.

.. table:: Attempts on the workload (make throughput on copies of RTL d0c51bc)

   ==========================================================  ======  ======  ====  ====  ====  ====  ====
   RTL                                                         cycles  figure  dep.  last  bank  pair  supp.
   ==========================================================  ======  ======  ====  ====  ====  ====  ====
   d0c51bc                                                     32,979  1.0141  974   654   553   474   83
   1. terms of updates whose last term is held granted first   32,980  1.0141  979   655   549   479   83
   2. dependent wait cut from 10 to 9 cycles by a late bypass  32,911  1.0120  571   629   414   600   133
   3. the oldest free term of the whole bank queue granted     32,965  1.0136  932   640   500   475   116
   ==========================================================  ======  ======  ====  ====  ====  ====  ====

The columns count idle lane cycles by cause: dependent terms (queued and last), last terms held for the
rest of their update, banks taken by another access, terms still in the pair buffers, and the search and
the tags. Attempt 3 took the idle lane cycles from 2,739 to 2,666 and the cases with a free term deeper
in the queue from 67 to 3, and the freed cycles mostly turned into other dependent waits: queued
dependent terms with no free term deeper in their queue rose from 699 to 730.

1. The first changes only the order among terms that are already grantable. In a cycle with an idle lane
   every requesting bank is already granted, so the order cannot reach the counted loss, and it gained
   nothing.
2. The second compares each lane's slot and stage with the dose that the dose update inserts in the same
   cycle and takes the new dose before the multiply, so that a dependent term can be granted 9 cycles
   after its producer's last grant. It recovered 390 idle lane cycles, and the loss moved to supply: terms
   in the pair buffers rose from 474 to 600 and the search from 83 to 133. It adds a path from the dose
   update's output registers across the band into the lane's multiply within one cycle.
3. The third looks past the first two entries of each bank queue for a term that waits for no producer. It
   serves only the 67 cycles in which such a term existed.

The goal stays open at 1.0141, and the best attempt reached 1.0120. What limits it is the chain of
updates of one stage, each of which reads the previous epoch's new dose and so advances at most once in
10 cycles against 13.2 cycles an epoch, together with a supply of grantable terms that runs short once
that chain is eased. A further step would have to raise both, the sort rate from the pair buffers or the
search's lead as well as the chain.
