.. ============================================================================
.. integration.rst    Koto-WCB notes for chip integration
.. ============================================================================

=====================================
Koto-WCB integration notes
=====================================

1. Block
========

``wcb`` is one hardened block for each core. It takes element writes from four
lanes on the west edge, speaks to L2 and L1 on the east edge, and takes
configuration, test and its clock on the north edge. It runs on the core
clock ``clk`` at 800 MHz, and its AXI4-Lite slave runs at 400 MHz in step with
the chip's AXI fabric. The ports, registers and the behaviour at them are
given in the Koto-WCB interface document. These notes give what the chip must
provide and what it may assume. The AXI4-Lite slave has no ``AWPROT`` or
``ARPROT`` input, so the fabric's protection bits are not used.

The figures below name the run that made them. Run 006 is the first full pass
to GDS with the whole sign-off, at ``ENTRIES`` = 24 on a die of 124.8 by
187.4 um. Run 016 built the final database of the current RTL (commit
8a633a0) on the same die, and the IR drop of section 7.2 comes from its
sign-off. The TDO timing and power figures below are still those of run 006.
Run 018 rebuilt the final database from the same placement with a new clock
tree and timing ECO. The supply straps of section 7.1 are read from it, the
hand-off views of section 8 come from it, and its final netlist is
equivalent to the synthesized netlist and to the RTL. Release 1.1's final
database repeats run 018 up to the route and runs the timing ECO again, with
the macro clock drivers held to sizes whose slew stays within 57 ps at SS, TT
and FF (run 018, second ECO). The clock insertion delays of section 2.1 are
read from it. Its release run ended ``SIGNOFF PASS`` (run 018, section 9.4),
so release 1.1 is signed off.

2. Clocks
=========

2.1 Core clock
--------------

``clk`` is the core clock, 800 MHz. The block's constraints take 40 ps of
setup and 8 ps of hold uncertainty and 5% on-chip variation. The block's
clock insertion delay and the skew of its port registers are carried in its
Liberty view, and the chip balances its own registers on the L2, L1 and
store-unit paths against them. On the final database of run 018, second ECO,
with extracted parasitics, the insertion delay of ``clk`` at the slow corner
is 414.3 to 541.6 ps (mean 493.8 ps), and that of ``axi_clk`` 495.8 to
501.9 ps.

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
running through every reset of the block. In scan mode the gate is forced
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

2.4 Port budgets
----------------

The block's constraints leave to the chip the outside delays in the following
table, the same at every corner and in every mode unless the table says
otherwise. A delay is counted from the mean clock arrival at the block's own
registers on that clock, so the chip's launch or capture register must be
balanced against the block's insertion delay (section 2.1). The minimum
outside delay is zero on every port, so the chip's own paths, counted the
same way, must be at least zero long for hold. Inputs are driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF in the block's timing.

+-------+------------------------+--------------------------+----------------------------+
| Edge  | Ports                  | Clock                    | Outside delay              |
+=======+========================+==========================+============================+
| West  | ``elem_*``             | ``clk``                  | 500 ps                     |
+-------+------------------------+--------------------------+----------------------------+
| East  | ``drain_*``            | ``clk``                  | 560 ps                     |
+-------+------------------------+--------------------------+----------------------------+
| East  | ``rfo_*``, ``fill_*``  | ``clk``                  | 680 ps                     |
+-------+------------------------+--------------------------+----------------------------+
| North | ``axi_*``,             | ``axi_clk``              | 1,250 ps                   |
|       | ``axi_rst_n`` included |                          |                            |
+-------+------------------------+--------------------------+----------------------------+
| North | ``rst_n``,             | ``clk``                  | 625 ps                     |
|       | ``clk_phase``          |                          |                            |
+-------+------------------------+--------------------------+----------------------------+
| North | ``scan_*``             | ``clk`` (func, bist,     | 625 ps, and 5,000 ps in    |
|       |                        | jtag), ``scan_clk``      | shift                      |
|       |                        | (shift)                  |                            |
+-------+------------------------+--------------------------+----------------------------+
| North | ``jtag_tms``,          | ``tck``, rising edge     | 20,000 ps                  |
|       | ``jtag_tdi``           |                          |                            |
+-------+------------------------+--------------------------+----------------------------+
| North | ``jtag_tdo``,          | ``tck``, falling edge    | 20,000 ps, counted from    |
|       | ``jtag_tdo_en``        |                          | the fall                   |
+-------+------------------------+--------------------------+----------------------------+
| North | ``jtag_trst_n``        | none, asynchronous       | 0 ps. The block bounds its |
|       |                        |                          | own path to the TAP flops  |
|       |                        |                          | to 20 ns.                  |
+-------+------------------------+--------------------------+----------------------------+

The chip side of ``jtag_tdo`` and ``jtag_tdo_en`` is given in section 5.1.

3. Resets
=========

Each reset is active low and may be asserted at any time. Every flip-flop
outside the TAP has a synchronous reset behind a two-stage synchronizer, so
``clk`` must run and ``clk_phase`` must toggle for the whole of each
``rst_n`` and ``axi_rst_n`` pulse. The block's registers are reset from the
third rising edge of their clock after the pin falls, and leave reset at the
third rising edge after it rises. The following table gives each reset's
minimum length, its effect and what the chip must do with it.

+-----------------+----------------+---------------------------------+--------------------------------+
| Reset           | Minimum        | Effect                          | Chip                           |
+=================+================+=================================+================================+
| ``rst_n``       | 8 ``clk``      | Clears the core: lanes,         | Resets L2's side of the RFO,   |
|                 | cycles (10 ns) | entries, credits, fill, drain,  | fill, drain and recall         |
|                 |                | MBIST with its result, status   | channels for this block with   |
|                 |                | and counters. Configuration     | the same signal, and ignores   |
|                 |                | registers are kept. AXI accepts | the block's link outputs while |
|                 |                | nothing.                        | it is low.                     |
+-----------------+----------------+---------------------------------+--------------------------------+
| ``axi_rst_n``   | 4 ``axi_clk``  | Clears the AXI slave and sets   | Asserted with the fabric's     |
|                 | cycles (10 ns) | the configuration registers to  | reset of this port.            |
|                 |                | their reset values. The core    |                                |
|                 |                | goes on.                        |                                |
+-----------------+----------------+---------------------------------+--------------------------------+
| ``jtag_trst_n`` | 1 ``tck``      | Resets the TAP asynchronously   | Low at power-up and during     |
|                 | period (40 ns) | to Test-Logic-Reset and clears  | scan test.                     |
|                 |                | ``RUN``. A BIST run that has    |                                |
|                 |                | been requested goes on to its   |                                |
|                 |                | end.                            |                                |
+-----------------+----------------+---------------------------------+--------------------------------+

``rst_n`` and ``axi_rst_n`` may be released in either order. The first element
and the first fill can be accepted at the fourth rising edge of ``clk`` after
``rst_n`` rises, and the first AXI transfer at the third rising edge of
``axi_clk`` after the later of ``rst_n`` and ``axi_rst_n`` rises.
``rfo_active`` goes high at the third rising edge of ``clk`` after ``rst_n``
rises, and L2 sends its initial credits once it has sampled it high. The edges
are given in the interface document, section 4.

``jtag_trst_n`` reaches the TAP's flip-flops without a synchronizer, as IEEE
1149.1 allows. The chip releases it with ``jtag_tms`` high, so that the TAP
stays in Test-Logic-Reset and a release near an edge of ``jtag_tck`` changes
no TAP register.

An AXI transfer in progress when ``rst_n`` or ``axi_rst_n`` is asserted is
abandoned without a response. The fabric must therefore have no transfer to
the block outstanding when either reset is asserted, or must end that transfer
itself. A configuration write abandoned by ``rst_n`` may or may not have
changed its register. ``rst_n`` also clears the BIST result, so the result of
a run must be read from the TAP before ``rst_n`` is asserted.

4. L2 and L1 link
=================

The RFO, fill, recall and credit channels connect to L2. Drain beats go to L2
when ``drain_dest`` is 0 (a fully written line) and to L1 when it is 1, with
``drain_mask`` selecting the written bytes. The chip's side of the link must
keep the following rules. The outcome of every meeting of two requests on the
link is given in the interface document, section 5.2.

- **Credits.** The credit counter is zero after reset. L2 returns its initial
  credits only after it has sampled ``rfo_active`` high, since credits that
  arrive while the core is in reset are lost. Each cycle with ``rfo_credit``
  high returns one credit, and the counter holds at most 63. L2 returns a
  credit when it takes an RFO into its own queue. Returning it only at the
  fill was not checked in the protocol model.
- **RFO.** ``rfo_valid`` is high for one cycle with ``rfo_line`` and
  ``rfo_id``, and has no ready. Every RFO is backed by a credit, so L2 must
  take each one.
- **Fill.** A fill is sent only for an entry in Wait, that is for an
  ``rfo_id`` whose RFO L2 has taken and not yet filled, and never while a
  recall of that entry is open. ``fill_valid``, with ``fill_id`` and
  ``fill_data``, is held until ``fill_ready`` is high. A fill for any other
  entry is dropped and sets ``FILL_ERROR``. ``fill_ready`` is low in reset,
  in the cycle after each accepted fill and while BIST runs.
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
- **Recall.** L2 recalls a line that another buffer waits for, since two
  buffers that allocate two lines in crossed order deadlock without it. It
  names the entry of the latest RFO that it has taken with that identifier,
  at most one recall per cycle, from the cycle after that entry's fill was
  accepted. L2 recalls a line only through the identifier of its latest RFO
  of that line from this block, and an acknowledge with
  ``rfo_recall_drain`` = 0 releases the line only if L2 has taken no later
  RFO of that line from this block. The block answers two cycles after
  sampling the recall with one pulse of ``rfo_recall_ack``. With
  ``rfo_recall_drain`` = 0 the entry holds no ownership, keeps its written
  bytes and will send a new RFO for its line,
  and L2 must first write every drain beat of that line that it has already
  received. With ``rfo_recall_drain`` = 1 the line is on its way in a drain
  beat, and L2 takes it back through that beat. Where an acknowledge and an
  RFO reach L2 at one edge, L2 takes the acknowledge first.
- **Reset.** L2's side of the link is reset with ``rst_n``. L2 then releases
  every line that the block owns and drops the RFOs, fills, recalls and drain
  beats of this block that it still holds.
- **BIST.** L2 keeps serving fills, grants and credits at all times. The
  block lowers ``fill_ready`` and ``drain_req`` itself while the March test
  runs (section 5.2).

5. JTAG
=======

5.1 TDO timing
--------------

``jtag_tdo`` and ``jtag_tdo_en`` are launched on the falling edge of
``jtag_tck`` and must be valid before the next rising edge, where the next
device samples them. The block's own delay is given in the following table.
It is counted from the mean arrival of ``tck`` at the TAP's registers, as
every port budget is, and was derived from the output slacks of run 006's
sign-off timing in jtag mode, with extracted parasitics. The insertion delay
of the TAP's clock tree from the ``jtag_tck`` pin comes on top and is carried
in the Liberty view.

+------------------+---------------+-----------------+----------------------------+
| Output           | Latest at SS  | Earliest at FF  | Run 006 slacks             |
+==================+===============+=================+============================+
| ``jtag_tdo``     | 178 ps        | 77 ps           | setup 19.782 ns at SS,     |
|                  |               |                 | hold 69 ps at FF           |
+------------------+---------------+-----------------+----------------------------+
| ``jtag_tdo_en``  | 147 ps        | 64 ps           | setup 19.813 ns at SS,     |
|                  |               |                 | hold 56 ps at FF           |
+------------------+---------------+-----------------+----------------------------+

The chip has the rest of the half period, 20 ns less the block's delay and
its TAP clock insertion, for its wiring and the next device's setup.
``jtag_tdo_en`` is high in Shift-DR and Shift-IR. The block has no
three-state output, so the chip's TDO driver or chain multiplexer uses it.

5.2 Memory BIST
---------------

MBIST is run from the TAP with ``clk`` at 800 MHz, ``rst_n`` high and
``scan_mode`` low. The instruction codes and register fields are those of
the interface document, section 3.4. The following table gives the sequence.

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

The request stops the element lanes within a few ``clk`` cycles, but the
March test starts only when every entry has drained. The running bit of
``BIST_STATUS`` (and bit 17 of ``STATUS``) is high from the request on, so it
does not mark the start of the March test, and L2 must keep serving the link
throughout (section 4). While the March test runs, ``fill_ready`` and
``drain_req`` are low. With the entry queue empty, a run takes about 1,690
``clk`` cycles (2.1 us) from the request to done (Koto-WCB specification,
section 7). When it ends, the block resumes with an empty entry queue. The
status fields are stable while ``done`` is high.

``rst_n`` aborts a BIST request or run and clears the result. A ``RUN`` that
rises during an ``rst_n`` reset, or stays at 1 through it, starts nothing, so
``RUN`` must be written 0 and then 1 once the core has left reset. A TAP reset
clears ``RUN`` but lets a requested or running BIST go on to its end.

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

7. Power and supply
===================

7.1 Bumps
---------

The block's supply pins are its M9 straps, 21 ``VDD`` and 22 ``VSS`` straps
1.7 um wide on a 5.556 um pitch for each rail, over the whole core height
(run 018). The grid and the drop figures assume the chip's bumps on a 50 um
pitch for each rail, with ``VDD`` bumps at (25 + 50i, 25 + 50j) um and
``VSS`` bumps at (50 + 50i, 50 + 50j) um from the lower left corner of the
die. Each bump is taken as a pad of 16 by 16 um that feeds every M9 strap of
its rail below it. On the die of runs 006, 016 and 018 this puts 8 ``VDD``
and 6 ``VSS`` bumps on the block. The chip's bump map must confirm these
positions, since the drop figures hold only for them.

7.2 IR drop
-----------

The specification's limit of 3% of the supply on each rail is this block's
share of the static drop, from its bump pads to its cells, with ideal supplies
at the pads. The drops of the levels add, so the chip's budget for each rail
must hold the block's share, and the chip's own levels (package, bumps and
any chip grid above the pads) get only what remains of that budget. The
following table gives the block's figures from the sign-off of release run
016, at the typical corner (0.7 V), and those of run 006 with the grid
before it was rebuilt. Both add the specification's 2.5 mW of each macro to
its own Liberty power, so they bound the specification's case from above.

+----------+-------------+------------------+------------------+
| Rail     | Limit       | Run 016          | Run 006          |
+==========+=============+==================+==================+
| ``VDD``  | 3% (21 mV)  | 1.89% (13.3 mV)  | 4.42% (31.0 mV)  |
+----------+-------------+------------------+------------------+
| ``VSS``  | 3% (21 mV)  | 1.56% (10.9 mV)  | 4.22% (29.5 mV)  |
+----------+-------------+------------------+------------------+

The block meets its share on the layout of run 016.

7.3 Power
---------

Sign-off of run 006 gave 78.9 mW at 800 MHz at the typical corner, in
functional mode, on the final netlist with extracted parasitics. The activity
came from the bench's workload run (``+test=workload``) simulated on that
netlist over 1,422 ns. It writes 500 new lines, each fully written by two
beats of four elements in distinct columns, with one beat every cycle. The L2
model answers every RFO after exactly 2 x ``ENTRIES`` - 5 = 43 cycles and
grants every drain request at once. The run sustains 4.0 elements and 0.5 new
lines per cycle, so a fill arrives and a line drains to L2 every second cycle.
Since every line is fully written, the fills write no macro column. The
figure is averaged over the whole run, which also holds the start of the
stream and its drain at the end.

The drop target is set at four-lane merging with a drain every cycle and a
fill every second cycle. The block cannot sustain a drain every cycle, since
new lines arrive at most every second cycle, so the workload above is its
sustained maximum.

The following table gives the parts of the figure.

+--------------------------------+------------+------------------------------------------+
| Part                           | Power (mW) | Source                                   |
+================================+============+==========================================+
| Clock network                  | 5.3        | Liberty at TT                            |
+--------------------------------+------------+------------------------------------------+
| Flip-flops and latches         | 8.2        | Liberty at TT                            |
+--------------------------------+------------+------------------------------------------+
| Combinational cells            | 9.6        | Liberty at TT                            |
+--------------------------------+------------+------------------------------------------+
| Eight macros, from their view  | 35.8       | the macro's typical view at this         |
|                                |            | activity, about 4.47 mW each             |
+--------------------------------+------------+------------------------------------------+
| Eight macros, estimate         | 20.0       | 2.5 mW for each macro, added by sign-off |
|                                |            | on top of their view                     |
+--------------------------------+------------+------------------------------------------+
| Total                          | 78.9       | of which 1.1 mW leakage                  |
+--------------------------------+------------+------------------------------------------+

The figure is about 3.4 W/mm2 over the die. Power was judged only at the
typical corner.

The specification takes 2.5 mW for each macro as its estimate. Sign-off adds
those 2.5 mW to the power that the macro's own typical view gives at the
workload's activity, so each macro counts at about 6.97 mW. The power figure
above, and the IR drop of section 7.2, which is computed at that power, are
therefore upper bounds of the specification's case.

8. Hand-off views
=================

The repository's Makefile builds the views in the following table from the
final layout (``make views``). The views listed were built from the final
database of run 018, second ECO, and the view check of ``make views`` loaded
each of them in the tool that uses it without a failure. They have not been
compared with that layout's sign-off figures.

+-----------------------+----------------------------------------------------------------+
| View and file         | Content                                                        |
+=======================+================================================================+
| GDS, ``wcb.gds``      | Final layout. The macros are references to an empty cell,      |
|                       | since the kit ships no layout for them, and the chip merges    |
|                       | their layout.                                                  |
+-----------------------+----------------------------------------------------------------+
| LEF, ``wcb.lef``      | Abstract of 124.794 by 187.380 um: 1,841 signal pins by edge   |
|                       | on M4 and M6 (west and east) and M5 and M7 (north), supply     |
|                       | pins ``VDD`` and ``VSS`` on the M9 straps, and every layer     |
|                       | that holds a shape (M1 to M9 and the threshold implants)       |
|                       | obstructed over the block.                                     |
+-----------------------+----------------------------------------------------------------+
| Liberty,              | Timing model at the slow, typical and fast corners, each       |
| ``wcb_SS.lib``,       | corner timed on its own with the functional constraints but    |
| ``wcb_TT.lib``,       | without their input drive, so that the chip's own drivers are  |
| ``wcb_FF.lib``        | not counted twice.                                             |
+-----------------------+----------------------------------------------------------------+
| Netlist, ``wcb.v``,   | Final Verilog netlist with scan chains, lockup latches and the |
| ``wcb_physical.v``    | clock tree (67,601 instances with the macros), and the same    |
|                       | with the 92,754 tap, decap and filler cells.                   |
+-----------------------+----------------------------------------------------------------+
| SPEF, ``wcb_SS.spef``,| Parasitics of the final layout. The kit's extraction rules     |
| ``wcb_TT.spef``,      | hold one corner, so the three files have the same wire         |
| ``wcb_FF.spef``       | parasitics.                                                    |
+-----------------------+----------------------------------------------------------------+
| SDC, ``wcb_func.sdc``,| The constraints of the four modes (func, bist, shift, jtag),   |
| ``wcb_bist.sdc``,     | written flat from the final database. The implementation       |
| ``wcb_shift.sdc``,    | flow's own constraints, with ``scan_en`` free, stay in the     |
| ``wcb_jtag.sdc``      | repository's ``constraints/`` folder.                          |
+-----------------------+----------------------------------------------------------------+

9. Estimates
============

The macros (``fakeregfile_64x64``) have one timing and power view, at the
typical corner, and no layout. The figures in the following table rest on
that view and are estimates.

+--------------------------+---------------------------------------------------------+
| Figure                   | How it rests on the macro view                          |
+==========================+=========================================================+
| Timing inside the block  | The macro's typical delays, setup and hold (50 ps) are  |
| at SS and FF             | used at every corner with a derate of 10% early and     |
|                          | late. The macro write and read paths, the drain read    |
|                          | into the drain buffer and the MBIST compare depend on   |
|                          | them, and so does the macro clock lead set against the  |
|                          | macro's hold.                                           |
+--------------------------+---------------------------------------------------------+
| Liberty views            | No arc at the block's ports passes through a macro,     |
|                          | since every macro pin is registered inside the block.   |
|                          | The views carry a note that the timing closure behind   |
|                          | them rests on the macro's typical view.                 |
+--------------------------+---------------------------------------------------------+
| Power                    | 55.8 mW of the 78.9 mW is macro power from the typical  |
|                          | view plus the 2.5 mW estimate for each macro, so the    |
|                          | power and IR figures bound the specification's case     |
|                          | from above.                                             |
+--------------------------+---------------------------------------------------------+
| IR drop                  | The drop is computed at that power, and its worst point |
|                          | is at a macro.                                          |
+--------------------------+---------------------------------------------------------+

The BIST runs of the bench (``+test=bist_pass`` and ``+test=bist_fault``)
pass on the synthesized and final netlists of run 006, each from three random
start states and from all ones. They use the project's behavioural model of
the macro, so they do not cover the at-speed test of a real macro.
