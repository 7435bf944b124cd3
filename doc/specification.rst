Cliffside-HC specification
==========================

Cliffside-HC corrects the dose of each shot of a variable-shaped-beam mask writer for resist heating.
Shots arrive in write order on a 128-bit valid/ready port and enter a window of 2,048 entries. While a
shot moves through the window it is updated three times. Each update sums the heat that the shot's
spatial neighbors deposit, looks up a sensitivity curve and rescales the shot's base dose. After its third
update the shot leaves on a 128-bit valid/ready port with its corrected dose, its temperature and a
convergence flag. Kernel tables, the sensitivity curve and the convergence tolerance are loaded through a
request/acknowledge register port on a clock of its own.

The block is one level named ``cliffside``, implemented on ASAP7 with the metal stack cut to M1 to M7, at
1.0 GHz. Ports, registers and what is seen at them are specified in the Cliffside-HC interface
specification. This document defines the function exactly, so that the reference model, the RTL and the
testbench agree bit for bit, and then the microarchitecture, floorplan and clocking.

Shot words
----------

.. table:: Input shot word (``shot_in_data``)

   =========  ======  ==========================================================
   bits       field   meaning
   =========  ======  ==========================================================
   15:0       x       position, unsigned, in address units
   31:16      y       position, unsigned, in address units
   39:32      w       width, unsigned
   47:40      h       height, unsigned
   79:48      time    write time, unsigned, in time-base units
   91:80      base    base dose, unsigned
   92         eos     end of stripe
   127:93     --      ignored
   =========  ======  ==========================================================

.. table:: Output shot word (``shot_out_data``)

   =========  ===========  =====================================================
   bits       field        meaning
   =========  ===========  =====================================================
   15:0       x            as received
   31:16      y            as received
   39:32      w            as received
   47:40      h            as received
   63:48      time         bits 15:0 of the received write time
   75:64      dose         corrected dose after the third update
   87:76      base         base dose as received
   95:88      temperature  ``Tq[11:4]`` of the third update
   96         eos          as received
   97         converged    convergence flag of the third update
   127:98     --           zero
   =========  ===========  =====================================================

The window keeps 96 bits of every shot: x, y, w, h and time bits 15:0 in a 64-bit geometry word, and
dose, base, eos and a listed flag in a 32-bit dose word (``dose[11:0]``, ``base[23:12]``, ``eos[24]``,
``listed[25]``, bits 31:26 zero). The temperature and the convergence flag of the third update travel
with the update to the output and are not stored.

Entries, epochs and runs
------------------------

Every entry into the window is either a shot or a bubble. Entries are numbered from 0 after a core reset,
and entry ``e`` occupies slot ``e mod 2048``, which lies in bank ``slot[2:0]`` at row ``slot[10:3]``.
The age of entry ``n`` at entry ``e`` is ``e - n``. The period in which entry ``E`` enters is epoch
``E``.

A run is a sequence of shots that are neighbors of one another in time. A shot starts a new run if it is
the first shot after a core reset, the first shot after a shot with ``eos`` set, or if
``(time - previous_time) mod 2^32`` is 32 or more, where ``previous_time`` is the write time of the
shot accepted before it. The latter covers pauses longer than the kernel's lag range and write times
that go backwards. The run start ``C`` is the entry number of the run's first shot.

Bubbles drain the window. After a shot with ``eos`` set is accepted, the engine enters 515 (``A3``)
bubbles without waiting for input. When a shot starts a new run for a time gap, and the previous shot did
not have ``eos`` set, the engine enters 515 bubbles before the new shot. A bubble is listed in no bin
and is never updated, emitted or used as a neighbor. Every shot therefore receives all three updates,
from the shots of its own run, before any shot of a later run is accepted. After a core reset no bubbles
are needed.

Each accepted shot is stored with ``dose = base``. A bubble writes a dose word whose listed flag is
clear. The stored write time keeps bits 15:0. Within a run
consecutive write times differ by at most 31, and a shot is a neighbor only at ages below 2,048, so
every lag between warm entries is at most 2047 x 31 = 63,457 and a 16-bit difference never wraps.

Window schedule
---------------

In epoch ``E`` the engine performs the updates of the targets ``E - A1``, ``E - A2`` and ``E - A3`` that
are shots, with ``A1 = 9``, ``A2 = 266`` and ``A3 = 515``, and emits shot ``E - A3`` after its third
update. The residues of the ages modulo 8 are 1, 2 and 3, so the three target reads and the entry write of
one epoch fall on four different banks. The age margin is 128: an entry is a neighbor only while its age
is below 1,920, which keeps it clear of the slot reuse at age 2,048.

Dose visibility
---------------

Every update of epoch ``E`` reads the dose of each neighbor and the target's own old dose as they stood at
the end of epoch ``E - 1``: after every update of earlier epochs and before any update of epoch ``E``.
The three updates of an epoch are therefore independent of one another, and each epoch sees all results
of the epochs before it. The rule depends only on the sequence of shots, so results do not depend on
stalls, bank conflicts, arbitration or backpressure at either port.

A dose that the RTL reads from the window store or from the bypass must obey this rule. The RTL enforces
it by granting a term only when the dose that the term must read is certain to be final when it reaches
the lane, and by writing new doses back to the window store only after every term that must see the old
value has read it.

Bins
----

The plane is divided into square bins of 256 units: bin ``(bx, by) = (x[15:8], y[15:8])``. The kernel's
radius is 128 units, half the bin side. Bins are held in two bin-index memories, interleaved by column:
bin ``(bx, by)`` lives in memory ``bx[0]`` at row ``{by[3:0], bx[4:1]}``. Bins 32 columns or 16 rows apart
share a row. A row lists up to 11 slot indices with a count, and a row that has not been written since a
core reset is empty.

Ingest of entry ``e`` changes the rows in this order:

#. Removal. If ``e >= 2048`` and the previous occupant ``p = e - 2048`` of the slot is a shot whose
   listed flag is set, slot ``e mod 2048`` is removed from the row of ``p``'s position. A slot that is
   not in the row is ignored.
#. Purge. If entry ``e`` is a shot, every slot of its row whose entry is older than the run start
   (``n < C``) is removed. The remaining slots keep their places relative to one another.
#. Insert. If entry ``e`` is a shot and the row then holds fewer than 11 slots, slot ``e mod 2048`` is
   appended and the shot's listed flag is set. Otherwise the shot is not listed, its listed flag is clear,
   and the sticky status bit ``bin_overflow`` is set. An unlisted shot is still updated and emitted, but
   is no one's neighbor.

The slot ``s`` of a row read during epoch ``e`` stands for entry ``n = e - ((e - s) mod 2048)``. The
order of slots within a row does not affect any result.

Neighbors
---------

The search of target ``t`` reads four bins: its own, the horizontal neighbor ``bx'`` on the side of
``x[7]`` (``bx + 1`` if ``x[7]`` is 1, else ``bx - 1``, modulo 256), the vertical neighbor ``by'`` on the
side of ``y[7]``, and the diagonal one. Every position within 128 units of the target in both axes lies in
these four bins. The four rows are distinct, and the two columns lie in different memories.

The neighbors of target ``t`` in epoch ``E`` are the entries ``n`` listed in those four rows, in their
state after the ingest of entry ``E``, with

- ``n < t`` (written before the target),
- ``n >= C`` (in the target's run), and
- ``E - n < 1920`` (inside the age margin).

The searches of epoch ``E`` read the rows after the ingest of entry ``E`` and before the ingest of entry
``E + 1``. Ingest must not run ahead: the first shot of a new run purges the old run's slots from its row,
while the last shot of the old run still needs them in the epoch before. Each neighbor gives one kernel term, whether
its value is zero or not. An update has at most 44 terms.

Kernel term
-----------

For target ``t`` and neighbor ``n``, with stored fields of both:

.. code-block:: text

   dx = x_t - x_n,  dy = y_t - y_n                        signed
   lag = (time_t - time_n) mod 65536
   zero term unless |dx| < 128 and |dy| < 128
   d2 = dx*dx + dy*dy                                     0 .. 32258
   zero term unless d2 < 16384 and lag < 32
   address = {lag[4:1], d2[13:10]}                        8 bits
   fraction = d2[9:2]                                     8 bits
   V = kernel[address][15:0]                              unsigned
   G = kernel[address][31:16]                             signed
   K = clamp(V + floor(G * fraction / 256), 0, 65535)
   area = w_n * h_n                                       16 bits
   c = floor(area * K / 65536)                            16 bits
   term = dose_n * c                                      28 bits

``dx`` and ``dy`` are plain differences of the unsigned positions, so shots on either side of the
coordinate wrap are never within range of each other. ``dose_n`` is the neighbor's dose under the
visibility rule. Every lane holds a copy of the kernel table,
and all copies are equal.

Update
------

.. code-block:: text

   T = sum of the terms of the update                    exact, at most 34 bits
   Tq = min(floor(T / 65536), 4095)
   segment = Tq[11:8],  cfraction = Tq[7:0]
   SV = curve[segment][15:0]                              unsigned
   SG = curve[segment][31:16]                             signed
   S = clamp(SV + floor(SG * cfraction / 256), 0, 65535)  1.0 is 32768
   new = min(floor(base_t * S / 32768), 4095)
   converged = |new - old| <= tolerance
   temperature = Tq[11:4]

``old`` is the target's dose before the update under the visibility rule. The target's dose becomes
``new``. The sum ``T`` is exact and never saturates, so its value does not depend on the order in which terms
are granted. Because neighbors are only earlier shots, the second and third updates differ from the first
only where a neighbor's dose changed after it, or where an old neighbor left the age margin.

Control and idle
----------------

The engine accepts shots while ``CTRL.enable`` is set and it is not stopped. Setting ``CTRL.stop`` stops
the engine at once if no stripe is open, and otherwise right after the shot with ``eos`` set is accepted.
``CTRL.stop`` acts on its value when the ``eos`` shot is taken, so a stop that is cleared before then has
no effect. A stripe is open from its first accepted shot to its ``eos`` shot. The engine is idle when it is
stopped and every accepted shot has entered the two-word output buffer, so up to two words may still wait
on ``shot_out`` while STATUS reads idle. Clearing ``CTRL.stop`` restarts the engine.

Kernel table accesses, curve writes and tolerance writes are served only while the engine is idle, so every
shot of a stripe sees the tables as they stood when the stripe began. Such an access outside idle is
acknowledged with the usual latency, without waiting for idle. A write is discarded, a read returns zero,
and the sticky status bit ``table_error`` is set. Other registers are served at any time.

Resets
------

Each clock domain has its own active-low reset, an asynchronous input that is taken into the domain
through a two-flop reset synchronizer, for assertion and release alike. Every flop behind it resets
synchronously, since the kit's scan flops have no asynchronous reset, so an asynchronous assertion would
reach their data inputs through the synchronizer's clear. A core reset (``rst_n``) empties the window, clears the bins' row valid bits, the pipeline,
the control register, the tolerance, the curve, the counters and the sticky bits, and restarts entry
numbering at 0. The window store and the kernel tables are memories and keep their contents, but no
entry written before the reset is read after it. A register-port reset (``rst_reg_n``) clears only the
register port's own side. The interface specification gives what is seen at the ports and the minimum
length of each reset.

Throughput
----------

At ``LANES = 6`` each lane takes one kernel term per cycle. An epoch with three updates of 24 terms holds
72 terms, so the lanes take 12 cycles per shot when they are busy in every cycle, or 83 M shots/s at
1.0 GHz. The window store's banks give 96 geometry accesses and 96 dose accesses in those 12 cycles, against
77 and 80 needed (72 terms, three target reads, one removal read, one entry write, and on the dose side
three write-backs).

In a steady stream of shots an epoch takes at least 10 cycles, however few its terms, because the bin
index is busy in every one of them. The searches of the three targets read two rows each, and each of
these reads takes both bin-index memories for a cycle. The entry's bin update takes four more cycles
(removal read, insert read, removal write and insert write), in which no search read can start. So at
most about 100 M shots/s leave at 1.0 GHz, and below about 20 terms an update this floor, not the lanes,
sets the rate. Where the slot's previous occupant is not a listed shot, as before the window first wraps, the
bin update takes two cycles, and the floor is the nine cycles that a shot's entry takes through ingest
(its bin update, then its entry write).

The figure of merit is ``cycles_per_shot x LANES / (3 x terms_per_update)`` over a stream in steady state,
which is 1.0 when no lane cycle is lost.

Microarchitecture
-----------------

.. table:: Units

   ==================  =====================================================================
   module              contents
   ==================  =====================================================================
   shot_ingest         epoch sequencer, run start, gap and end-of-stripe detection, bubbles,
                       slot allocation, removal read, entry write, bin removal and insert
   skid_buffer         two-entry valid/ready buffer, used at the input and at the output
   window_store        8 banks of one ``sram_256x64`` and one ``sram_256x32``, bank port muxes
   bin_index           two ``sram_256x128``, row valid bits in flops, read-modify-write with
                       forwarding between back-to-back updates of one row
   neighbor_search     four row reads a target, age, run and margin filter, term generation
   bank_arbiter        pool of pending terms, one-cycle grant of up to LANES terms to distinct
                       banks, bank slots for target reads, entry writes, removal reads and
                       dose write-back, dose dependency check
   operand_crossbar    8 banks to LANES lanes, geometry and dose on their own schedules,
                       registered at both ends
   kernel_lane         own ``sram_256x32`` kernel table, front end computing ``c``, dose
                       bypass, dose times ``c``, accumulators tagged by update
   dose_update         reduction across lanes, curve in flops, interpolation, new dose,
                       convergence, bypass table of new doses, write-back requests
   update_tracker      state of the updates in flight by tag, last grants, dose loop timing
                       and its assertions
   dose_bypass         bypass table of new doses by epoch, lookups for the lanes, write-back
   shot_emit           output word assembly in shot order, output skid buffer
   input_control       input skid hand-off on the ungated clock, enable and stop at the port
   engine_status       busy for the root gate, idle and stripe state for the registers
   reg_port            clk_reg side handshake, holding registers, crossing into clk
   reg_file            control, status, counters, table and curve access
   clock_control       root clock gate and its enable
   ==================  =====================================================================

The wrappers ``sram_256x64``, ``sram_256x32`` and ``sram_256x128`` hold the kit macros
``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram_256x128``. ``clock_gate`` holds an ICG cell with a
test enable, ``sync_2ff`` a two-flop synchronizer and ``reset_sync`` a reset synchronizer. Every macro
input comes from a register and every macro output is registered before any logic.

Term flow
^^^^^^^^^

A term's geometry and its dose are read on separate schedules. When the arbiter grants a term in cycle
``g``, the geometry word of the neighbor is read from the bank's 64-bit memory and passes the crossbar to
the lane's front end, which computes ``c`` from the target's and the neighbor's geometry and the lane's
kernel table. The neighbor's dose is read from the same bank's 32-bit memory ``DOSE_OFFSET`` cycles later,
so that it reaches the lane when ``c`` is ready. Terms granted together go to distinct banks, so their
dose reads never collide. The arbiter keeps 32-bit bank slots free for target reads, entry writes,
removal reads and write-back.

The lane's dose input holds a bypass. It takes the newest new dose of the neighbor from the bypass table
of ``dose_update`` that the visibility rule allows, and otherwise the value read from the memory. The target's old dose is
read from the memory at the start of its update. Its last writer is the target's own previous update, at
least 249 epochs earlier, which has always been written back by then. The lane
then forms ``dose x c`` in two stages and adds it to the accumulator of the term's update.

Dose loop
^^^^^^^^^

Once the last term of an update has been accumulated in every lane, the reduction adds the lanes'
accumulators, and the dose pipeline computes ``Tq``, the curve segment, ``S`` and ``new``. The new dose
enters the bypass table, where the lanes' dose inputs see it. Counted from the cycle in which the last
term's dose read is presented to the 32-bit memory (cycle 0), the new dose is visible to the lanes no later
than cycle 12:

.. table:: Dose loop

   =====  =====================================================
   cycle  step
   =====  =====================================================
   0      dose read address registered at the memory
   1      memory read
   2      memory output register, bypass select
   3      crossbar output register presents the dose to the lane
   4      dose times ``c``, first stage
   5      dose times ``c``, second stage, accumulate
   6      accumulators of the update complete
   7      reduction across lanes
   8      curve segment and fraction, curve read
   9      ``S`` interpolation
   10     ``base x S``, first stage
   11     ``base x S``, second stage, saturation, convergence
   12     new dose in the bypass table
   =====  =====================================================

An RTL assertion checks the bound on every update. The bypass select happens in cycle 2 of the reading term's own dose
read, so a term that needs the new dose can have its dose read presented from cycle 10 on. A chain of
updates in which each reads the previous one's new dose therefore advances by 10 cycles an update, within
the 12 cycles of an epoch.

Write-back
^^^^^^^^^^

New doses stay in the bypass table until every term of their own and earlier epochs has read its dose.
They are then written back to the 32-bit memories in free bank slots. The table is sized for the epochs
that can be in flight. Each update holds an entry from its allocation to its write-back: the search
allocates an update only while the entries in use, the tags in use and the updates between their sum read
and their insert into the table (``UPDATE_LATENCY``, six cycles, in which an update holds no tag) together
leave an entry free, and otherwise stalls. An insert therefore always finds a free entry, which a
simulation assertion in ``dose_bypass`` checks at every insert.

Output order
^^^^^^^^^^^^

The third update of shot ``t`` can finish before that of shot ``t - 1``. ``shot_emit`` holds finished
words in an eight-entry buffer indexed by entry and passes them in entry order to the two-word output
buffer, which drives ``shot_out``.

Size
^^^^

``LANES`` is 6, set in ``cliffside_pkg``. The locked throughput goal and the bank budget allow 4 to 6
lanes, because at 7 or 8 lanes eight single-port banks cannot serve 78 geometry accesses in the cycles that
the lanes need.

The block holds 109,662 logic cells and 26,860 flops, about twice the 50,000 cells of the first estimate.
Logic cells are all standard cells but the 24 macros, with the 1,923 clock gates and 17 tie cells
included. The figures come from a hierarchical synthesis of RTL d0c51bc with the settings and constraints
of the flat one, in which every module is kept and optimized across its borders (``make sizing``, defined
under ``tools/``). Its netlist is the flat netlist grouped by unit, and its totals equal the flat count.
Most of the logic holds or moves terms in flight: the arbiter's pair buffers and bank queues, the search's
candidate pipeline, the crossbar's operand selection and the lanes' accumulators.

.. table:: Logic cells and flops by unit (hierarchical synthesis of RTL d0c51bc)

   ====================  ==============  ===============  ================================================================
   unit                  cells           flops            what sets the size
   ====================  ==============  ===============  ================================================================
   bank_arbiter                  22,723            4,925  8 pair buffers (arrival, head and 6 waiting) of 22 terms x 17
                                                          bits = 2,992 flops, 8 bank queues x 8 entries x 18 bits = 1,152
                                                          flops and 16 tags x 24 bits of last-term state = 384 flops.
                                                          Logic sorts 22 terms into 8 banks, two a bank a cycle, and
                                                          grants up to 6 banks a cycle.
   neighbor_search               13,066            2,334  Age, run, margin and producer arithmetic on 11-bit slots for the
                                                          22 candidates of a pair of bin rows, in three registered stages
                                                          (1,474 flops). The producer table of 16 epochs x 3 updates x
                                                          4-bit tags (192 flops) is read for every candidate.
   operand_crossbar              12,331            1,788  For each lane a 16-to-1 select of the 48-bit target geometry and
                                                          8-to-1 selects of the 64-bit neighbor geometry and the 12-bit
                                                          dose, with 6 lanes x 129 output bits = 774 flops. The address
                                                          pipeline holds 12 stages (DOSE_OFFSET + 3) x 6 lanes x 11 bits =
                                                          792 flops.
   kernel_lane, one      5,137 to 5,176   1,144 to 1,147  16 tags x 34-bit sums = 544 flops and their 16-to-1 read. Two 7
                                                          x 7 squares, 8 x 8 area, two 16 x 4 slope products, 16 x 16 area
                                                          x K and 16 x 12 dose x c.
   kernel_lane, all six          30,896            6,867  16 tags x 6 lanes x 34-bit sums = 3,264 flops.
   dose_update                    5,803            1,033  Curve of 16 segments x 32 bits = 512 flops and its 16-to-1 read,
                                                          6 lanes x 34-bit sums = 204 flops reduced to 37 bits, two 16 x 4
                                                          slope products and 16 x 12 base x S.
   window_store                   5,332            2,840  8 banks x (96 data + 16 address bits) = 896 flops, 8 banks x (64
                                                          + 26) read bits = 720 flops and term rows held 9 cycles
                                                          (DOSE_OFFSET) for 8 banks = 648 flops, with the bank port
                                                          selects.
   bin_index                      4,933            1,368  2 x 256 row valid bits = 512 flops and their 256-to-1 reads, 2 x
                                                          128-bit write and read data = 512 flops, and read-modify-write
                                                          of 11 slots x 11 bits with forwarding.
   update_tracker                 3,975            2,203  16 tags x (64-bit target geometry + 26-bit dose word + 11-bit
                                                          slot + 11-bit epoch) = 1,792 flops.
   shot_emit                      2,515            1,055  8 entries x 96 bits of output fields = 768 flops and the output
                                                          skid buffer.
   dose_bypass                    2,478            1,230  24 entries x 51 bits = 1,224 flops, and 6 lanes x 24 slot and
                                                          stage compares.
   shot_ingest                    1,266              594  Slot allocation, run and gap detection, bin insert and removal.
   reg_file                       1,024              227  Control, status, counters, table and curve access.
   reg_port                         421              178  Holding registers and the crossing into clk.
   input skid_buffer                417              189  Two-entry input buffer.
   other units                      150               28  engine_status, clock_control, input_control and 3 reset_sync.
   top level                      2,332                1  Gates on wires between units that optimization across the
                                                          borders leaves outside every unit (1,121 of them inverters),
                                                          and 17 tie cells.
   total                        109,662           26,860  The flat synthesis of the same RTL gives 109,662 cells and
                                                          26,860 flops.
   ====================  ==============  ===============  ================================================================

Release 1.1 adds 34 flops to reg_file and the top level (the UNCONVERGED count, the sticky bit and the
registered output transfer) and widens the read mux of reg_file. It was made on the routed layout of
release 1.0 as ECO 1, which added 646 cells and removed 384 (runs/eco1.rst). A synthesis of the patched
RTL gives 110,123 logic cells and 26,894 flops, but the ECO's netlist is release 1.0's with only the
changed registers' cones replaced.

Floorplan
---------

The block is a rectangle of about 3:2, wider east to west. At RTL freeze the core is sized so that
standard cells and macros from synthesis fill 52% of it, and the outline is then fixed. Until then the
flow derives it from each synthesis. The macros stand in two rows along the north and south core edges,
in R0 or MY only, so that their M4 pins stay on vertical edges:

.. table:: Macro rows, west to east

   =====  ====================================================================================
   row    macros
   =====  ====================================================================================
   north  bin index 0 and 1, each mirrored with its own pin channel; banks W0 to W3
   south  banks W4 to W6; the clock gap; bank W7; kernel tables K0 to K5 as facing pairs
   =====  ====================================================================================

A bank's geometry macro is mirrored and its dose macro upright, so that their pins face each other
across one pin channel of 10 um, which also holds the hold buffers of their inputs. The band between the
rows holds the logic in data-flow order from west to east: ingest and search beside the bin index, the
arbiter and crossbar in the middle, then the lanes above the kernel tables, the dose update and the emit.
The shot input pins are on the west edge between the south row and the bin index macros, the shot output
pins on the east edge above the kernel tables, and the register port, clocks, resets and scan on the
south edge, with clk through the widest gap of the south row. The floorplan script finds every macro by
its master and the index in its instance name, and fails on a missing macro, an overlap, a row that does
not fit or an edge with no room for its pins.

Signals route on M2 to M7. VDD and VSS run on M1 rails with M2 follow-pins. M5 straps join the rails and
the macros' M4 supply bars to M6 horizontal and M7 vertical straps, joined at every crossing. Nothing is
drawn above M7. The chip has nothing above M7 either, so it feeds the block where the straps end on its
edges: the block's supply pins are the M7 strap ends on the north and south edges and the M6 strap ends
on the east and west edges, and sign-off is fed at exactly those points. Pitches, widths and pin positions
are given in the power grid document.

Clocking
--------

.. table:: Clocks and modes

   =====  ======================  ===========================  =====================
   mode   clk                     clk_reg                      case analysis
   =====  ======================  ===========================  =====================
   func   1.0 ns                  10.0 ns, asynchronous        scan_en 0, scan_mode 0
   shift  10.0 ns                 10.0 ns                      scan flops' SE 1, scan_mode 1
   =====  ======================  ===========================  =====================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is signed off at SS (0.63 V,
100 C) for setup and at SS and FF for hold, with 5% derates on cells and nets and 10% on the macros,
whose only view is typical. Outside delays count from the mean clock arrival at the registers.

clk enters through the south row's gap. The root gate in ``clock_control`` drives the gated branch, which
holds the whole engine and every macro's clock pin. The ungated branch holds the input skid buffer, the
register port's clk side, the reset synchronizers and the gate's enable flop. The enable is high while
the synchronized core reset is asserted, so every gated flop sees reset edges; otherwise it follows the
wake and busy terms of the interface specification's "Clock gating" section, held four cycles. Busy is
the OR of every unit that holds work, the dose pipeline among them, which holds an update for six cycles
after the tracker has freed its tag at the read of the lane sums (design review C2). Synthesis adds
enable gates inside the gated branch. Every gate's test enable is scan_en, so shift clocks every
flop. The shift constraints hold the scan flops' SE pins at 1 rather than scan_en, because the timer
passes no rising edge through a gate whose test enable is a constant 1, and they time scan_en into the
test enables as a scan port. The tree balances the gated and ungated branches against each other. At SS
the mean clock arrivals of the registers behind the root gate alone, behind a further gate, on the
ungated clock and behind gates on the ungated clock lie within 11 ps of one another (256.4 to 266.9 ps in
the release 1.3 layout, run R18). The macro
clock pins are clocked early on purpose. Each macro gets a buffer of its own, fed from the register tree
two levels above the leaf buffer nearest to its clock pin and placed halfway to the pin. A macro hung on a
leaf came up to 150 ps late where that leaf stood far away, and a late macro clock needs hold buffers at
every macro input. An early one costs little, because every macro input and output has a register of its
own. At SS the macro pins of the south row arrive on average 17 ps before the registers behind the root
gate and those of the north row 2 ps before them (240.5 and 255.3 ps against 257.5 ps in run R18; 260.8
and 272.2 ps against 288.1 ps in release 1.0's run R13). clk_reg has its own small tree.

The register port crosses between the clocks through two-flop synchronizers on the request and the
acknowledge, with the held address, data and read data sampled only under a synchronized level. Both
resets enter through two-flop reset synchronizers, which assert and release on clock edges. The clk side
holds its request synchronizer clear for 64 clk cycles after the core reset ends (six clk_reg cycles at
the specified clocks), since the clk_reg side takes the core reset up to three clk_reg cycles after rst_n
falls, which at the minimum core reset is after the clk side has left reset. The constraints bound each
crossing to one period of the capturing clock and remove its hold check.

Scan
----

Every flop except those of the reset synchronizers is a mux-D scan flop. Sixteen chains are stitched by
location after the first global placement, one clock domain to a chain (the clk_reg flops have a chain of
their own), taking a flop on the same clock gate as the one before where one lies near, and no chain ends
on a synchronizer's first stage. ASAP7's scan flops have only an inverting output, so a chain may invert.
scan_en has its own buffer tree. The chain order is written with the layout, and a shift simulation on
the final netlist flushes every chain.
