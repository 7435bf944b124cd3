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

Cells by unit at RTL d0c51bc
----------------------------

The synthesis script of the flow was run on RTL d0c51bc with every module kept and optimized across its
borders, and with the flow's libraries, barred cells, clock gating, register policy and functional
constraints (``make sizing THREADS=4 SYNTH_DIR=build/sizing/flat PLATFORM_DIR=build/sizing/platform``,
which writes to ``build/sizing/synth``). The two overrides put the flat synthesis of the same RTL, which
the target runs beside it, and the reduced platform into folders of their own. The flat netlist equals that
of run R12 byte for byte. Optimization across the borders makes the hierarchical netlist the flat one grouped by
module, and the counting script (``scripts/unit_sizes.py``) fails where the totals differ by more than 3%.

::

   sum      109,662 cells  26,860 flops  1,923 clock gates  17 tie cells  24 macros
   flat     109,662 cells  26,860 flops  1,923 clock gates  17 tie cells  24 macros
   unit_sizes: ok cells by unit 109,662 against flat 109,662 (+0.00%, limit 3%)

Logic cells are every standard cell but the macros, clock gates and tie cells included, as in the flat
count.

.. table:: Cells by unit, RTL d0c51bc

   ====================  ==============  ==============  ===========
   unit                  cells           flops           clock gates
   ====================  ==============  ==============  ===========
   bank_arbiter                  22,723           4,925          656
   neighbor_search               13,066           2,334          136
   operand_crossbar              12,331           1,788            0
   kernel_lane (6)               30,896           6,867           36
   kernel_lane (each)    5,137 to 5,176  1,144 to 1,147            6
   dose_update                    5,803           1,033            0
   window_store                   5,332           2,840          128
   bin_index                      4,933           1,368           97
   update_tracker                 3,975           2,203          336
   shot_emit                      2,515           1,055          180
   dose_bypass                    2,478           1,230          192
   shot_ingest                    1,266             594           89
   reg_file                       1,024             227           19
   reg_port                         421             178           21
   input skid_buffer                417             189           32
   other units                      150              28            1
   top level                      2,332               1            0
   sum                          109,662          26,860        1,923
   flat                         109,662          26,860        1,923
   ====================  ==============  ==============  ===========

The top level keeps 2,332 cells on wires between units, which the optimization across borders leaves
outside every unit: 1,121 inverters, 52 buffers, 17 tie cells and small gates. The table above came from
a low-effort run without constraints on an earlier RTL, so the two compare only roughly. The arbiter is
half its earlier size. What sets each unit's size is given in the specification ("Size" under
"Microarchitecture").

A hierarchical run that keeps the module borders closed (no optimization across them) was not made, so
the split of the top level's cells among the units is not known.

Not done: no RTL change was made to reach the planned size. The logic cell count stands in
signoff/pending against the plan's figure.
