Design review
=============

The plan was reviewed before design work with only the requirements and the plan at hand, and a
second time by reading the plan against the requirements; a later table holds a fault of the plan that
the first whole sign-off run found, and the last one the faults that the project's own checks and bench
found in the RTL. Three last tables hold the review of three changes proposed for throughput, the review of
ECO 1 (release 1.1) and the faults mended in releases 1.2 and 1.3. Each row of the others gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Results of those tests are in the
README and under runs/.

First review
------------

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   O1    dose joined at the crossbar, so the lane    serious   lane front end works from geometry alone;   dose loop assertion in the RTL;
         front end sat inside the dose loop                    dose joins at the last multiply through a   bench run workload
         (about 19 cycles a shot)                              bypass at the lane's dose input
   O2    table writes during traffic made results    serious   tables, curve and tolerance written only    bench run tables
         depend on clock phase                                 while idle; see S3 for writes outside idle
   O3    a 3 x 3 bin search needed 31 bin-index      moderate  2 x 2 search, quadrant by target position,  bench run workload (throughput)
         accesses in 12 cycles against 24                      bins twice the kernel radius (16 of 24)
   O4    16-bit write time aliased after pauses      moderate  gap rule on the 32-bit input time, see L4   bench run stalls (case gaps)
   O5    bin-index macros stacked on the west edge   serious   placement of B1                             floorplan check, placed run
         did not fit and walled off the input pins
   L1    root gate closed through reset, gated       serious   synchronized core reset forces the enable;  four-state reset simulation;
         branch never reset                                    reset length counts the gate's latency      bench runs core reset, both resets
   L2    gate closed on a full output buffer; a      serious   a waiting output word keeps the gate open   bench run output hold
         word left many times
   L3    core reset left stale bin lists in SRAM     serious   row valid bits in flops cleared by reset;   bench run core reset
                                                               reset also clears CTRL.enable
   L4    16-bit write time wrapped across stripes    serious   a step of 32 or more in the 32-bit time     bench run stalls (case gaps)
                                                               starts a new run; within a run warm lags
                                                               stay below 63,458, so 16 bits never wrap
   L5    clk reset during an acknowledge gave        serious   clk-side read data not reset; core reset    bench runs core reset,
         reg_ack high with zero data                           brought into clk_reg holds reg_ack low;     register-port reset, both resets
                                                               request served after the reset
   B1    bin-index macros overlapped by 10.5 um      serious   both at the west end of the north row,      floorplan script's own checks;
         and left the shot input no edge                       side by side; kernel tables at the east     CI floorplan check
                                                               end of the south row; 31 um of west edge
                                                               free
   B2    whole-strap power pins hid the drop of an   serious   power pins are the strap ends on the        sign-off ir check with sources
         edge-fed block                                        edges; widths from the end-fed analysis     at the strap ends
   B3    dose loop of 14 to 19 cycles against 12     serious   as O1; loop counted from the last term's    dose loop assertion; placed
                                                               dose read, 12 cycles by the loop table       timing at SS
   ====  ==========================================  ========  ==========================================  ==============================

Smaller points acted on: the target, entry and removal accesses of one epoch fall on different banks
(ages 9, 266 and 515 have residues 1, 2 and 3 modulo 8); slot reuse while terms are pending is excluded by
the age margin of 128; back-to-back read-modify-writes of one bin row are forwarded; every saturation is
defined in the specification; the sum is exact, so its order is free; the root gate's enable comes from
flops; the clk pin enters through a gap in the south row; the 96 stored bits hold the end-of-stripe flag
and a listed flag, while temperature and convergence travel with the update to the output.

Second review
-------------

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   S1    a pause in mid-stripe moved the cold        serious   a gap shot is preceded by 515 bubbles, so   bench run stalls (case gaps)
         pointer past shots still awaiting updates,            every earlier shot finishes its updates
         which lost all their neighbors                        before the run start moves
   S2    no rule for a twelfth shot in a bin; the    serious   insert purges cold slots; a shot that       bench run overflow
         natural choices hang or depend on timing              still finds the row full is not listed and
                                                               sets a sticky bit; removal uses the listed
                                                               flag and ignores an absent slot
   S3    a table write outside idle held the         serious   such a write is acknowledged with the       bench run tables
         register port, so the stop bit could no               usual latency, without waiting for idle,
                                                               discarded, and sets a sticky error bit;
         longer be set; stop waited for the next               stop acts at once when no stripe is open
         stripe's end
   S4    out-of-order grants could park a term at a  serious   a term is granted only when its dose will   dose loop assertion; every bench
         lane behind the update it waits for, and              be final when it reaches the lane, so       run's watchdog; workload
         the block hung                                        lanes never stall                           throughput
   S5    at 7 or 8 lanes the banks cannot serve 78   moderate  LANES limited to 4 to 6, checked against    bank budget in the
         geometry accesses in the cycles the lanes             the bank budget                             specification; workload run
         need, so the throughput goal is missed
   ====  ==========================================  ========  ==========================================  ==============================

Found by sign-off
-----------------

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   F1    the plan's reset synchronizers asserted     moderate  both flops of each synchronizer take the    sign-off crossings; bench runs
         asynchronously, but every flop behind them            reset level on clock edges, so assertion    core reset, register-port
         resets synchronously, so the raw reset                as well as release is synchronous; the      reset and both resets at the
         reached about 6,000 flops' data inputs                effect at the ports follows by two cycles   minimum lengths
         through the synchronizers' clears                     of each reset's clock
   ====  ==========================================  ========  ==========================================  ==============================

Found by the project's own checks
---------------------------------

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   C1    with both resets asserted from an unknown   moderate  the clk side holds its request              four-state reset simulation
         state and released at their minimum                   synchronizer clear for 64 clk cycles after  of the synthesized and routed
         lengths, the core leaves reset about ten              the core reset ends (six clk_reg cycles at  netlists; bench runs core
         core cycles before the register port's                the specified clocks), so that it samples   reset, register-port reset
         clk_reg side has taken its reset (F1), and            the request only once the clk_reg side has  and both resets at the minimum
         samples that side's unreset request; a                taken the core reset, at most three         lengths
         random start may serve a phantom access               clk_reg cycles after rst_n falls
   C2    when the last update of a stripe runs       serious   the dose pipeline reports busy while any    bench run tables (case reload,
         alone in the drain, no unit reported busy             of its stages or its output holds an        phase b, a stripe that ends
         from the read of its lane sums to its new             update, so the root gate stays open until   with shots of no neighbors)
         dose, and the root gate closed as the word            the word is in the output buffer, whose
         reached the output buffer: the word stayed            own busy term then holds it open
         there with the clock stopped, or was
         offered twice
   ====  ==========================================  ========  ==========================================  ==============================

The RTL's four-state simulation passed C1 before the fix, since its statements take an unknown condition
as false; the synthesized and routed netlists of RTL 3be47cd showed every control output unknown from the
core's release on. The fix counts clk cycles rather than waiting for a report from the clk_reg side:
every clk_reg flop is unknown until that side's reset synchronizer has passed the reset, up to three
clk_reg cycles after assertion, and any clk flop that sampled a report from that side in the meantime
would itself turn unknown. The count is the clk side's own state and is known from its reset on. With
the fix, the four-state simulation of the synthesized netlist and of run R11's routed netlist passes
(runs/signoff_r11.rst).

C2 broke the interface specification's "Clock gating" section, which keeps the gate open while the engine
has work it can do. The update tracker frees a tag when the lanes' sums are read, and the new dose appears
six cycles later; the gate's busy term, registered and held four cycles, closed it in between when nothing
else was busy. In the earlier cases a bypass entry or an output word was always waiting at that point. A
stripe written to drive one lane's sum past 2^32 (runs/mutants.rst) ended with shots that have no
neighbors, so that its last update ran alone; it fails on the RTL of 2738c15 and passes with the fix,
in the bench and in the gate-level simulation of run R12's netlists (runs/signoff_r12.rst).

Changes proposed for throughput
-------------------------------

Three changes to the arbitration and the dose path were tried for the throughput goal on copies of the
RTL (runs/throughput.rst). Each was then reviewed alone, with the requirements, the specification and
the change at hand. None was taken into the RTL.

.. table::

   ====  ==========================================  ========  ==========================================================
   id    change                                      verdict   reason
   ====  ==========================================  ========  ==========================================================
   T1    a bank whose candidate belongs to an        rejected  correct, since it only reorders terms that may already be
         update with a held last term is granted               granted, but in a cycle with an idle lane every requesting
         first                                                 bank is already granted, so it cannot reach the loss; it
                                                               gained nothing and adds logic to the grant path
   T2    a lane compares its slot and stage with     rejected  the chosen dose is always the one the visibility rule
         the dose inserted in the same cycle and               names, but the new path from the dose update's output
         takes it before the multiply, so that a               across the band into the lane's multiply meets a stage
         dependent term is granted 9 cycles after              with about 52 ps of setup slack at SS in R12; the gain is
         its producer                                          0.21% and still misses 1.0, and the bench caught the late
                                                               compare's removal only once in 2,500 outputs, so it would
                                                               need an assertion of its own
   T3    each bank grants its oldest term that       rejected  correct, and both mutant kills that rest on cycle timing
         waits for no producer, from the whole                 still held on the copy, but it gains 0.04% (1.0136) at
         queue                                                 about 700 to 900 cells on the grant path
   ====  ==========================================  ========  ==========================================================

ECO 1 (release 1.1)
-------------------

ECO 1 adds STATUS bit 4 and the UNCONVERGED count to the routed release 1.0 layout (runs/eco1.rst). Its
definition was reviewed by working concrete cases through it, and the planned change (RTL, the cones to
copy, placement, clock and scan hook-up) was then reviewed again, before its patch was written, with only
the requirements, the interface specification and the plan at hand. From release 1.2 on, ECO 1's changes
are part of the RTL, the bench and the model, and its patches, layout stage and configuration are kept for
the record (they run at commit 05f3d18).

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   E1    the chain nearest the new flops can be      serious   new flops go into chains 0 to 14 beside a   the layout stage's chain
         chain 15, of clk_reg flops; a clk flop                flop of the same clock root; the stage      check, seen to fail on a chain
         after one loses a bit in shift, which                 fails if any chain mixes clocks             file with a clk_reg flop in
         neither shift timing nor the zero-delay                                                           chain 0; scan shift check on
         scan simulation shows                                                                             the ECO layout
   E2    a new counter hung on an enable gate's      serious   the new registers are written as SHOTS_OUT  equivalence against the
         branch counts only when an access ends;               is, so no gate is inferred; each new flop   patched synthesis; the bench
         one with its own gate on an ungated leaf              takes the clock of the patched synthesis    on the patched sources
         counts every cycle                                    (all 34 on the plain gclk branch)
   E3    a set at the transfer edge either ends      moderate  the transfer is taken into a flop first,    the bench's sweep of a clear
         shot_out_ready's input delay at logic or              and the set and the count come one edge     in the cycle of a set (run
         disagrees with the RTL by one cycle                   later, as SHOTS_OUT counts                  registers), and at all 63
                                                                                                           clk_reg phases (make
                                                                                                           phase-sweep)
   E4    repair resizes a 1.0 driver of new load,    moderate  repair adds new buffers only; the stage     frozen check of the ECO's
         which then moves; the router also reroutes            restores any 1.0 cell that repair touched   configuration, and its goals
         neighbouring nets                                     and fails if one still moved or changed     on the frozen figures
                                                               size; the rerouted-net target comes from a
                                                               trial round, with a margin
   E5    with only lock, design and bench in CI, a   moderate  CI runs coverage and mutants on the ECO's   make test
         mutant of the new logic lands green and               configuration too
         shows up hours later
   E6    the 1.0 bench fails on the patched RTL      serious   a bench and model patch in eco/eco1         the bench on the patched
         (its ID check, the exact STATUS compare               predicts both fields, expects revision 1    sources; each new check seen
         after the stripe of case contrast, 0x0007             and checks them in the existing runs        to fail on a hand-made mutant
         as unmapped) and tests no new logic                                                               (runs/eco1.rst)
   E7    cone inputs mapped to port nets put new     serious   an input port is taken behind its input     structure check (port buffers)
         logic straight on shot_out_ready's port               buffer; output ports are no boundary, and   of the ECO's configuration
         net, which fails the port buffer rule                 the cone is walked back to the register
   E8    copied cells keep generated names that      moderate  copied cells and nets take the prefix       the stage fails on a name that
         collide with unrelated 1.0 cells and nets             eco1\_                                      exists; equivalence
   E9    a STATUS write outstanding when rst_reg_n   minor     the interface specification says that such  bench run reg_reset
         falls can still complete in the core                  a write may have taken effect or not
   E10   the ECO's configuration named a synthesis   minor     the configuration names the patched         equivalence of the ECO's
         path that the make rules do not write                 synthesis where make eco-synth writes it    configuration
   E11   the clock leaf was to be chosen before the  minor     new flops are placed on their data first,   clocks and clock_tree checks
         new flop was placed                                   then join the leaf of a nearby 1.0 flop on  of the ECO's configuration
                                                               the same clock root
   ====  ==========================================  ========  ==========================================  ==============================

Release 1.2
-----------

Release 1.2 is a new layout of the RTL with ECO 1 in it and the mends below. Each fault was found by
working a case through the interface specification and the RTL, and each new test was seen to fail on the
RTL of release 1.1.

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   R1    a host that keeps reg_req high after        serious   the clk_reg side withdraws a forwarded      bench run core reset: 792
         reg_ack and lowers it during the 64-cycle             request when reg_req falls before reg_ack   trials of a read or a write,
         hold-off after a core reset: the clk_reg              rises, raises reg_ack only while reg_req    with reg_req falling across
         side forwards the answered access again,              is high, and forwards nothing for the next  the hold-off, each followed
         the clk side serves it after the hold-off,            two clk_reg edges, at which an acknowledge  by the host's next access
         and its reg_ack answers the host's next               of the withdrawn access may still show
         access, which is never performed
   R2    the root gate's enable register powers up   moderate  the synchronized core reset also opens the  make check-power-up, from that
         at 0: the gated flops take the reset one              gate directly (enable or not reset), as L1  start state; each bench run's
         edge after the ungated ones, and                      intended                                    power-up edge check
         shot_out_valid stays high for the 3rd and
         4th edges after rst_n falls
   R3    shift mode held scan_en at 1 on the clock   serious   the case analysis holds the scan flops'     make check-register-clocks,
         gates' test enables, and the timer passed             enable pins only, so every register is      on the routed block and, in
         no rising edge through them: shift setup              clocked and scan_en is timed into the       CI, on the placed design
         and hold covered 25 clk and 57 clk_reg                gates as a scan port
         registers of 26,884
   R4    the reset exceptions gave asynchronous      minor     the reason now says that each reset port    written reasons only
         assertion as their reason                             reaches only the synchronizers' first
                                                               stages and the scan bypass gates
   R5    the throughput figure came from one shot    moderate  the case generator writes eight steady      make throughput-streams
         pattern, and a raster written in order                streams, and the workload is the worst of
         runs slower                                           them (runs/throughput.rst)
   ====  ==========================================  ========  ==========================================  ==============================

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's RTL with the mend of N1, which a drawn raster of the
throughput measurement found (runs/throughput.rst), and a new listing of the throughput miss (N2). The
test of N1 was seen to fail on the RTL of release 1.2, and that of N2 fails at a limit of 1.12.

.. table::

   ====  ==========================================  ========  ==========================================  ==============================
   id    failing case                                severity  fix                                         covered by
   ====  ==========================================  ========  ==========================================  ==============================
   N1    a raster whose write-backs stall until the  serious   the search's room check also counts the     make bypass-room (in make
         bypass table and the tags are all but                 updates between their sum read and their    units and CI): case
         full: the tracker frees a tag at the sum              insert into the table, so that each update  bypass_room, whose word 6,511
         read and the dose update inserts the new              holds an entry from its allocation to its   failed; the assertion
         dose six cycles later, so the room check              write-back                                  insert_finds_room in every
         missed up to six updates; an insert met a                                                         bench run
         full table and overwrote an entry that
         still waited for its write-back, which
         then went to the old entry's bank with the
         new word (a wrong dose and base on one
         output word)
   N2    the listed throughput miss, 1.0903, was     moderate  the miss is listed as the worst figure at   make throughput-spread, which
         the worst of eight streams, and rasters of            24 or more terms an update over 15,700      fails on a figure above the
         other draws and origins ran slower (up to             drawn steady streams of 67 kinds, 1.1273,   listed miss at 24 or more
         1.108), so a channel's rate could not be              with the streams and draws it was taken     terms an update
         planned from it                                       over and the rate it means at those terms
                                                               (runs/throughput.rst)
   ====  ==========================================  ========  ==========================================  ==============================
