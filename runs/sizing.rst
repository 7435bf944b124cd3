Sizing at the first synthesis
=============================

The first synthesis of the whole RTL, at the SS corner with RVT, LVT and SLVT cells and the scan-ready
flops, gave 95,229 logic cells and 13,985 um2 of standard cells, with 20,545 registers and 1,425 inferred
clock gates. The plan expected about 50,000 cells and 6,000 to 9,000 um2.

``LANES`` stays at 6. At 4 lanes the count would fall by about 11,000 cells (two lanes of about 5,300
cells and their share of the crossbar), which still leaves the design near twice the plan, and the block
would lose two of its 24 macros. At 7 or 8 lanes the banks cannot serve the accesses, as the specification
shows. The rule that picks the lane count nearest 50,000 cells therefore gives no useful answer for this
RTL, and the 24 macros of the requirements decide.

Where the cells are
-------------------

A synthesis with the hierarchy kept (low effort, no timing) counted the engine's units of a later RTL:

.. table:: Cells by unit, hierarchy kept

   ==================  ======
   unit                cells
   ==================  ======
   bank_arbiter        45,337
   operand_crossbar    14,416
   neighbor_search      9,991
   update_tracker       5,275
   dose_update          5,248
   dose_bypass          4,338
   bin_index            4,390
   kernel_lane (each)   4,200
   window_store         3,340
   shot_emit            2,348
   ==================  ======

The pool arbiter of that RTL compared every bank against 8 pair entries of 22 slots in one cycle. It was
replaced by six pair buffers that feed eight per-bank queues, which halved it (runs/throughput.rst). The
count at each later synthesis is in the run table.

Not done: no RTL change was made to reach the planned size. The logic cell count stands in
signoff/pending against the plan's figure.
