.. ============================================================================
.. interface.rst    Koto-WCB ports, registers and ordering
.. ============================================================================

=====================================
Koto-WCB interface
=====================================

1. Ports
========

Every port of ``wcb`` is a scalar or a packed vector. Lane ``i`` of a lane bus
occupies the bits ``[W*i+W-1:W*i]`` for a field of width ``W``. The ports are
given in the following table, by edge of the block.

=====================  =====  =====  ============  =====================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  =====================================
``clk``                in     1      -             core clock, 800 MHz
``rst_n``              in     1      ``clk``       core and L2 link reset, active low
``clk_phase``          in     1      ``clk``       high in the core cycle that ends at
                                                   the AXI fabric clock's rising edge
``elem_valid``         in     4      ``clk``       lane element valid
``elem_ready``         out    4      ``clk``       lane ready; the four bits are equal
``elem_addr``          in     192    ``clk``       byte address 47:0 of each lane
``elem_data``          in     256    ``clk``       64-bit data of each lane
``elem_be``            in     32     ``clk``       byte enables of each lane
``rfo_valid``          out    1      ``clk``       RFO request
``rfo_line``           out    42     ``clk``       line address 47:6
``rfo_id``             out    6      ``clk``       entry identifier
``rfo_credit``         in     1      ``clk``       one credit returned per cycle high
``rfo_active``         out    1      ``clk``       credit counter counts
``rfo_recall_valid``   in     1      ``clk``       recall request
``rfo_recall_id``      in     6      ``clk``       entry recalled
``rfo_recall_ack``     out    1      ``clk``       recall answered
``rfo_recall_drain``   out    1      ``clk``       the entry was closed or free
``fill_valid``         in     1      ``clk``       fill beat valid
``fill_ready``         out    1      ``clk``       fill accepted
``fill_id``            in     6      ``clk``       entry identifier of the fill
``fill_data``          in     512    ``clk``       line data, byte ``b`` at bits
                                                   ``8b+7:8b``
``drain_req``          out    1      ``clk``       a line is waiting to drain
``drain_grant``        in     1      ``clk``       grant, one line per cycle high
``drain_valid``        out    1      ``clk``       drain beat valid
``drain_line``         out    42     ``clk``       line address 47:6
``drain_data``         out    512    ``clk``       line data
``drain_mask``         out    64     ``clk``       bytes written by elements
``drain_dest``         out    1      ``clk``       0 L2 (full line), 1 L1
``drain_done``         in     1      ``clk``       oldest open beat written
``axi_rst_n``          in     1      ``axi_clk``   AXI reset, active low
``axi_aw*``            -      -      ``axi_clk``   ``awvalid``, ``awready``,
                                                   ``awaddr[11:0]``
``axi_w*``             -      -      ``axi_clk``   ``wvalid``, ``wready``,
                                                   ``wdata[31:0]``, ``wstrb[3:0]``
``axi_b*``             -      -      ``axi_clk``   ``bvalid``, ``bready``,
                                                   ``bresp[1:0]``
``axi_ar*``            -      -      ``axi_clk``   ``arvalid``, ``arready``,
                                                   ``araddr[11:0]``
``axi_r*``             -      -      ``axi_clk``   ``rvalid``, ``rready``,
                                                   ``rdata[31:0]``, ``rresp[1:0]``
``jtag_tck``           in     1      -             test clock, 25 MHz
``jtag_tms``           in     1      ``tck``       test mode select
``jtag_tdi``           in     1      ``tck``       test data in
``jtag_tdo``           out    1      ``tck``       test data out, falling edge
``jtag_tdo_en``        out    1      ``tck``       TDO driven
``jtag_trst_n``        in     1      ``tck``       TAP reset, active low
``scan_in``            in     16     ``scan_clk``  chain inputs
``scan_out``           out    16     ``scan_clk``  chain outputs
``scan_en``            in     1      ``scan_clk``  shift enable
``scan_mode``          in     1      -             test mode, static
=====================  =====  =====  ============  =====================================

2. Handshakes
=============

A transfer on a valid/ready pair takes place at a rising edge where both are
high. ``rfo_valid``, ``drain_valid``, ``rfo_recall_ack``, ``rfo_credit``,
``drain_grant``, ``drain_done`` and ``rfo_recall_valid`` are one-cycle events
with no ready. ``drain_grant`` counts only while ``drain_req`` is high, and a
grant in any other cycle is ignored. An element with ``elem_be`` = 0 is
accepted and changes nothing.

3. Ordering
===========

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Two lanes of one beat, one line, distinct   Both merge in the same cycle into
columns                                     one entry.
Two lanes of one beat, same column          Split in lane order; the higher
                                            lane is written later and wins on
                                            common bytes.
Two lanes of one beat miss on one line      One entry is allocated for both.
Later beat and earlier beat, same bytes     The later beat wins.
Lane and fill in one column, same cycle     The fill writes first; the lane's
                                            group waits one cycle. Bytes the
                                            lane wrote are never taken from
                                            the fill.
Two fills in consecutive cycles             Not possible: ``fill_ready`` is
                                            low in the cycle after a fill.
Merge into a line whose entry is closed     Allocates a new entry. Its RFO is
                                            issued only after ``drain_done``
                                            of the older beat of that line.
Merge in the cycle the head is closed       Merged into the closed entry, and
                                            drained with it.
Fill and drain of one entry                 A fill is for a Wait entry, which
                                            cannot be closed, so they never
                                            meet.
Recall and close of one entry, same edge    The recall wins; the entry stays
                                            open.
Recall and merge of one entry               Both take effect; written bytes
                                            are kept.
Credit return and RFO in one cycle          The counter adds one and takes
                                            one.
Reset during a transfer                     See section 4.
==========================================  ==================================

4. Reset during a transfer
==========================

When ``rst_n`` is asserted, every element accepted but not drained is lost,
and so are the RFOs, fills and drain beats in flight on the L2 link, whose L2
side is reset with it. No port accepts a transfer while the logic behind it
is in reset: ``elem_ready`` and ``fill_ready`` are low, and ``drain_req``,
``drain_valid``, ``rfo_valid`` and ``rfo_recall_ack`` are low. Credits count
from zero after the reset. An AXI transfer in progress when ``rst_n`` or
``axi_rst_n`` is asserted is abandoned: the slave drops ``bvalid`` and
``rvalid`` and accepts nothing until both resets have ended. A TAP reset ends
any TAP scan and leaves the core and AXI untouched.
