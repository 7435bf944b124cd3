Cliffside-HC interface specification
====================================

This document gives what is seen at the ports and registers of ``cliffside``, fully enough to verify the
block from outside. The function behind the ports is defined in the Cliffside-HC specification.

Ports
-----

.. table:: Ports

   ==================  ===  ===========  =======  ================================================
   port                dir  width        clock    meaning
   ==================  ===  ===========  =======  ================================================
   clk                 in   1                     core clock, 1.0 GHz
   rst_n               in   1            async    core reset, active low
   clk_reg             in   1                     register port clock, 100 MHz, asynchronous to clk
   rst_reg_n           in   1            async    register port reset, active low
   shot_in_valid       in   1            clk      input word offered
   shot_in_data        in   128          clk      input shot word
   shot_in_ready       out  1            clk      input word taken when valid is also high
   shot_out_valid      out  1            clk      output word offered
   shot_out_data       out  128          clk      corrected shot word
   shot_out_ready      in   1            clk      output word taken when valid is also high
   reg_req             in   1            clk_reg  four-phase request
   reg_write           in   1            clk_reg  1 for a write, 0 for a read
   reg_addr            in   16           clk_reg  word address
   reg_wdata           in   32           clk_reg  write data
   reg_ack             out  1            clk_reg  four-phase acknowledge
   reg_rdata           out  32           clk_reg  read data, valid while reg_ack is high
   scan_en             in   1                     scan shift enable
   scan_mode           in   1                     test mode, bypasses the reset synchronizers
   scan_in             in   16                    scan chain inputs
   scan_out            out  16                    scan chain outputs
   ==================  ===  ===========  =======  ================================================

``shot_in_ready``, ``shot_out_valid``, ``shot_out_data``, ``reg_ack`` and ``reg_rdata`` come straight from
flops. In functional mode ``scan_en`` and ``scan_mode`` are held low, and ``scan_out`` carries no meaning.

Shot ports
----------

Both shot ports use valid/ready: a word moves in every rising edge of ``clk`` at which valid and ready are
both high. The sender holds valid and the word until the word moves. ``shot_in_ready`` may be low at any
time and does not depend on ``shot_in_valid`` in the same cycle. ``shot_out_valid`` stays high, with the
word unchanged, until the word moves, and every corrected word moves exactly once, in input order, however
long ``shot_out_ready`` is held low.

``shot_in_ready`` is low until ``CTRL.enable`` is set, while the engine is stopped, and whenever the engine
cannot start another entry. A word offered to a full engine simply waits. At a core reset,
``shot_in_ready`` and ``shot_out_valid`` are low from the third rising edge of ``clk`` after ``rst_n`` falls
until the reset ends. A shot taken before then is lost with the reset.

A shot leaves once 515 later entries have entered. The last shots of a stripe leave without further
input, because a shot with ``eos`` set is followed by 515 bubbles. A shot whose write time lies 32 or more
units after the previous shot's, or before it, is taken in, and leaves only after the 515 bubbles that
precede it have drained the earlier shots.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``:

#. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, only while
   ``reg_ack`` is low. The three stay stable while ``reg_req`` is high.
#. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.

At the specified clocks an access takes at most four ``clk_reg`` cycles, counted from the rising edge of
``clk_reg`` that samples ``reg_req`` high to the first rising edge that samples ``reg_ack`` high. The bound
holds whether or not the clock gate must open first. A kernel read that is served waits three more ``clk``
cycles for lane 0's table and takes at most five. No other access waits on the engine, so a refused table
access also takes at most four. The access that follows a withdrawn one can take up to two ``clk_reg``
cycles more. An access that waits for a reset is bounded under "Resets". ``clk_reg`` may stop between
accesses, while ``reg_req`` and ``reg_ack`` are low.

Addresses are word addresses. An address that is not in the map reads zero, and a write to it is
acknowledged and ignored.

.. table:: Register map

   =============  ============  ======  =================================================================
   address        name          access  contents
   =============  ============  ======  =================================================================
   0x0000         CTRL          RW      bit 0 enable, bit 1 stop
   0x0001         STATUS        R/W1C   bit 0 idle, bit 1 bin_overflow, bit 2 table_error,
                                        bit 3 stripe_open, bit 4 unconverged (release 1.1);
                                        writing 1 to bit 1, 2 or 4 clears it
   0x0002         TOLERANCE     RW      bits 11:0, convergence tolerance
   0x0003         SHOTS_IN      R       shots accepted since the core reset, modulo 2^32
   0x0004         SHOTS_OUT     R       shots emitted since the core reset, modulo 2^32
   0x0005         TERMS         R       kernel terms computed since the core reset, modulo 2^32
   0x0006         ID            R       0x4843_0000 plus LANES, with the revision in bits 11:8
                                        (0 in release 1.0, 1 in release 1.1)
   0x0007         UNCONVERGED   R       output words with bit 97 clear since the core reset, modulo
                                        2^32 (release 1.1)
   0x1000-0x10FF  KERNEL[i]     RW      kernel table word i: bits 15:0 value, bits 31:16 signed slope
   0x2000-0x200F  CURVE[i]      RW      curve word i: bits 15:0 value, bits 31:16 signed slope
   =============  ============  ======  =================================================================

Unused bits read zero. A write to STATUS that clears a sticky bit in the same cycle as the engine sets it
leaves the bit set. A kernel write goes to every lane's table, and a kernel read returns lane 0's copy.

SHOTS_IN counts a shot at the second rising edge of ``clk`` after its transfer. TERMS counts a term when it
is granted to a lane. The first and second updates of an epoch can be granted after that epoch's output
word has left, and every term is counted by the time STATUS reads idle.

Bit 97 of an output word is the convergence flag of the shot's third update, so an output word with bit 97
clear carries a dose that did not settle within three updates. Such words are counted as SHOTS_OUT counts
every word: the transfer (``shot_out_valid`` and ``shot_out_ready`` high at a rising edge of ``clk``) is
taken into a register at that edge, and UNCONVERGED counts it and ``unconverged`` is set at the next edge.
A read returns a counter's value before the edge at which the read data is taken, so a word counted at that
edge shows in the next read. The core reset clears both. A register-port reset alone leaves them as they
are, apart from a STATUS write that was outstanding, which may have taken effect or not. In release 1.0
STATUS bit 4 and address 0x0007 read zero and ID reads 0x4843_0006.

Accesses that meet the engine
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table:: Outcomes where requests meet one resource

   ==========================================  =====================================================
   case                                        outcome
   ==========================================  =====================================================
   KERNEL, CURVE or TOLERANCE write while      acknowledged with the usual latency, without waiting
   the engine is not idle                      for idle; discarded, ``table_error`` set
   KERNEL read while not idle                  acknowledged with zero, with the usual latency and
                                               without waiting for idle; ``table_error`` set
   CURVE or TOLERANCE read while not idle      served
   CTRL.stop set while a stripe is open        shots are taken up to and including the ``eos``
                                               shot, then ``shot_in_ready`` stays low
   CTRL.stop set while no stripe is open       ``shot_in_ready`` is low from the next cycle on
   CTRL.enable cleared during a stripe         no further shot is taken until it is set again;
                                               shots already taken leave as usual
   a shot whose bin-index row holds 11 slots   the shot is corrected but listed in no bin, and
   after the purge (bins 32 columns or 16      ``bin_overflow`` is set
   rows apart share a row)
   output held not ready                       the engine stalls, and the clock stays on while a
                                               word waits; no word is lost or repeated
   STATUS write of 1 to bit 4 at the edge at   ``unconverged`` stays set (release 1.1)
   which ``unconverged`` is set
   UNCONVERGED read whose data is taken at     the read returns the count before that word, and
   the edge at which a word is counted         the next read includes it (release 1.1)
   ==========================================  =====================================================

Resets
------

.. table:: Resets

   ===========  ===========================  ============================================================
   reset        minimum length               effect
   ===========  ===========================  ============================================================
   rst_n        16 ``clk`` cycles            empties the engine and clears CTRL, TOLERANCE, the curve,
                                             the counters and the sticky bits; ``shot_in_ready`` and
                                             ``shot_out_valid`` low from the third rising edge of ``clk``
                                             after ``rst_n`` falls until the reset ends, and a shot
                                             taken before then is lost; ``reg_ack`` held low
   rst_reg_n    4 ``clk_reg`` cycles         clears the register port's ``clk_reg`` side; ``reg_ack`` low
   ===========  ===========================  ============================================================

Both resets are asynchronous inputs: they may be asserted and released together or alone, at any time,
with either clock running. Each is taken into its clock through a two-flop reset synchronizer, so its
effect begins two cycles of that clock after assertion and ends two cycles after release. The core reset
also reaches the register port's ``clk_reg`` side through a two-flop reset synchronizer of its own, so it
holds ``reg_ack`` low from two ``clk_reg`` cycles after ``rst_n`` falls until two after it rises. Each
minimum length is counted with that reset's clock running.

After ``rst_n`` is released, ``shot_in_ready`` stays low until the tables are loaded and ``CTRL.enable`` is
set. The kernel tables keep their contents through a core reset.

A register access may start in the first ``clk_reg`` cycle after either reset ends, and is served once
both sides are out of reset. The core side takes no request until 64 ``clk`` cycles after the core reset
ends, since the ``clk_reg`` side takes the core reset up to three ``clk_reg`` cycles after ``rst_n`` falls.
The core side thus never acts on a request that the ``clk_reg`` side forwarded before taking the reset,
nor on an unknown one at power-up. A request that is outstanding while the core is in reset waits, with
``reg_ack`` low, and is served after the hold-off, against the reset state.

An access that waits for a reset is counted from the end of that reset. After the 64-cycle hold-off that
follows a core reset, the first rising edge of ``clk_reg`` that samples ``reg_ack`` high comes at most five
``clk_reg`` cycles later. After a register-port reset alone it comes at most seven ``clk_reg`` cycles after
``rst_reg_n`` rises, or eight for a kernel read that is served. The access that follows a withdrawn one can
take up to two ``clk_reg`` cycles more. A table access that waits for a core reset is refused, because the
reset clears CTRL and the engine is not idle again until ``CTRL.stop`` is set.

An access whose ``reg_ack`` rose before a core reset sees ``reg_ack`` fall with the reset, and then ends in
one of two ways:

- If ``reg_req`` is still high when the register port leaves the core reset, the access is performed
  again after the hold-off (a write is written again, or refused if it is a table write), and ``reg_ack``
  rises again.
- If ``reg_req`` falls before ``reg_ack`` rises again, the access is withdrawn. ``reg_ack`` does not rise
  for it again, and it is performed again only if ``reg_req`` was still high when the hold-off ended,
  because the core side has then taken it. A withdrawn kernel write can thus still be refused, with
  ``table_error`` set.

In both cases the host's next access is served as itself.

A register-port reset alone leaves the engine running. ``reg_req`` must be low when ``rst_reg_n`` is
released. A request that is outstanding when the reset takes effect is withdrawn in the same way.
``reg_ack`` does not rise for it after the reset, and it is performed only if the core side took it before
the withdrawal reached it, so a write may have taken effect or not. After the reset the host starts again
from step 1 of the handshake.

Clock gating
------------

Most of the core runs on a gated branch of ``clk``. The gate is open while the core reset is asserted,
while an input word waits, while the engine has work it can do, while an output word waits, and while a
register access is pending. It closes once these have all been clear for four cycles, for example when
the engine is idle, or when a stripe is open but no shot has arrived. Counted in clock edges, the gate
passes exactly five rising edges of ``clk`` after the last edge at which one of these conditions holds,
and none after that. A closed gate passes its first edge at the second rising edge of ``clk`` after an
input word is taken, and within six rising edges of ``clk`` after the ``clk_reg`` edge that takes a
register request, because the request first crosses a two-flop synchronizer. Gating is not visible at
the ports except as power.
