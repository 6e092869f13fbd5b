.. ============================================================================
.. 006_first_full_pass.rst    First full pass to GDS and the whole sign-off
.. ============================================================================

==========================================================
Run 006: scan enable buffered, first full pass and sign-off
==========================================================

The trial netlist of run 001 (ENTRIES 24, RTL of commit 867c4d6) was placed
again from the floorplan of run 003 and taken through the clock tree, global
and detailed routing, fill and GDS with the flow of commit 8a4b9c0, then
judged by ``make signoff`` (``signoff run signoff/wcb.toml`` with all its
checks in all four modes, and the project's own scripts). Placement ran at 8
threads, the back-end stages at 14, sign-off three sessions at a time.

Cause found on the way
======================

A detailed route of the run 005 database finished its iterations with no
violation and then spent over 25 minutes of one thread in check_antennas.
A debugger on the process showed the antenna checker inside one net, and a
fanout query on the database found it: ``scan_en_buffered``, the scan enable
after its port buffer, was one net of 9,168 pins. The flow had repaired
against the functional SDC, whose case analysis holds ``scan_en`` at 0, so
repair_design took the net as a constant and never buffered it, and hold
repair never saw the shift paths. That route was stopped before it was
saved.

The flow now repairs against ``constraints/wcb_flow.sdc``, the functional
constraints with ``scan_en`` free. A first placement with it timed
``scan_en`` against the 1.25 ns core clock and found 9,711 setup misses on
scan-enable pins (-645 ps); since ``scan_en`` changes only between shift and
capture, a scan_clk period apart, the flow bounds it by 5 ns instead
(set_max_delay, in the flow's mode only). Sign-off still judges the four
modes from their own files.

Stages
======

Placement: -117.2 ps at SS before repair, +1.6 ps after, with ideal clocks.
The floorplan check passes (9,153 scan flops, 63 TAP flops).

Clock tree (flow/cts.tcl of commit df3392e): branch latencies at SS 470.6
to 545.5 ps against a target of 510.2 ps. Macro leads at the fast corner
after the lead loop (ps)::

  column        0     1     2     3     4     5     6     7
  round 0    78.6  76.9  76.5  62.4  64.0  75.7  63.3  59.1
  final      39.6  38.0  37.5  36.0  39.7  38.8  39.0  34.8

All eight lie in the band of 40 +/- 8 ps (three did not in run 005). Hold
repair inserted 7,746 buffers (8,653 in run 005). The stage's two-corner
session then read setup +10.5 ps and hold -124.9 ps; the hold figure is the
artefact of the generated AXI clock described in run 005.

Global route: no overflow, 799 mm; setup -33.0 ps at SS (TNS -1.7 ns) with
global-route parasitics (-87.9 ps in run 005).

Detailed route: 44 minutes at 14 threads, peak 27.5 GB; violations by
iteration 25,928, 5,292, 4,691, 165, 12, 0. 663 mm of wire and 849,235
vias. check_antennas: no violation (the kit's LEF has no antenna rules).

Finish: 88,710 fill and decap cells, GDS written with the macro as an empty
cell (the kit has no layout for it).

The routed layout is ``runs/layout.png``.

Sign-off
========

``make signoff`` ran ``signoff run signoff/wcb.toml -j 3 --record -D
flow=flow4`` on the final database (the run's stages were made in the folder
build/flow4 with the same targets as ``make``), then the project's own
scripts. Verdicts of signoff 1.6d:

- Passed (24): lock, design, bench (16 of 16 runs), coverage, mutants (two
  survivors, as in the README), gatesim (24 of 24), size, equiv, rtl (both
  compared with scan_en = 0), structure, crossings, placement, macros, grid,
  routing, power (78.9 mW), drc (the deck on 50 of the die's 247 windows),
  lvs (traced: the kit has no LVS deck), corners, parasitics, sdc,
  constrained, exceptions, goals.
- Not applicable (6): frozen (nothing frozen), antenna (the kit has no
  antenna rules), rebuilt (no committed view), levels (no hardened
  sub-block), faults (no project fault listed), record (this run wrote
  runs/signoff.csv with --record).
- Failed (4): slack, electrical, clocks and ir, below.

The verdict line::

  SIGNOFF FAIL wcb (not signed off): 24 passed; failed: ir, slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending was written from these failures after the run.

Timing at the signed-off corners, worst slack (ps), with extracted
parasitics and one corner a session:

======  ==========  =========  =========  =========
Mode    Setup SS    Hold SS    Hold TT    Hold FF
======  ==========  =========  =========  =========
func    -92.3       -7.0       -1.2       -5.1
bist    -92.3       -7.0       -1.2       -5.1
shift   met         -7.1       -0.5       -5.1
jtag    -92.3       -7.0       -1.2       -5.1
======  ==========  =========  =========  =========

In func, bist and jtag, 3,080 of 19,525 endpoints miss setup at SS, by
67.8 ns in all. The worst path runs from the fill write address
(u_fill.fill_waddr) through about 35 gates into an entry's mask register;
a BUFx3 (place10533) drives 15 loads on it with 206 ps of delay and is one
of the pins over the slew limit. With global-route parasitics the flow read
-33.0 ps; no repair ran after routing, since the ECO stage has not run on
this design. The hold misses are a few endpoints in each mode: scan_in ports
and shift paths into SI pins, by at most 7.1 ps, where the flow kept a margin
of 10 ps with estimated parasitics.

Electrical: 35 pins over Liberty's 320 ps slew limit at SS (worst 347 ps), 12
at TT, 30 at FF, in every mode. IR drop: 4.42% on VDD and 4.22% on VSS
against 3%, worst at the macro of column 4 (101.8, 24.7 um).

Project's own scripts
=====================

These ran on the same final database (build/flow4/results/6_final.odb) with
the commands of the ``signoff`` recipe:

- check_chains: 15 chains of 572 cells and one of 573, 9,153 of 9,153 flops
  outside the TAP, 5 lockup latches: pass.
- scan_report: rewrote doc/scan.rst and the chain file from the database.
- scan_shift_sim.sh through every chain: SHIFT PASS.
- reset_x_sim.sh on the run's synthesised netlist: 845 checks, 0 unknown,
  RESET X PASS. The recipe of this run called it without a netlist, so it
  took build/flow's older one; commit 96d1dc3 passes the run's netlist, and
  the figure here is from the run's own netlist.
- design_report: 70,401 placed instances without fill (66,639 standard
  cells, 3,754 taps, 8 macros) and 88,710 fill and decap cells; utilization
  51.2% of the core; SLVT 810 cells, 1.2%: pass.
- clock_report, every mode at SS, TT and FF: clk insertion delay at SS in
  func 376.8 to 511.9 ps (mean 473.0, spread 135.1 ps), axi_clk 451.3 to
  456.9 ps; worst clock-pin slew 103.6 ps at SS and 92.4 ps at FF. At TT the
  script's limit of 60 ps is broken by 94 clock pins (worst 92.2 ps, at the
  leaf buffers of the lane and east branches and of the drain slot gate), so
  the report fails there.

Clock slew at the registers (sign-off's clocks check): 70.3 ps at TT against
60 ps, 14 of 9,221 register clock pins, worst at u_mbist.mismatch[184], in
every mode; SS and FF pass. The cause has not been analysed: the flow loads
only the SS and FF libraries, so no step of it looks at TT.

Not run for this record: the ECO stage, the hand-off views (``make views``)
and a ``make signoff`` from a clean checkout.
