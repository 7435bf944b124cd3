Throughput of the steady streams
================================

The locked goal is ``cycles_per_shot x LANES / (3 x terms_per_update)`` at most 1.0, at 24 or more kernel
terms an update, from the bench's workload run. How far the lanes are from it depends on where the shots
of a stripe fall in the bins, so the case generator writes a set of steady streams, and the workload run
measures any of them with ``+case=NAME`` (the workload case by default). ``make throughput-streams``
builds the bench once and runs every stream listed in ``tests/cases/streams.txt``. A stream fails on any
output word that differs from the model, on any other bench error and on a missing ``FIGURE`` line.
``make throughput-spread`` measures the figure over many drawn streams of each kind (below).

Every stream is one stripe of 7,000 shots with the workload's tables, offered in every cycle with the
output always ready. It is measured from the transfer of output 2,000 to that of output 6,399, the same
output words in every stream. Output 2,000 leaves about 470 entries after the window first fills and
output 6,399 leaves 85 entries before the last shot enters, so the window holds no part of the start or
the drain. A raster runs along x in lines of 8,192 units, each line one band above the last. Each shot's
x step is drawn uniformly from the given range and its y uniformly within the band. The write time
advances by 0 or 1 a shot, sizes are 0 to 255 and base doses 0 to 4,095. The first band starts on a bin
edge or at the given offset above one (bins are 256 units), or, for a drawn stream, anywhere in x and y.

.. table:: Steady streams (make throughput-streams on the RTL of release 1.3), worst first

   =====================  ==================================================  ======  =====  ======  =========
   stream                 shots                                               cycles  terms  figure  M shots/s
   =====================  ==================================================  ======  =====  ======  =========
   drawn_5_15_128         raster, x steps 5 to 15, bands 128, drawn           13.584  24.10  1.1273  73.6
   drawn_3_9_256          raster, x steps 3 to 9, bands 256, drawn            15.848  28.51  1.1116  63.1
   workload               raster, x steps 4 to 12, bands 256, 64 above edge   14.826  27.20  1.0903  67.4
   raster_4_12_192        raster, x steps 4 to 12, bands 192, on a bin edge   14.174  26.43  1.0726  70.6
   raster_4_12_256_at64   raster, x steps 4 to 12, bands 256, 64 above edge   14.578  27.30  1.0682  68.6
   raster_4_15_192        raster, x steps 4 to 15, bands 192, on a bin edge   14.246  27.44  1.0382  70.2
   bypass_room            raster, x steps 4 to 8, bands 192, placed anywhere  15.342  29.82  1.0291  65.2
   raster_4_12_256_at192  raster, x steps 4 to 12, bands 256, 192 above edge  15.365  30.18  1.0183  65.1
   grouped                dense groups of 52 to 64 shots on every other bin   13.318  26.22  1.0157  75.1
                          corner, each written from its middle outward
   raster_4_12_512_at16   raster, x steps 4 to 12, bands 512, 16 above edge   12.358  24.37  1.0141  80.9
   raster_4_15_256        raster, x steps 4 to 15, bands 256, on a bin edge   12.596  25.10  1.0038  79.4
   =====================  ==================================================  ======  =====  ======  =========

Every output word of every stream matched the model. Each run took under 1.2 s with the bench built. The
workload case, whose figure sign-off reads and whose steady-state window gives the power window
(``window_start_ns`` 51,956.6 and ``window_end_ns`` 117,175.6 in run R18), is a raster in write order with
x steps of 4 to 12 units in bands 256 units high, the first band 64 units above a bin edge (seed 6). The
two drawn streams are the draws with the highest figure of the whole spread and of the rasters with x
steps of 3 to 9 units in bands 256 high. Case bypass_room stalls the bypass table's write-backs near its
end (design review N1). Until release 1.1 the workload was the first 4,000 shots of the grouped stream,
measured over outputs 1,000 to 3,500, which gave 13.197 cycles a shot at 26.03 terms an update, a figure
of 1.0141.

Spread over drawn streams
-------------------------

``make throughput-spread`` runs ``scripts/throughput_spread.py`` on the bench of ``make bench-verilator``.
A kind is a raster in write order, given by its range of x steps and its band height, or the grouped
stream. Each draw of a raster takes its own seed and puts the first band's origin anywhere in x and y
(uniformly over the 16-bit coordinates that the raster fits in), so that the bands fall anywhere in the bins
and in the bin index's rows; each draw of the grouped stream takes its own seed. The seed and the origin
come from the kind's name and the draw's number alone, so a run repeats exactly. A draw passes only with
the bench's verdict, every output word equal to the model's and the bench's terms an update equal to the
model's. The run fails on any draw that does not pass and on any figure above ``THROUGHPUT_LISTED``
(1.1273) at 24 or more terms an update; a limit of 1.12 fails on the worst draw, and a bench that exits 1
fails every draw.

The recorded set holds the 66 rasters of x steps 1 to 5, 2 to 6, 2 to 8, 3 to 6, 3 to 9, 3 to 12, 4 to 8,
4 to 12, 4 to 15, 5 to 15 and 6 to 12 units in bands 128, 192, 256, 320, 384 and 512 units high, and the
grouped stream, with 100 draws each, and draws 101 to 1,100 of the nine rasters whose first 100 draws gave
the highest figures in a first pass on release 1.2's RTL: 15,700 draws. On the RTL of release 1.3 (commit
cd4d405; the script on the recorded set as ``make throughput-spread`` runs it but without the limit, 52
minutes at eight jobs) every draw passed, and 10,850 have 24 or more terms an update.

.. table:: Spread by kind on the RTL of release 1.3 (figures of the draws at 24 or more terms an update), worst first

   =================  =====  =======  ==============  ======  ======  ==================================
   x steps, band      draws  in goal  terms           median   worst  worst draw
   =================  =====  =======  ==============  ======  ======  ==================================
   5 to 15, 128       1,100      202  21.95 to 25.14  1.0337  1.1273  465: 13.584 cycles, 24.10 terms
   4 to 12, 128       1,100      400  17.88 to 29.51  1.0463  1.1226  45: 13.560 cycles, 24.16 terms
   2 to 8, 256          100       20  19.16 to 25.37  1.0864  1.1224  72: 13.618 cycles, 24.27 terms
   4 to 8, 192        1,100    1,083  23.50 to 30.48  1.0533  1.1203  418: 13.711 cycles, 24.48 terms
   3 to 9, 192        1,100    1,084  23.44 to 30.71  1.0539  1.1170  17: 13.476 cycles, 24.13 terms
   4 to 12, 256       1,100    1,100  24.60 to 34.26  1.0351  1.1155  1003: 15.088 cycles, 27.05 terms
   3 to 9, 256        1,100    1,100  24.45 to 34.79  1.0347  1.1116  110: 15.848 cycles, 28.51 terms
   4 to 8, 128        1,100      771  17.47 to 30.65  1.0130  1.1086  127: 13.394 cycles, 24.16 terms
   4 to 8, 256          100      100  24.89 to 34.30  1.0355  1.1033  100: 14.815 cycles, 26.86 terms
   3 to 9, 128          100       72  17.62 to 30.02  1.0168  1.1024  7: 14.342 cycles, 26.02 terms
   4 to 12, 192       1,100    1,100  25.06 to 27.13  1.0643  1.1000  144: 14.496 cycles, 26.36 terms
   3 to 12, 256         100      100  24.93 to 34.53  1.0266  1.0959  84: 15.615 cycles, 28.50 terms
   2 to 8, 320        1,100      340  21.76 to 25.77  1.0656  1.0925  246: 13.314 cycles, 24.37 terms
   4 to 15, 256         100      100  24.61 to 33.26  1.0322  1.0919  42: 15.590 cycles, 28.55 terms
   1 to 5, 192          100       59  18.13 to 28.26  1.0353  1.0903  60: 13.096 cycles, 24.02 terms
   4 to 15, 192         100      100  25.94 to 28.63  1.0485  1.0847  57: 14.996 cycles, 27.65 terms
   3 to 12, 192         100      100  26.12 to 27.47  1.0565  1.0820  54: 14.327 cycles, 26.48 terms
   2 to 6, 256          100       36  15.40 to 27.89  1.0310  1.0808  61: 13.610 cycles, 25.19 terms
   6 to 12, 192         100      100  25.86 to 28.66  1.0471  1.0802  16: 14.140 cycles, 26.18 terms
   5 to 15, 256         100      100  24.83 to 33.01  1.0246  1.0771  79: 16.162 cycles, 30.01 terms
   3 to 12, 128         100       55  18.45 to 29.96  1.0210  1.0757  80: 13.960 cycles, 25.96 terms
   1 to 5, 128          100       24  16.16 to 24.84  1.0615  1.0743  72: 12.999 cycles, 24.20 terms
   6 to 12, 256         100      100  24.95 to 33.71  1.0341  1.0740  4: 15.862 cycles, 29.54 terms
   5 to 15, 192         100      100  26.76 to 29.46  1.0432  1.0739  80: 15.472 cycles, 28.82 terms
   2 to 6, 192          100       33  13.34 to 27.12  1.0281  1.0697  41: 13.543 cycles, 25.32 terms
   2 to 8, 384          100       63  23.04 to 25.34  1.0474  1.0686  67: 13.110 cycles, 24.54 terms
   2 to 8, 512          100       78  23.33 to 25.86  1.0374  1.0618  25: 12.899 cycles, 24.30 terms
   4 to 8, 320          100      100  28.85 to 30.82  1.0341  1.0608  2: 16.345 cycles, 30.82 terms
   4 to 8, 384          100      100  28.29 to 29.59  1.0290  1.0549  67: 15.516 cycles, 29.42 terms
   3 to 9, 320          100      100  28.69 to 30.77  1.0338  1.0546  14: 15.606 cycles, 29.60 terms
   4 to 8, 512          100      100  25.30 to 28.67  1.0233  1.0529  53: 14.903 cycles, 28.31 terms
   6 to 12, 512         100       63  23.25 to 24.71  1.0278  1.0494  38: 12.737 cycles, 24.27 terms
   2 to 6, 512          100       25  20.53 to 25.95  1.0339  1.0490  3: 12.613 cycles, 24.05 terms
   2 to 8, 192          100        2  15.80 to 24.80  1.0443  1.0487  71: 13.004 cycles, 24.80 terms
   3 to 12, 320         100      100  29.07 to 29.81  1.0285  1.0484  13: 15.327 cycles, 29.24 terms
   4 to 12, 320         100      100  28.36 to 29.55  1.0297  1.0479  62: 15.234 cycles, 29.08 terms
   5 to 15, 320         100      100  26.85 to 28.47  1.0262  1.0460  89: 14.451 cycles, 27.63 terms
   4 to 12, 512         100       98  23.82 to 26.14  1.0250  1.0446  82: 13.308 cycles, 25.48 terms
   1 to 5, 256          100       77  16.07 to 29.86  1.0137  1.0430  58: 12.722 cycles, 24.40 terms
   3 to 12, 512         100      100  24.31 to 26.78  1.0229  1.0429  52: 13.697 cycles, 26.27 terms
   3 to 9, 384          100      100  28.01 to 29.67  1.0282  1.0427  39: 15.470 cycles, 29.67 terms
   4 to 15, 320         100      100  27.26 to 28.81  1.0276  1.0426  46: 14.694 cycles, 28.19 terms
   3 to 9, 512          100      100  25.24 to 28.67  1.0239  1.0421  28: 14.316 cycles, 27.48 terms
   3 to 12, 384         100      100  27.68 to 28.87  1.0262  1.0421  38: 14.839 cycles, 28.48 terms
   4 to 12, 384         100      100  27.31 to 28.25  1.0282  1.0418  25: 14.485 cycles, 27.81 terms
   6 to 12, 320         100      100  27.59 to 28.92  1.0270  1.0416  45: 14.466 cycles, 27.78 terms
   1 to 5, 320          100       85  23.54 to 26.45  1.0201  1.0407  37: 12.492 cycles, 24.01 terms
   6 to 12, 384         100      100  26.34 to 27.38  1.0242  1.0387  38: 13.782 cycles, 26.54 terms
   2 to 6, 320          100        7  19.90 to 24.86  1.0253  1.0384  11: 12.604 cycles, 24.27 terms
   4 to 15, 384         100      100  25.91 to 26.88  1.0246  1.0380  37: 13.606 cycles, 26.22 terms
   5 to 15, 384         100      100  25.40 to 26.46  1.0257  1.0365  6: 13.489 cycles, 26.03 terms
   1 to 5, 384          100      100  24.54 to 26.40  1.0169  1.0316  1: 13.098 cycles, 25.39 terms
   1 to 5, 512          100       72  22.10 to 28.35  1.0170  1.0249  77: 13.750 cycles, 26.83 terms
   2 to 6, 384          100        1  19.85 to 24.21  1.0219  1.0219  43: 12.371 cycles, 24.21 terms
   grouped              100      100  25.92 to 26.48  1.0086  1.0165  35: 13.176 cycles, 25.92 terms
   =================  =====  =======  ==============  ======  ======  ==================================

The rasters of x steps and bands 2 to 6, 128 (14.07 to 22.04), 2 to 8, 128 (12.07 to 22.66), 3 to 6, 128
(10.96 to 18.68), 3 to 6, 192 (13.83 to 20.97), 3 to 6, 256 (15.94 to 21.48), 3 to 6, 320 (19.92 to 21.68),
3 to 6, 384 (21.04 to 23.21), 3 to 6, 512 (21.87 to 23.82), 4 to 15, 128 (20.05 to 21.68), 4 to 15, 512
(22.48 to 23.96), 5 to 15, 512 (21.85 to 23.27), 6 to 12, 128 (20.02 to 21.86) gave fewer than 24 terms an
update in every draw (range in brackets), so they lie outside the goal.

The listed miss is the worst figure at 24 or more terms an update, 1.1273: draw 465 of the rasters with x
steps of 5 to 15 units in bands 128 units high, in which a shot leaves every 13.584 cycles at 24.10 terms an
update, 73.6 M shots/s at 1.0 GHz. Since the figure is ``cycles_per_shot x 6 / (3 x terms)``, a shot then
leaves within ``1.1273 x terms / 2`` cycles on every draw of 24 or more terms an update: 13.5 cycles at 24
terms (73.9 M shots/s), 15.2 at 27 (65.7 M shots/s), 16.9 at 30 (59.1 M shots/s) and 19.2 at 34 (52.2 M
shots/s). The lowest rate of any draw was 54.3 M shots/s, 18.401 cycles a shot at 34.47 terms and a figure
of 1.0678 (draw 135 of the rasters with x steps of 3 to 9 units in bands 256 units high). The worst figures
lie just above 24 terms, where each epoch's floor of about 10 cycles (the specification's "Throughput")
weighs most: of the draws with 24 to 25 terms 1% lie above 1.1108, against 1.0906 at 29 to 30 terms. Below
24 terms the highest figures rise quickly, to 1.19 at 20 terms and 1.86 at 10, where that floor and not the
lanes sets the rate; those streams lie outside the goal, and the bound above does not hold for them.

The first pass, on release 1.2's RTL with the draw numbers mapped to seeds and origins another way, made
14,970 runs of 14,440 draws: the 66 rasters and the grouped stream at 10 draws, then the 52 rasters with any
draw at 24 or more terms and the grouped stream at 100 (the first 10 again), then the nine rasters at 1,000
more. One draw of rasters with x steps of 4 to 8 units in bands 192 high failed: its output word 6,511
carried another shot's dose and base. That was the bypass table's overflow of design review N1, and the draw
is case bypass_room. The worst figure among the others was 1.1267.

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

The goal stays open. The listed miss is 1.1273, the worst of the spread above at 24 or more terms an
update, and the workload gives 1.0903. The rasters are limited by the supply of grantable terms, at which
none of the three attempts was aimed (the second moved loss from the chain to that supply on the grouped
workload). A further step would have to raise the sort rate from the pair buffers into the bank queues, or
spread a raster's terms more evenly over the banks, and for the grouped stream shorten the chain as well.
