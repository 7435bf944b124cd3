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
