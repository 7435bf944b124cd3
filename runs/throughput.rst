Throughput of the steady streams
================================

The locked goal is ``cycles_per_shot x LANES / (3 x terms_per_update)`` at most 1.0, at 24 or more kernel
terms an update, from the bench's workload run. How far the lanes are from it depends on where the shots
of a stripe fall in the bins, so the case generator writes a set of steady streams, and the workload run
measures any of them with ``+case=NAME`` (the workload case by default). ``make throughput-streams``
builds the bench once and runs every stream listed in ``tests/cases/streams.txt``. A stream fails on any
output word that differs from the model, on any other bench error and on a missing ``FIGURE`` line.

Every stream is one stripe of 7,000 shots with the workload's tables, offered in every cycle with the
output always ready. It is measured from the transfer of output 2,000 to that of output 6,399, the same
output words in every stream. Output 2,000 leaves about 470 entries after the window first fills and
output 6,399 leaves 85 entries before the last shot enters, so the window holds no part of the start or
the drain. A raster runs along x in lines of 8,192 units, each line one band above the last. Each shot's
x step is drawn uniformly from the given range and its y uniformly within the band. The write time
advances by 0 or 1 a shot, sizes are 0 to 255 and base doses 0 to 4,095. The first band starts on a bin
edge or at the given offset above one (bins are 256 units).

.. table:: Steady streams (make throughput-streams on the RTL of release 1.2), worst first

   =====================  ==================================================  ======  =====  ======  =========
   stream                 shots                                               cycles  terms  figure  M shots/s
   =====================  ==================================================  ======  =====  ======  =========
   workload               raster, x steps 4 to 12, bands 256, 64 above edge   14.826  27.20  1.0903  67.4
   raster_4_12_192        raster, x steps 4 to 12, bands 192, on a bin edge   14.170  26.43  1.0723  70.6
   raster_4_12_256_at64   raster, x steps 4 to 12, bands 256, 64 above edge   14.578  27.30  1.0682  68.6
   raster_4_15_192        raster, x steps 4 to 15, bands 192, on a bin edge   14.246  27.44  1.0382  70.2
   raster_4_12_256_at192  raster, x steps 4 to 12, bands 256, 192 above edge  15.365  30.18  1.0183  65.1
   grouped                dense groups of 52 to 64 shots on every other bin   13.318  26.22  1.0157  75.1
                          corner, each written from its middle outward
   raster_4_12_512_at16   raster, x steps 4 to 12, bands 512, 16 above edge   12.359  24.37  1.0142  80.9
   raster_4_15_256        raster, x steps 4 to 15, bands 256, on a bin edge   12.596  25.10  1.0038  79.4
   =====================  ==================================================  ======  =====  ======  =========

Every output word of every stream matched the model. Each run took 1.8 to 2.5 s, and the target 12 s with
the bench built. The workload case is the stream with the worst figure, a raster in write order with x
steps of 4 to 12 units in bands 256 units high, the first band 64 units above a bin edge (seed 6). Its
figure is the one that sign-off reads, and its steady-state window gives the power window
(``window_start_ns`` 51,953.6 and ``window_end_ns`` 117,172.6). Until release 1.1 the workload was the
first 4,000 shots of the grouped stream, measured over outputs 1,000 to 3,500, which gave 13.197 cycles a
shot at 26.03 terms an update, a figure of 1.0141. A raster with x steps of 4 to 15 units in bands 512
high lists fewer than 24 terms an update at every offset of its first band that was tried (22.4 to 23.9),
so it stands outside the goal and the set.

The figure of one kind of raster moves with the seed and with where the first band starts in the bin, so
the worst figure of the set is not a bound for rasters written in order. Streams of the three worst
geometries drawn with seeds 1 to 8 by the committed generator gave 1.060 to 1.090, and the worst of them
became the workload. Trial rasters made before, with a generator of their own outside the repository, gave
1.002 to 1.094 over 111 streams with 24 or more terms an update.

Where the lane cycles go
------------------------

``make throughput`` builds the bench with a probe bound into it (``tb/throughput_probe.sv``) and runs the
workload run on ``THROUGHPUT_CASE`` (by default the workload case). The probe reads the arbiter's decision
in every cycle of the bench's own window. A lane takes a term when the arbiter grants one for it, and
because the crossbar packs granted banks onto the lanes in bank order, the idle lanes of a cycle are
always the highest ones. Every idle lane is charged to one of the banks that received no grant in that
cycle, and a bank that held a term it could not send is charged before a bank that held none. The probe
fails unless the terms and the causes of every lane add up to the window's cycles, unless the window
equals the bench's, and unless each lane's own count of terms five cycles later equals its grants.

.. table:: Lane cycles in the window (make throughput on the RTL of release 1.2)

   ============================================================  ===========  ===========
   cause                                                         workload     grouped
   ============================================================  ===========  ===========
   term taken                                                    359,910      346,817
   terms still in the pair buffers, a full bank queue holds one  4,495        6
   terms still in the pair buffers, otherwise                    6,788        920
   last term held until the rest of its update is granted        16,023       1,112
   bank taken by a write-back, target read, removal or entry     4,096        878
   terms held for their producer's new dose, queued or last      0            1,609
   search not yet delivered or tags all in use                   1            170
   a second last term ready in the same cycle                    1            4
   unclassified                                                  0            0
   total                                                         391,314      351,516
   idle lane cycles                                              31,404       4,699
   ============================================================  ===========  ===========

The probe's own figure, from the terms granted in the window, is 1.0873 on the workload and 1.0135 on the
grouped stream, where the bench's ``FIGURE`` counts the model's terms of the window's outputs (1.0903 and
1.0157). Charged the other way, with the banks that held no term first, the workload's idle lane cycles
give 28,649 to terms still in the pair buffers, 2,698 to held last terms and 57 to the search.

The rasters lose lanes to supply, not to the chain of dependent updates that decides the grouped stream.
No idle lane cycle of the workload is charged to a term held for its producer's new dose, against 1,609 of
4,699 in the grouped stream. What grows is the share of cycles in which a bank has nothing that it may
send: its next terms are still in the pair buffers, often behind a pair that a full bank queue cannot
take, or its only term is the last term of an update whose other terms have not all been granted. The
terms of the rasters fall unevenly on the banks. A count on the model's neighbor lists over the window, by
a script that is not in the repository, found that the busiest bank of eight consecutive epochs carries
1.32 times the mean share of their terms in raster_4_12_192 and raster_4_12_256_at64, 1.28 in
raster_4_15_192, 1.17 to 1.23 in the other rasters, in the order of their figures, and 1.11 in the
grouped stream. The present workload was not counted. A bank with a larger share fills its queue of 8, and
the sort from the pair buffers then stalls for the other banks too.

Grouped workload of releases 1.0 and 1.1
----------------------------------------

The records below were made on the workload of releases 1.0 and 1.1, the first 4,000 shots of the grouped
stream with 26.03 kernel terms per update over outputs 1,000 to 3,500.

.. table:: Grouped workload by engine version (Verilator bench, +test=workload)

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

The run below is of the RTL at d0c51bc. It gave 32,979 cycles for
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
count above puts first. All three were measured on the grouped workload of releases 1.0 and 1.1, and none
has been run on the rasters. Each copy was built with the committed bench and probe, with the dose-loop
assertions compiled in, and passed the workload bit for bit and a stalls run on case mixed. None came
near the goal on the workload, so none was synthesized, placed or taken into the RTL, and their cell and
timing costs below are estimates.

.. table:: Attempts on the grouped workload of 4,000 shots (make throughput on copies of RTL d0c51bc)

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

On the grouped workload the best attempt reached 1.0120 against 1.0141. What limits that stream is the
chain of updates of one stage, each of which reads the previous epoch's new dose and so advances at most
once in 10 cycles against 13.2 cycles an epoch, together with a supply of grantable terms that runs short
once that chain is eased.

The goal stays open at 1.0903, the figure of the workload raster, which is the worst of the set. The
rasters are limited by the supply of grantable terms, at which none of the three attempts was aimed (the
second moved loss from the chain to that supply on the grouped workload). A further step would have to
raise the sort rate from the pair buffers into the bank queues, or spread a raster's terms more evenly
over the banks, and for the grouped stream shorten the chain as well.
