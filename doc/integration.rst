.. ============================================================================
.. integration.rst    Koto-WCB notes for chip integration
.. ============================================================================

=====================================
Koto-WCB integration notes
=====================================

1. Block
========

``wcb`` is one hardened block for each core. It takes element writes from four lanes on
the west edge, speaks to L2 and L1 on the east edge, and takes configuration,
test and its clock on the north edge. It runs on the core clock ``clk`` at
800 MHz, and its AXI4-Lite slave runs at 400 MHz in step with the chip's AXI
fabric. The ports are listed in the interface document, and the behaviour at
the ports in the specification. These notes give what the chip must provide.
The AXI4-Lite slave has no ``AWPROT`` or ``ARPROT`` input, so the fabric's
protection bits are not used.

2. Clocks
=========

2.1 Core clock
--------------

``clk`` is the core clock, 800 MHz. The block's clock insertion delay and the
skew of its port registers are carried in its Liberty view, and the chip
balances its own registers on the L2, L1 and store-unit paths against them.

2.2 AXI clock and clk_phase
---------------------------

The block makes ``axi_clk`` from ``clk`` with a clock gate that ``clk_phase``
enables. ``clk_phase`` must be high during the ``clk`` cycle that ends at the
rising edge of the chip's 400 MHz AXI fabric clock. The gate then passes that
``clk`` edge, so ``axi_clk`` rises with the fabric clock. It is high for
625 ps and low for 1,875 ps.

Where the fabric clock is the true output of a divide-by-two flop on
``clk``, ``clk_phase`` is that flop's inverted output, which is high in the
cycle before the fabric clock rises. It must be driven from the chip's
divider, never from logic that ``rst_n`` resets, because ``axi_clk`` must keep
running through every reset of the block. ``clk_phase`` is timed on ``clk``
with the default budget of half the period. In scan mode the gate is forced
open and ``clk_phase`` has no effect.

The Liberty view refers the ``axi_`` arcs to pin ``clk``. The block launches
and samples them only on the ``clk`` edges that ``clk_phase`` selects, so the
chip's constraints time paths between the fabric and the ``axi_`` ports over
two ``clk`` periods for setup (``set_multicycle_path 2 -setup``, and 1 for
hold).

2.3 Test clocks
---------------

``jtag_tck`` runs at up to 25 MHz and is asynchronous to ``clk``. In shift
mode the scan clock, 100 MHz, is applied at the ``clk`` port.

3. Resets
=========

Each reset is active low and may be asserted at any time. The block
synchronizes both edges of ``rst_n`` and ``axi_rst_n`` internally, so the
block's registers are reset from the third rising edge of their clock after
the pin falls. The first cycle
in which an element can be accepted after ``rst_n`` rises is given in the
specification, section 5.2. The following table gives each reset's minimum
length, its effect and what the chip must do with it.

===============  ==============  =====================================  ====================================
Reset            Minimum         Effect                                 Chip
===============  ==============  =====================================  ====================================
``rst_n``        8 ``clk``       Clears the core: lanes, entries,       Resets L2's side of the RFO, fill,
                 cycles          credits, fill, drain, MBIST and        drain and recall channels for this
                                 counters. Configuration registers are  block with the same signal, and
                                 kept. AXI accepts nothing.             ignores the block's link outputs
                                                                        while it is low.
``axi_rst_n``    4 ``axi_clk``   Clears the AXI slave and sets the      Asserted with the fabric's reset of
                 cycles (10 ns)  configuration registers to their       this port.
                                 reset values. The core goes on.
``jtag_trst_n``  1 ``tck``       Resets the TAP asynchronously to       Low at power-up and during scan
                 period          Test-Logic-Reset. A BIST run that has  test.
                                 started goes on to its end.
===============  ==============  =====================================  ====================================

``jtag_trst_n`` reaches the TAP's flip-flops without a synchronizer, as IEEE
1149.1 allows. The chip releases it with ``jtag_tms`` high, so that the TAP
stays in Test-Logic-Reset and a release near an edge of ``jtag_tck`` changes
no TAP register.

An AXI transfer in progress when ``rst_n`` or ``axi_rst_n`` is asserted is
abandoned without a response. The fabric must therefore have no transfer to
the block outstanding when either reset is asserted, or must end that transfer
itself.

4. L2 and L1 link
=================

The RFO, fill, recall and credit channels connect to L2. Drain beats go to L2
when ``drain_dest`` is 0 (a fully written line) and to L1 when it is 1, with
``drain_mask`` selecting the written bytes. The chip's side of the link must
keep the following rules.

- **Credits.** The credit counter is zero after reset. L2 returns its initial
  credits only after it has sampled ``rfo_active`` high. Each cycle with
  ``rfo_credit`` high returns one credit, and the counter holds at most 63.
- **RFO.** ``rfo_valid`` is high for one cycle with ``rfo_line`` and
  ``rfo_id``, and has no ready. Every RFO is backed by a credit, so L2 must
  take each one.
- **Fill.** A fill is sent only for an entry in Wait, that is for an
  ``rfo_id`` whose RFO L2 has taken and not yet filled. ``fill_valid``, with
  ``fill_id`` and ``fill_data``, is held until ``fill_ready`` is high. A fill
  for any other entry is dropped and sets ``FILL_ERROR``. ``fill_ready`` is
  low in reset and while BIST runs.
- **Drain.** ``drain_req`` is high while a line waits. Each cycle with
  ``drain_grant`` high takes one line, and a grant while ``drain_req`` is low
  is ignored. The line is at the output register one cycle after the grant,
  with ``drain_valid`` high for one cycle and no back-pressure.
- **Drain done.** The destination pulses ``drain_done`` once for each beat,
  in beat order, when the beat is written and later RFOs for its line will
  return its data. Where beats go to both L1 and L2, the chip merges their
  acknowledgements into one stream in beat order. At most eight beats may
  await ``drain_done``, and the block holds ``drain_req`` low while eight are
  outstanding.
- **Recall.** L2 may recall an entry with ``rfo_recall_valid`` and
  ``rfo_recall_id``, at most one per cycle, from the cycle after that
  entry's fill was accepted. The block answers two cycles after sampling the
  recall with one pulse of ``rfo_recall_ack``. With ``rfo_recall_drain`` = 0
  the entry holds no ownership, keeps its written bytes and will send a new
  RFO for its line. With ``rfo_recall_drain`` = 1 the line is on its way in a
  drain beat, and L2 takes it back through that beat.

5. JTAG
=======

5.1 TDO timing
--------------

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of
``jtag_tck`` and must be valid before the next rising edge, where the next
device samples them. The block's own delay from the falling edge at its
``jtag_tck`` pin is given in the following table. The chip has the rest of
the half period, 20 ns less that delay, for its wiring and the next device's
setup.

==============================  ===============================  ===============================
Delay from ``jtag_tck`` fall    Slow corner                      Fast corner
==============================  ===============================  ===============================
to ``jtag_tdo``                 from the sign-off timing run     from the sign-off timing run
to ``jtag_tdo_en``              from the sign-off timing run     from the sign-off timing run
==============================  ===============================  ===============================

``jtag_tdo_en`` is high in Shift-DR and Shift-IR. The block has no
three-state output, so the chip's TDO driver or chain multiplexer uses it.

5.2 Memory BIST
---------------

MBIST is run from the TAP with ``clk`` at 800 MHz, ``rst_n`` high and
``scan_mode`` low. The instruction codes and register fields are those of
the specification, section 8. The following table gives the sequence.

=====  =======================================================================
Step   Action
=====  =======================================================================
1      Load the instruction ``BIST_CTRL``.
2      Shift a data register value with ``RUN`` = 1 and pass Update-DR. A
       rising edge of ``RUN`` requests BIST.
3      Load the instruction ``BIST_STATUS``.
4      Capture and shift the status register until ``done`` is 1. Then read
       ``fail`` and, on a failure, the macro, row and bit of the first one.
5      For another run, write ``RUN`` = 0 and then ``RUN`` = 1 under
       ``BIST_CTRL``.
=====  =======================================================================

The request stops the element lanes at once, but BIST starts only when every
entry has drained. L2 must therefore keep serving fills, grants and credits
until the status register shows BIST running. While BIST runs, ``fill_ready``
and ``drain_req`` are low. When it ends, the block resumes with an empty entry
queue. The status fields are stable while ``done`` is high.

5.3 IEEE 1149.1 items not built
-------------------------------

The TAP implements the IEEE 1149.1 state machine with the instructions
IDCODE, BYPASS, ``BIST_CTRL`` and ``BIST_STATUS``. It is not a complete
1149.1 device. It has no boundary-scan register, so the mandatory
instructions SAMPLE/PRELOAD and EXTEST are not implemented. Every code other
than those of the four instructions selects BYPASS, including the all-zero
code that older devices use for EXTEST. The manufacturer field of IDCODE is
zero, which is not a JEDEC code, so the device is identified by the chip's
own TAP and the block's TAP sits on the chip's internal test network.

6. Scan
=======

Every flop except the TAP's is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains are balanced to within one flop. The scan flops
have only an inverted output, so each chain inverts once per cell, and each
chain's length and parity are given in the scan description. The following
table gives the test controls.

=================  =========================================================
Signal             Use
=================  =========================================================
``scan_mode``      Static high for the whole scan test, shift and capture.
                   It bypasses the reset synchronizers, so ``rst_n`` and
                   ``axi_rst_n`` act directly, and forces the clock gates
                   open, the AXI gate included.
``scan_en``        High during shift. It also drives the clock gates' test
                   enable.
``clk``            Shift clock, 100 MHz, and capture clock.
``jtag_trst_n``    Held low, so the TAP stays in Test-Logic-Reset and
                   requests no BIST.
=================  =========================================================

A lockup latch is placed wherever a chain passes between clocks or between
first-level branches of the clock tree. The macros are not on the chains and
are tested by MBIST. The chain order, the lockup latches and the TAP are
described for the test team in the scan description.

7. Hand-off views
=================

The repository's Makefile builds the views in the following table from the
final layout.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          Final layout. The macros are references without layout, since
             the kit ships none for them, and the chip merges their layout.
LEF          Abstract: outline, signal pins by edge on M4 and M6 (west and
             east) and M5 and M7 (north), supply pins on M9 at the bump pad
             footprints, obstructions.
Liberty      Timing model at the slow, fast and typical corners. Figures that
             pass through a macro rest on its typical-only view and are
             estimates.
Netlist      Final Verilog netlist with scan chains, lockup latches and the
             clock tree.
SPEF         Parasitics of the final layout.
SDC          Functional-mode constraints, written from the final database.
             The ``bist``, ``shift`` and ``jtag`` modes are in the
             repository's ``constraints/`` folder, which also holds the
             implementation flow's own constraints (``scan_en`` free).
===========  ==================================================================

The block meets a static drop of 3% on each rail from its bumps. The chip's
own drop between the supply and the bumps comes on top of it.
