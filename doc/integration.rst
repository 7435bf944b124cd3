Cliffside-HC integration notes
==============================

The writer's data-path chip carries four instances of ``cliffside``, one for each stripe data channel.
Each instance is a hard block with its own clock tree, power grid and scan chains, built on the same
seven-metal ASAP7 stack as the chip, which has nothing above M7. The ports and registers are defined in
the Cliffside-HC interface specification. This document gives what the chip needs to place, feed, time,
program and test the block. Figures that depend on the layout come from the release 1.3 layout (run R18)
and are marked with it.

Outline and pins
----------------

The die is 306.720 x 209.520 um (64,264 um2), with its origin at the south-west corner. The core, which
holds every cell and macro, is 302.400 x 205.200 um and stands 2.160 um inside each edge. The strip
between the core and the die edge holds only pins, supply straps and wires.

Every signal pin is a shape 0.024 um wide that reaches 0.084 um into the block from its edge, centred on a
routing track of its layer. On M4 and M5 the tracks have a pitch of 0.048 um and an offset of 0.012 um
from the block origin.

.. table:: Signal pins (release 1.3 layout, run R18, centres in um from the block origin)

   ==============================================  =====  =====  ===============================  =====
   pins                                            edge   layer  position                         count
   ==============================================  =====  =====  ===============================  =====
   shot_in_data, shot_in_valid, shot_in_ready      west   M4     y 45.228 to 122.316              130
                                                                 (valid 66.252, ready 66.924)
   shot_out_data, shot_out_valid, shot_out_ready   east   M4     y 54.444 to 104.940              130
                                                                 (valid 101.868, ready 101.964)
   clk                                             south  M5     x 147.804                        1
   scan_en                                         south  M5     x 163.308                        1
   scan_mode, rst_n, rst_reg_n                     south  M5     x 243.372, 250.572, 260.268      3
   register port (reg_*) and clk_reg               south  M5     x 256.620 to 280.908             84
                                                                 (clk_reg 267.756)
   scan_in, scan_out                               south  M5     x 22.764 to 297.708              32
   ==============================================  =====  =====  ===============================  =====

The abstract view and the routed DEF give the position of every pin. The north edge carries no signal
pin. The supply pins are described under "Supply connection".

Placement
---------

Orientation
^^^^^^^^^^^

The block was built and timed in orientation R0, with the shot input on the west edge, the
shot output on the east edge and the register port, clocks, resets and scan on the south edge. All four
instances should be placed in R0. The mirrored orientations are legal in geometry, and the timing views
hold in them because extracted parasitics do not depend on orientation, but they move the pins and the
supply strap ends as the table shows. Rotation by 90 or 270 degrees is not allowed, because it would turn
the pins and straps across the preferred directions of M4 to M7.

.. table:: What each orientation does (positions in um from the placed instance's south-west corner)

   ===========  ================================  =========================  =========================
   orientation  pin edges                         M7 strap ends (x)          M6 strap ends (y)
   ===========  ================================  =========================  =========================
   R0           as built                          VDD 3.16 + 1.92 k,         VDD 2.51 + 2.56 k,
                                                  VSS 4.12 + 1.92 k          VSS 3.79 + 2.56 k
   MY           shot input east, shot output      VDD 4.04 + 1.92 k,         as R0
                west, south pins in reverse       VSS 3.08 + 1.92 k
                order
   MX           register port, clocks, resets     as R0                      VDD 2.21 + 2.56 k,
                and scan on the north edge                                   VSS 3.49 + 2.56 k
   R180         both of the above                 as MY                      as MX
   ===========  ================================  =========================  =========================

With the chip's tracks laid from the chip origin with the same offsets as the block's, an R0 instance has
every signal pin on a track when its origin lies on a multiple of 0.048 um in both axes. An MY instance
needs its x origin 0.024 um off that grid, and an MX instance its y origin. A mirrored instance placed so
cannot share the chip's strap pattern with the R0 instances. Its M7 ends (MY) lie
0.008 um, or its M6 ends (MX) 0.012 um, away from the positions that the R0 instances use, so the chip's
straps would have to be drawn for that instance alone.

Spacing
^^^^^^^

For one chip strap pattern to meet all four instances in R0, every instance origin must lie on the same
residue modulo 1.92 um in x, the M7 pitch of one net, and modulo 7.68 um in y, the least common multiple
of the M6 pitch of one net (2.56 um) and the M4 track pitch (0.048 um). Side by side, instances share y
and step in x by a multiple of 1.92 um. Stacked, they share x and step in y by a multiple of 7.68 um.

The gap between two instances must hold the routes to the pins of the facing edges and the chip's straps
that continue the strap ends (see "Supply connection"). The blocks need no halo of their own, since their
cells stand 2.160 um inside every edge and the abstract's obstructions keep the chip's wires at legal
spacing from the block's. The table counts routes only, at 70% of the tracks of the two layers that run
along the gap, which is the share that the block's own global routing leaves to signals. Any chip cells in
a gap, such as repeaters on the shot buses, need room beyond this.

.. table:: Least gaps between instances in R0

   ============================  ===============================  ==========  ===========  ====================
   facing edges                  routes along the gap             layers      routes (um)  least gap (um)
   ============================  ===============================  ==========  ===========  ====================
   east edge facing west edge    130 shot output and 130 shot     M3 and M5   7.65         8.16 (x step
                                 input routes, north or south                              314.88 = 164 x 1.92)
   north edge facing south edge  121 routes from the upper        M2 and M4   3.56         5.52 (y step
                                 instance's south pins, east or                            215.04 = 28 x 7.68)
                                 west
   ============================  ===============================  ==========  ===========  ====================

M3 and M2 have a pitch of 0.036 um and M4 and M5 of 0.048 um, which gives 34.0 usable tracks a micron on
each pair. M6 and M7 in the gaps carry the chip's straps and are not counted for signals. Beside a north
edge that faces no pins, the chip needs room for its straps only.

Routing over the block
^^^^^^^^^^^^^^^^^^^^^^

Nothing may be routed over the block. The routed design uses every layer from M1 to M7 across the whole
outline, and the chip has no layer above M7.

.. table:: Layer use in the routed DEF (release 1.3 layout, run R18)

   =====  =================  ================================================================
   layer  signal wire (mm)   supply
   =====  =================  ================================================================
   M1     pin access only    rails on every row
   M2     168.0              follow-pins on every row
   M3     267.8
   M4     269.4              the macros' own supply bars
   M5     149.5              straps 0.408 um wide every 2.4 um a net, 0.120 um over the macros
   M6     107.9              straps 0.544 um wide every 2.56 um a net, 43% of the layer
   M7     42.2               straps 0.544 um wide every 1.92 um a net, 57% of the layer
   =====  =================  ================================================================

The abstract obstructs every layer from M1 to M7 over the whole outline, so a chip router keeps its wires
off the block. A wire over the block would also couple to the block's wires, whose extracted parasitics
do not include it.

Supply connection
-----------------

VDD and VSS reach the block only at the ends of its straps on its edges, because nothing lies above M7 to
reach them from. M7 straps run north to south over the whole die height and end on the north and south
edges. M6 straps run east to west over the whole die width and end on the west and east edges. The
block's supply pins are those ends, each as wide as its strap (0.544 um) and 1.0 um long into the block.
The grid script (``flow/grid.tcl``) builds the straps and their pins, and the power grid document derives
their widths and pitches.

.. table:: Supply pins (release 1.3 layout, run R18, centres in um from the block origin)

   ====  =====  ============  ==========================================  =============
   net   layer  edges         positions                                   pins per edge
   ====  =====  ============  ==========================================  =============
   VDD   M7     north, south  x 3.16 to 302.68, every 1.92                157
   VSS   M7     north, south  x 4.12 to 303.64, every 1.92                157
   VDD   M6     west, east    y 2.51 to 207.31, every 2.56                81
   VSS   M6     west, east    y 3.79 to 206.03, every 2.56                80
   ====  =====  ============  ==========================================  =============

The chip's grid must meet every strap end with a strap of the same net and layer, at least 0.544 um wide
and on the same centre line, so that the block's strap and the chip's form one strap across the edge. No
via is needed at the edge. Outside the block the chip joins its M7 continuations with M6 straps and its M6
continuations with M7 straps, as the block joins its own at every crossing. In the gaps of the spacing
table these straps run over the routes, which use M2 to M5.

Sign-off computes the static drop with every strap end held at the supply, so its figures hold only when
the chip feeds every end. In run R18 the worst drop was 1.84% on VDD (12.8 mV) and 1.89% on VSS (13.2 mV),
against the block's limit of 2.5% of 0.7 V, with the block drawing 192.5 mW in the workload, about 275 mA a
rail. The power is an estimate, because the macros are counted at fixed figures (2 mW for each 256x32,
3 mW for each 256x64 and 5 mW for each 256x128). The chip's drop up to the strap ends adds to the block's.
If the chip holds 2.5% from its supply to the block's cells, its own grid may drop at most 0.66 points
(4.7 mV) on VDD and 0.61 points (4.3 mV) on VSS at the block's current.

Clocks and resets
-----------------

.. table:: Clocks

   =======  ============  ==========  =======  ==================================
   clock    pin           functional  shift    mean arrival at the registers (ps)
                                               SS / TT / FF, run R18
   =======  ============  ==========  =======  ==================================
   clk      M5, x 147.80  1.0 GHz     100 MHz  257.1 / 200.3 / 170.6
   clk_reg  M5, x 267.76  100 MHz     100 MHz  127.0 / 96.5 / 79.7
   =======  ============  ==========  =======  ==================================

The two clocks are asynchronous. The arrival is the mean over the flops' clock pins of each clock, each
taken midway between its early and late arrival, on the routed wires of the release 1.3 layout (run R18)
with the functional constraints. The macros' clock pins and the clock gates are left out of the mean. The
kit has one RC set, so one extraction serves all three corners, and the loads of the macros' clock pins
come from their typical-only view at each corner.
The chip's clock tree should treat each clock pin as a sink with this delay, as the timing views do, so
that the block's registers are clocked with the chip's senders and receivers.

.. table:: Resets

   =========  ====================  ==============================================================
   reset      minimum length        effect
   =========  ====================  ==============================================================
   rst_n      16 ``clk`` cycles     empties the engine, clears CTRL, TOLERANCE, the curve, the
                                    counters and the sticky bits, holds ``reg_ack`` low, keeps the
                                    kernel tables. ``shot_in_ready`` and ``shot_out_valid`` are low
                                    from the third rising edge of ``clk`` after ``rst_n`` falls
                                    until the reset ends, and a shot taken before then is lost.
   rst_reg_n  4 ``clk_reg`` cycles  clears the register port's ``clk_reg`` side, holds ``reg_ack``
                                    low
   =========  ====================  ==============================================================

Both resets are active low and asynchronous. Each is taken into its clock domain through a two-flop reset
synchronizer, so it takes effect two cycles of that clock after assertion and ends two cycles after
release. The core reset also enters the ``clk_reg`` side through a synchronizer of its own. Each minimum
length is counted with that reset's clock running. At power-up the chip should:

#. start ``clk`` and ``clk_reg`` with ``scan_en`` and ``scan_mode`` low,
#. assert ``rst_n`` and ``rst_reg_n`` for at least 40 ns, which covers both minimum lengths,
#. release them, in either order,
#. start register accesses from the first ``clk_reg`` cycle after release and load the tables as
   described under "Programming".

The ``clk`` side takes no request until 64 ``clk`` cycles after ``rst_n`` is released, because the
``clk_reg`` side takes the core reset up to three ``clk_reg`` cycles after ``rst_n`` falls. An access
started earlier simply waits for ``reg_ack``. Either reset may also be applied alone at any time. A
request that is outstanding during a core reset waits and is served after it. An access whose
``reg_ack`` rose before the core reset is performed again if ``reg_req`` is still high after the reset,
and is withdrawn, without a further ``reg_ack``, if ``reg_req`` falls first. A request that is outstanding
during a register-port reset is withdrawn, and a write may or may not have taken effect, so the host
starts the handshake again, with ``reg_req`` low when ``rst_reg_n`` is released. The interface
specification ("Resets") gives the full rules.

``scan_mode`` passes both resets around their synchronizers, so that the tester drives them directly.
In functional mode ``scan_en`` and ``scan_mode`` must be held low. Timing holds them at zero by case
analysis, and they have no budget of their own.

Boundary timing
---------------

Port budgets
^^^^^^^^^^^^

Each budget is the time that the outside of the block takes, counted from the mean arrival of the port's
clock at the block's registers. An input may arrive as late as its budget after that edge. An output is
valid by the period less its budget and the 30 ps of setup uncertainty (520 ps for ``shot_in_ready`` and
570 ps for the ``shot_out`` ports), which leaves the budget to the receiver. Every minimum is 0 ps, so an
input must not change before the block's registers are clocked, and an output may change from that edge
on. In sign-off every input is driven by a BUFx2_ASAP7_75t_R cell and every output carries 10 fF.

.. table:: Port budgets (functional mode, from the locked limits)

   ============================================  ==========  ========  ===========
   ports                                         direction   clock     budget (ps)
   ============================================  ==========  ========  ===========
   shot_in_valid, shot_in_data                   in          clk       450
   shot_in_ready                                 out         clk       450
   shot_out_valid, shot_out_data                 out         clk       400
   shot_out_ready                                in          clk       400
   reg_req, reg_write, reg_addr, reg_wdata       in          clk_reg   5,000
   reg_ack, reg_rdata                            out         clk_reg   5,000
   scan_in[0] to [14], scan_out[0] to [14]       in, out     clk       200
   scan_in[15], scan_out[15]                     in, out     clk_reg   200
   ============================================  ==========  ========  ===========

The scan ports carry nothing in functional mode and have a budget only so that every port is timed. In
shift mode both clocks run at 10 ns, the scan ports have 2,000 ps against their chain's clock, ``scan_en``
has 2,000 ps against ``clk``, and every other port keeps its functional budget. ``rst_n`` and
``rst_reg_n`` are bounded to one period of their own clock up to the first synchronizer stage, with no
hold check, as the exception tables below give.

The budgets count from the registers' clock, not from the clock pin, so the chip must deliver the block's
clock early by the block's insertion delay. A sender clocked together with the block's clock pin would
launch its next word about 280 ps (SS) before the block's registers are clocked, which fails hold unless
the wire delay covers it. The hand-off constraints below and the timing views state the same budgets
against the clock pins.

Views
^^^^^

``make views`` builds the views from the routed layout into the view folder (``VIEW_DIR`` in
``flow/config.mk``, ``build/flow/views``). The abstract and the timing views are committed under
``views/``, and sign-off checks that they equal a fresh build.

.. table:: Hand-off views

   ===============================  ==================================================================
   file                             contents
   ===============================  ==================================================================
   cliffside.gds                    layout, with the kit's cells merged and the SRAM macros as
                                    abstracts, since the kit draws none
   cliffside.lef                    abstract with size, pins and obstructions, nothing above M7
   cliffside.v                      routed netlist without fill and tap cells
   cliffside_SS.lib                 timing view at SS, 0.63 V, 100 C
   cliffside_TT.lib                 timing view at TT, 0.70 V, 25 C
   cliffside_FF.lib                 timing view at FF, 0.77 V, 0 C
   cliffside_SS.spef and so on      parasitics for each corner, all three from the one extraction
   cliffside_func_SS.sdc and so on  constraints of each mode (func, shift) at each corner
   ===============================  ==================================================================

No port arc of the timing views passes through an SRAM macro, since every macro input comes from a
register and every macro output is registered. The port figures of the views therefore do not rest on the
macros' typical-only view. The macros' own timing inside the block is an estimate, derated by 10% in
sign-off.

The constraints that sign-off reads (``constraints/func.sdc`` and ``constraints/shift.sdc``) take each
budget from a register near the mean clock arrival of the layout in hand. The hand-off constraints stand
alone and give every port delay as a plain number against ``clk`` or ``clk_reg`` at its port. An input's
maximum is its budget plus the late arrival at that register and its minimum the early arrival. An
output's maximum is its budget less the early arrival and its minimum the negative late arrival. The view
build reads each file back and checks that every port is constrained and times as the sign-off
constraints do.

.. table:: Port delays of the hand-off constraints at SS, functional mode (make views on run R18)

   ============================================  ====================  ===========  ===========
   ports                                         delay                 maximum      minimum
                                                                       (ps)         (ps)
   ============================================  ====================  ===========  ===========
   shot_in_valid, shot_in_data                   input, clk            730.4        233.8
   shot_in_ready                                 output, clk           216.2        -280.4
   shot_out_valid, shot_out_data                 output, clk           166.2        -280.4
   shot_out_ready                                input, clk            680.4        233.8
   reg_req, reg_write, reg_addr, reg_wdata       input, clk_reg        5,136.5      117.5
   reg_ack, reg_rdata                            output, clk_reg       4,882.5      -136.5
   ============================================  ====================  ===========  ===========

At SS the reference register sees ``clk`` at 233.8 ps early and 280.4 ps late, and ``clk_reg`` at
117.5 ps and 136.5 ps.

Timing exceptions
^^^^^^^^^^^^^^^^^

Every exception of the two modes covers a crossing between the clocks or a reset input, and every
maximum delay ignores clock latency. The endpoint counts are those of the release 1.3 layout (run R18).

.. table:: Exceptions in functional mode (constraints/func.sdc)

   ==============  ==================  =========  ======================================================
   from, to        exception           endpoints  endpoints covered and reason
   ==============  ==================  =========  ======================================================
   clk_reg to clk  max delay 1,000 ps  50         the request synchronizer's first stage (1), and the
                                                  address, write data and write flag registers (49) that
                                                  sample the held request under the synchronized request
                                                  level. One core period bounds the wire and logic, so
                                                  the held values have settled when they are sampled.
   clk_reg to clk  no hold check       50         the same endpoints. The clocks are asynchronous, so
                                                  they have no hold relation.
   clk to clk_reg  max delay 1,000 ps  34         the acknowledge synchronizer's first stage (1), the
                                                  ``reg_rdata`` registers (32) that sample the read data
                                                  under the synchronized acknowledge, and the first
                                                  stage of the core reset's ``clk_reg`` synchronizer
                                                  (1), which ``rst_n`` reaches.
   clk to clk_reg  no hold check       34         the same endpoints, for the same reason.
   rst_n           max delay 1,000 ps  3          the first stages of the core reset's two
                                                  synchronizers (2), and one input of the scan bypass
                                                  gates, where ``scan_mode`` at 0 ends the path (1).
                                                  The port reaches nothing else, and the first stages
                                                  take assertion and release alike on clock edges, so
                                                  one clk period bounds the port and no hold check
                                                  applies.
   rst_n           no hold check       2          the two first stages, for the same reason. The bypass
                                                  gate input has no hold check.
   rst_reg_n       max delay 10 ns     2          the register-port reset synchronizer's first stage
                                                  (1) and one bypass gate input (1). One clk_reg period
                                                  bounds the port.
   rst_reg_n       no hold check       1          the first stage, for the same reason.
   ==============  ==================  =========  ======================================================

.. table:: Exceptions in shift mode (constraints/shift.sdc)

   ==============  ==================  =========  ======================================================
   from, to        exception           endpoints  endpoints covered and reason
   ==============  ==================  =========  ======================================================
   clk_reg to clk  max delay 10 ns     50         the request synchronizer's first stage (1), and the
                                                  address, write data and write flag registers (49) that
                                                  sample the held request. The clocks stay asynchronous
                                                  in shift, and one shift period bounds the crossing.
   clk_reg to clk  no hold check       50         the same endpoints, for the same reason.
   clk to clk_reg  max delay 10 ns     94         the register port's ``clk_reg`` flops (87), the first
                                                  stage of the core reset's ``clk_reg`` synchronizer
                                                  (1), and the test enables of the six ``clk_reg`` clock
                                                  gates (6). The flops take the read data and the
                                                  acknowledge from ``clk``, and with the synchronizers
                                                  bypassed ``rst_n``, which is timed on ``clk``, reaches
                                                  them directly. ``scan_en``, which is timed as a scan
                                                  port of ``clk``, reaches the gates.
   clk to clk_reg  no hold check       94         the same endpoints, for the same reason.
   rst_n           max delay 10 ns     6,090      the flops on either clock whose next state ``rst_n``
                                                  sets once ``scan_mode`` bypasses the synchronizers
                                                  (6,087), the first stages of the core reset's two
                                                  synchronizers (2), and the enable of the root clock
                                                  gate (1), which the core reset opens. One shift period
                                                  bounds the port.
   rst_n           no hold check       6,090      the same endpoints, for the same reason.
   rst_reg_n       max delay 10 ns     56         the register port's ``clk_reg`` flops (55) and the
                                                  register-port reset synchronizer's first stage (1).
                                                  One shift period bounds the port.
   rst_reg_n       no hold check       56         the same endpoints, for the same reason.
   ==============  ==================  =========  ======================================================

The counts were made with OpenROAD on the routed DEF of the release 1.3 layout (run R18), read with the
technology, cell and macro LEFs, the SS Liberty and each mode's constraints as sign-off reads them, with the
clocks propagated. For each exception the setup and hold paths with its own ``-from`` and ``-to`` were
listed, one path for each endpoint, and the distinct endpoints were counted. The timer reports no path
that a no-hold exception removes, so the hold paths were listed with those exceptions lifted in that
session alone. In both modes the clocks match 26,835 register clock pins on ``clk`` (26,811 flops and the
24 macros) and 91 on ``clk_reg``. Neither mode has a multicycle path.

Case analysis sets the mode. In functional mode it holds ``scan_en`` and ``scan_mode`` at 0. In shift it
holds ``scan_mode`` and the SE pins of the 26,896 scan flops at 1. It leaves ``scan_en`` live, because the
timer passes no rising clock edge through a gate whose test enable is a constant 1, so every register is
clocked in shift too. ``scan_en`` has no exception of its own. It is timed as a scan port of ``clk``, with
2,000 ps outside, into the test enables of all 1,923 clock gates, and the six gates on ``clk_reg`` take it
as a crossing.

Programming
-----------

Kernel tables, the sensitivity curve and the tolerance are loaded over the register port while the
engine is idle. The engine is idle when ``CTRL.stop`` has taken effect and every accepted shot has
entered the two-word output buffer, so up to two words may still wait on ``shot_out`` while STATUS reads
idle. A core reset clears CTRL, so the engine is then neither stopped nor idle. An access takes at most
four ``clk_reg`` cycles from the rising edge of ``clk_reg`` that samples ``reg_req`` high to the first one
that samples ``reg_ack`` high, and a kernel read that is served at most five. The access that follows a
withdrawn one can take up to two ``clk_reg`` cycles more. After power-up or a core reset the host:

#. writes 0x2 to CTRL (stop), which stops the engine at once when no stripe is open,
#. reads STATUS until bit 0 (idle) is 1,
#. writes KERNEL[0] to KERNEL[255] (0x1000 to 0x10FF), each of which goes to all six lanes' tables,
#. writes CURVE[0] to CURVE[15] (0x2000 to 0x200F) and TOLERANCE (0x0002),
#. reads STATUS and checks that bit 2 (``table_error``) is 0,
#. writes 0x1 to CTRL (enable set, stop clear), after which ``shot_in_ready`` may rise.

The kernel tables are memories and keep their contents through a core reset, but the curve, the
tolerance and CTRL are cleared by it, so after a core reset step 3 may be left out but every other step
must be repeated.
Between stripes the host writes 0x3 to CTRL (enable and stop). An open stripe is taken up to and including
its ``eos`` shot, then ``shot_in_ready`` stays low while the window drains. Once STATUS reads idle, the
host reloads from step 3 and writes 0x1 to CTRL.

.. table:: Table accesses while the engine is not idle

   =====================================  ==========================================================
   access                                 outcome
   =====================================  ==========================================================
   KERNEL, CURVE or TOLERANCE write       acknowledged with the usual latency, without waiting for
                                          idle, and discarded; ``table_error`` set
   KERNEL read                            acknowledged with zero, with the usual latency and without
                                          waiting for idle; ``table_error`` set
   CURVE or TOLERANCE read                served
   any other register                     served
   =====================================  ==========================================================

``table_error`` (STATUS bit 2) is sticky. It stays set until the host writes 1 to it, and a clear that
meets a new error in the same cycle leaves it set. When step 5 finds it set, some table access was
discarded, and the host clears the bit and loads the tables again after idle.

Scan
----

Every flop except the six of the reset synchronizers is a mux-D scan flop. The flops are stitched by
location into 16 chains, one clock to a chain, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

.. table:: Scan chains (release 1.3 layout, run R18, 26,896 flops)

   =======  =======  ===============  =========================================
   chains   clock    flops a chain    polarity
   =======  =======  ===============  =========================================
   0 to 14  clk      1,787 or 1,788   chains of 1,787 flops invert
   15       clk_reg  87               inverts
   =======  =======  ===============  =========================================

Chains 3, 7, 11 and 14 hold 1,788 flops and the other clk chains 1,787. The kit's scan flops have only an
inverting output, so a chain with an odd number of flops inverts. The chain order is written with the
layout (``scan_chains.txt`` in the flow's report folder), and the project's shift simulation flushed every
chain of the routed netlist of the release 1.3 layout (run R18).

For shift, ``scan_mode`` and ``scan_en`` are held high and both clocks run at 100 MHz. Chains 0 to 14
shift on ``clk`` and chain 15 on ``clk_reg``, so the tester pulses both, and 1,788 shift cycles load every
chain. ``scan_en`` is the test enable of the root clock gate and of every gate inferred in synthesis
(1,923 gates in all, six of them on ``clk_reg``), so shift clocks every flop, and the shift constraints
time it into those test enables as a scan port of ``clk``. ``scan_mode`` passes the resets around their
synchronizers. In shift the scan ports have 2.0 ns outside against their chain's clock. The 24 SRAM
macros are outside the chains, and the block holds no memory test logic. Only the functional and shift
modes are constrained, so capture is not timed.

Releases
--------

Release 1.3 is a new layout (run R18) of release 1.2's RTL with one mend: the search now keeps a bypass
entry for each update through the six cycles between its sum read and the insert of its new dose, where
before a stream whose write-backs stalled could overflow the bypass table and give one output word another
shot's dose and base (design review N1). The ports, the register map and the function are unchanged.
Release 1.2 was a new layout of the RTL with ECO 1 in it, in which the register port withdraws a request
that ``reg_ack`` answered before a core reset and the root clock gate is open while the core reset is
asserted, and release 1.1 was ECO 1 made on release 1.0's routed layout.

The outline is the frozen one of every release (die 306.720 x 209.520 um, core 302.400 x 205.200 um),
and the supply pins and grid are unchanged. The signal pins keep their names, directions, edges, layers
and shapes, but each new layout places them again. Of the 381 signal pins of release 1.3 only ``clk`` and
35 shot data pins stand where they stood in release 1.2. The other 345 stand elsewhere on the same edge,
and the order along each edge has changed. The abstract LEF of release 1.3 therefore differs from that of
release 1.2 in the signal pin positions; its size, obstructions and supply pins are the same. The chip's
routes to the block must follow the pin table above.

A chip that was timed against the views of an earlier release must be timed again against those of
release 1.3, which are committed in ``views/``. The clock arrivals, the port delays of the hand-off
constraints and the scan chains are those given above.

The revision field of ID (bits 11:8) tells release 1.0 (0) from releases 1.1 to 1.3 (1). The register
map is unchanged from release 1.1, so ID reads 0x4843_0106 in all three, and software cannot tell
releases 1.1, 1.2 and 1.3 apart by ID.

Open items
----------

The block is not signed off. The release run R18 ended ``SIGNOFF OPEN`` with 27 checks passed and two open,
the throughput goal and the mutant bar, and the items below stand on the pending list:

- the throughput goal. The listed miss is 1.1273 against 1.0, the worst figure at 24 or more terms an
  update over 15,700 drawn steady streams (runs/throughput.rst, ``make throughput-spread``): rasters
  written in order along x with x steps from 1 to 15 units in bands 128 to 512 units high, each band placed
  anywhere in the bins, 66 geometries of 100 to 1,100 draws each, and dense shot groups at 100 draws, of
  which 10,850 draws have 24 or more terms an update. On every draw of 24 or more terms an update a shot
  left within 1.1273 x terms / 2 cycles: 13.5 cycles at 24 terms (73.9 M shots/s at 1.0 GHz), 16.9 at 30
  (59.1 M shots/s) and 19.2 at 34 (52.2 M shots/s). The worst of these draws, rasters with x steps of 5 to
  15 units in bands 128 units high, gave 13.58 cycles a shot at 24.10 terms (73.6 M shots/s), and the
  lowest rate of any draw was 54.3 M shots/s at 34.5 terms. Below 24 terms an update, which the goal does
  not cover, the bound does not hold: the highest figures rise to 1.19 at 20 terms and 1.86 at 10, so a
  channel that sends such streams plans its rate from those figures. The workload
  that sign-off reads gives 1.0903 (14.83 cycles a shot at 27.20 terms, 67.4 M shots/s).
- the mutant bar over all modules, 25 of 30 against 26. The five survivors change only the root clock
  gate's enable, which the ports show only as power, and the project's own check of the gating stands in.
- bit 33 of the lane accumulators, which no chip run reaches; one lane alone is tested past 2^33.
- two mutant kills that rest on cycle timing in the arbiter and the crossbar.
- the two parts of the dose pipeline's busy term, which no chip run tells apart; the unit alone does.

None of these changes the pins, the supply connection or the boundary timing given here.
