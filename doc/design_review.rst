.. ============================================================================
.. design_review.rst    Koto-WCB faults found in the plan and their fixes
.. ============================================================================

=====================================
Koto-WCB design review
=====================================

1. Review
=========

Before design work, a review of the plan worked concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the block's own hazards. Only
faults that could be shown with a failing case were kept. The plan was fixed
for each of them, and no requirement was eased. The fixed plan was then
worked through again for the L2 protocol, the boundaries between clocks and
resets, and test coverage, which gave findings R15 to R20.

Each finding gives the failing case, its severity, the fix as it now stands
in the specification or the floorplan document, and the test or run that
covers it. A serious finding breaks a requirement or loses data, and a minor
one removes a margin. The bench runs are named by their ``+test`` argument, and
section numbers without a document name are those of the specification. The
status column is filled in as the runs are made.

2. Findings on the plan
=======================

The findings R1 to R14 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 27 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the macro clock pins 40 ps behind the column port registers, each
       macro input needs 98 ps of data delay at the fast corner (50 ps hold,
       40 ps skew, 8 ps uncertainty) against a clock-to-output of 30 to 40 ps.
       All 1,136 inputs miss hold by about 60 ps, which would take some 6,000
       delay cells.
     - Serious
     - The macro clock pins lead the column port registers by about 40 ps
       (floorplan, section 5.4). Write setup keeps about 1 ns.
     - Hold at the macro pins after the clock tree, fast corner (sign-off
       timing). Hold buffers on macro input nets (run record).
     - run 003: four macros trail their column port registers at FF; hold open
   * - R2
     - A beat looked up in the cycle of the drain grant, with four lanes in one
       column or behind two fills in a row, writes its last element after the
       planned read of the head's row. Waiting for it puts the line at the east
       output register 7 to 9 cycles after the grant, over the limit of 6.
     - Serious
     - The head is closed, read into a two-line drain buffer once its writes
       have landed, and freed. Only then is ``drain_req`` raised, and the line
       leaves one cycle after the grant (specification, section 2.4). See
       section 4.
     - ``test=conflicts`` with fills around the head's drain, and
       ``FIGURE drain_latency_cycles``. Pipeline model.
     - passed (f664458)
   * - R3
     - A fill stalled every merge even when it wrote no column. Lines written
       in two beats (columns 0 to 3, then 4 to 7) then took three cycles each,
       2.67 elements and 0.33 new lines per cycle.
     - Serious
     - A fill takes the write ports only of the columns it writes, and an
       empty fill mask stalls nothing (2.3). A column conflict is two writes
       to one write port in a cycle (2.1).
     - ``test=hit_stream`` and ``test=workload``, with
       ``FIGURE merge_elements_per_cycle`` and
       ``FIGURE new_lines_per_cycle``.
     - passed (f664458)
   * - R4
     - An entry is also held for the block's own cycles, so ``ENTRIES``
       entries cannot cover a round trip of 2 x ``ENTRIES`` cycles at one new
       line every two cycles. With 32 entries the rate was 0.43 to 0.46 lines
       per cycle, and no value of ``ENTRIES`` reached 0.5.
     - Serious
     - The entry is freed once its tag and mask are copied to the drain side.
       The round trip is read as the entry lifetime, so the L2 round trip covered is
       2 x ``ENTRIES`` - 5 (2.6).
     - ``test=workload`` with L2 answering after 2 x ``ENTRIES`` - 5 cycles
       (``FIGURE new_lines_per_cycle`` at least 0.5).
       ``test=long_round_trip`` for the stated fall in rate.
     - passed (f664458)
   * - R5
     - With one allocation per cycle, a beat of four new lines in columns 0
       to 3 merges lane 3 at E0+7.
     - Serious
     - Up to four entries are allocated per lookup, one for each distinct
       missing line, and their RFOs leave one per cycle in allocation order
       (2.2, 2.5).
     - ``test=new_lines`` with ``FIGURE merge_latency_cycles``.
     - passed (f664458)
   * - R6
     - With a fill every second cycle about half of the elements meet a fill
       at their write port, and the planned pipeline then wrote them in the
       fifth cycle.
     - Serious
     - Steer and column port register form one stage, so a merge is written
       at E3 and at E4 after a fill. Lane conflicts are split before lookup,
       so the write pipeline stalls only for a fill (2.1, 2.7). See section 4.
     - ``FIGURE merge_latency_cycles`` over every run, ``test=conflicts`` and
       ``test=workload``.
     - passed (f664458), worst 4 cycles
   * - R7
     - The AXI clock had no phase at the boundary, so an input with 1,250 ps
       of outside delay could arrive on the capture edge. A divider held by
       ``rst_n`` either stopped ``axi_clk`` in mid-transfer or let it run at
       800 MHz and sample a held ``awvalid`` twice.
     - Serious
     - ``clk_phase`` from the chip's divider enables the AXI clock gate, so
       ``axi_clk`` keeps the fabric's phase and runs through every reset of
       the block (5.1).
     - ``test=resets`` (``rst_n`` pulsed during AXI traffic, access in the
       first AXI cycle after it) and ``test=axi``. Func-mode timing of the
       ``axi_`` ports.
     - bench passed (f664458); sign-off timing open
   * - R8
     - A reset of the core alone left L2's side running. Stale fills for
       reused entry ids were taken as new lines, stale credit returns
       overflowed or starved the counter, and a grant during the reset was
       lost.
     - Serious
     - ``rst_n`` is the reset of the whole L2 link. Credits count from zero,
       L2 returns its initial credits afterwards, and ``fill_ready`` and
       ``drain_req`` are low in reset (2.5, 5.2, interface section 4).
     - ``test=resets`` with the L2 model reset alike and an element in the
       first cycle after. Message model, which includes the reset.
     - passed (f664458)
   * - R9
     - An element accepted in the cycle before BIST started allocated an
       entry and sent an RFO, was then overwritten by March C-, and its fill
       arrived during BIST.
     - Serious
     - BIST starts only once ``elem_ready`` has been low and the buffer is
       empty. ``fill_ready`` and ``drain_req`` stay low while it runs, and
       the entry queue is empty after it (7).
     - ``test=bist_pass``, started from the TAP during traffic, with every
       earlier element drained and checked.
     - passed (f664458)
   * - R10
     - 8,200 scan flops alone take 3,000 um2, so the cells are 7,000 to
       7,500 um2 rather than 6,000. A 45 um entry-array band would then be
       about 52% full before repair and the clock tree, the densest band of a
       wire-bound design.
     - Serious
     - The core is sized from the first synthesis at 46%, and the entry array
       takes the width that the other bands leave (floorplan, section 1).
     - Utilization by band from the first placement (run record).
     - run 002: entry array 49%, not below average
   * - R11
     - At about 1.6 to 1.75 W/mm2, with 20 mW in the macro field, a single
       feed point per bump gives 2.7 to 3% of static drop against the limit
       of 3%.
     - Minor
     - Bumps are modelled as pad footprints on the M9 straps, and the M8 and
       M9 straps are about 1.6 um wide (floorplan, section 4).
     - ``signoff run signoff/wcb.toml --only ir``, with the bump model
       stated.
     - not yet run
   * - R12
     - The lookup-loop estimate left out the miss reduction, the allocation
       prefix and the clock-gate enable, and took the scan flop's
       clock-to-output too low (85 to 95 ps at real slew and load). The
       corrected loop is 720 to 740 ps, still inside 1,250 ps.
     - Minor
     - Figures corrected (floorplan, section 6.1).
     - Func-mode setup at the slow corner after placement and in sign-off
       timing.
     - run 003: met at placement after repair
   * - R13
     - The plan routed lane data over the macros on M5 to M7. M5 and M7 are
       vertical and M1 to M4 are obstructed, so only M6 crosses, about 437
       tracks per macro row, and facing stacks put some 1,100 bits over one
       stack.
     - Minor
     - The stacks stand back to back and face outward, which halves the
       crossing. The gaps between macro rows are free of cells, and the
       tracks are counted (floorplan, section 2.3).
     - Global-route congestion map of the macro field (run record).
     - not yet run
   * - R14
     - ``jtag_tdo`` changes on the falling edge of ``tck``, so an output delay
       of half the period against the rising edge leaves no time at all.
     - Minor
     - The budget counts from the falling launch edge, with TDO valid before
       the next rising edge. The constraint states the reason, and the
       integration notes give the block's own TDO delay.
     - Jtag-mode timing of ``jtag_tdo``.
     - not yet run

3. Findings on the protocol and boundaries
==========================================

The findings R15 to R20 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 27 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R15
     - Two cores each own the line at the head of the other's queue. Owned
       lines drain in allocation order, so neither head can drain, and L2 has
       no way to take a line back. Both buffers deadlock.
     - Serious
     - L2 can recall an owned entry. The entry gives up its ownership and
       filled bytes, keeps its written bytes and requests the line again
       (3.3).
     - ``test=recall``. Message model with two buffers.
     - passed (f664458); message model passed
   * - R16
     - An element for a line whose entry is closed allocates a new entry.
       Its RFO can reach L2 before the older entry's drain beat is written,
       and the fill then returns stale data.
     - Serious
     - L2 acknowledges each drain beat with ``drain_done`` once it is
       written. The RFO of a line with an open drain beat waits for that
       acknowledgement (2.4, 2.5).
     - ``test=ordering``. Message model.
     - passed (f664458); message model passed
   * - R17
     - With a skid buffer for each lane, a lane that stalls keeps its
       element while the other lanes move on, so elements of a later beat
       can be looked up before elements of an earlier one. The order between
       beats is lost.
     - Serious
     - One skid buffer holds whole beats behind one common ready, and the
       four ``elem_ready`` bits are equal (2.1).
     - ``test=ordering``.
     - passed (f664458)
   * - R18
     - L2 can return its initial credits while the block is still leaving
       reset. The credits are dropped, no RFO is ever issued and the block
       stops.
     - Serious
     - ``rfo_active`` goes high when the credit counter counts, and L2
       returns its initial credits only after it has sampled it high (2.5).
     - ``test=ordering`` and ``test=resets``.
     - passed (f664458)
   * - R19
     - The meaning of ``clk_phase`` was not stated. Its natural reading, high
       in the cycle that starts at the fabric clock's edge, puts ``axi_clk``
       half a period away from the fabric clock, so every AXI path is timed
       against the wrong edge.
     - Serious
     - ``clk_phase`` is high in the core cycle that ends at the fabric
       clock's rising edge, and ``axi_clk`` rises with the fabric clock
       (5.1).
     - ``test=axi``.
     - passed (f664458)
   * - R20
     - A write-mask pin stuck at enabled writes its bit with every write.
       March C- writes whole words, so it never sees the fault, and scan does
       not reach inside the macro.
     - Serious
     - A mask test follows March C-, writing single bytes over an all-zero
       and then an all-one background and reading the whole word back (7).
     - ``test=bist_fault`` with a planted mask fault.
     - passed (f664458)

4. Cases found while writing the specification
==============================================

Two fixes left a case open, and the specification now covers both.

- R2: a merge looked up at the close edge C and held at its column port by a
  fill is written at C+3. The head's row is therefore read at the first edge,
  C+3 or later, after which no write for the entry is left in the write
  pipeline (section 2.4).
- R6: two fills in consecutive cycles that both write an element's column
  would hold it for two cycles. ``fill_ready`` is low in the cycle after each
  accepted fill, so a merge waits at most one cycle (section 2.3).

5. Review of the fill change
============================

The fill's column decision was taken out of the lookup loop after the first
full pass, because the slack report of run 006 showed the loop's worst paths
starting at the fill input register. The changed specification was reviewed
as the plan was, by working cases through it, and the findings R21 to R23
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 27 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R21
     - Setup at SS missed by 92.3 ps in run 006 on paths from the fill input
       register through the entry decode, the byte-valid mask select, the
       fill's column use and the write stall into the entry array's masks and
       tags. The path crossed the block twice in one cycle and entered the
       lookup loop, which must start at the west input registers.
     - Serious
     - The fill's entry is decoded and checked against Wait into a one-hot
       register at the acceptance edge F, and the stall and the entry state
       use only registers (2.3).
     - Sign-off setup at SS; ``test=fill_hazard``.
     - open (runs/010)
   * - R22
     - With the column use reduced from the port's ``fill_id`` at F, the path
       from the ``fill_id`` and ``fill_valid`` pins through the decode, every
       entry's column reduction and the OR over 24 entries to the column-use
       register spans 185 to 310 um within the 530 ps that the 680 ps input
       delay leaves, and was estimated to miss setup at SS by 20 to 90 ps.
     - Serious
     - Only the decode and the Wait check lie between the pins and the
       one-hot register. The column use is reduced from that register and
       registered at F+1, the stall is taken at F+2 and the fill written into
       the macros at F+3, with k = 5 and every latency unchanged (2.3).
     - Placed setup at SS from ``fill_id`` and ``fill_valid``;
       ``test=fill_hazard``.
     - open (runs/010)
   * - R23
     - After the change an empty fill mask can still stall a group for one
       cycle (a column completed by the merges between the column decision
       and the byte mask), which row R3 and the floorplan document's
       timing of the fill path did not say.
     - Minor
     - The specification states the one-cycle stall of such a column and
       its write with an empty byte mask (2.3); row R3 stands for a fill whose
       entry is whole before its column decision.
     - ``test=fill_hazard``.
     - open

6. Faults found after release 1.1
=================================

The following faults of release 1.1 were shown with failing cases after its
sign-off, and the RTL or constraints were repaired as given in the
following table. The repairs are not laid out in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 27 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R25
     - Under drain back pressure the head closed while both lines of the
       drain buffer were taken, so an element for its line looked up while
       it waited allocated a second entry (a second RFO, fill and partial
       beat to L1), and a recall of it was answered ``rfo_recall_drain`` = 1.
     - Minor
     - The head closes only if the drain side can take it at the next edge
       (2.4), so it stays open to merges and recalls while it waits.
     - ``test=ordering`` and ``test=recall`` (the close against a full drain
       buffer); the bench's throughput figures.
     - bench passes; not laid out
   * - R26
     - The March test read row i+1 at the edge that wrote row i, so a
       word-line short or coupling fault between neighbouring rows passed.
     - Serious
     - Each read-then-write element reads a row and writes it in the next
       cycle (7); the test takes 1,682 cycles.
     - ``test=bist_fault`` (shorts and coupling faults up and down, exact
       length and write schedule); production test ``bist_tap_short_up`` and
       ``bist_tap_couple_down``.
     - bench passes; not laid out
   * - R27
     - A Capture-DR of ``BIST_STATUS`` just after ``rst_n`` cleared a failed
       run read done with a passing result, since the TAP passed the fields
       while its synchronized done was still 1.
     - Serious
     - The TAP loads the fields at the rise of its synchronized done and
       shows done only after four edges of it (TAP description, section 3.4).
     - ``test=resets`` and ``test=bist_fault`` (reads around the clear and at
       the fifth and sixth ``jtag_tck`` edges after done); crossings check.
     - bench passes; not laid out
   * - R28
     - Shift mode held ``scan_en`` at 1 by case analysis, so its budget and
       the capture paths were timed at no sign-off corner.
     - Minor
     - Shift mode holds only ``scan_mode`` (5.3).
     - Sign-off timing of shift mode at SS, TT and FF.
     - not laid out
