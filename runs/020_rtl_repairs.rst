.. ============================================================================
.. 020_rtl_repairs.rst    Head close, March order, BIST status and scan_en repairs
.. ============================================================================

==================================================================
Run 020: RTL and constraint repairs, first build
==================================================================

Run 020 builds the block from the RTL and constraints of commit 7b040bc,
which mend four faults of release 1.1: the head closed under drain back
pressure, the March test read a row at the edge that wrote the row before
it, ``BIST_STATUS`` could show a passing result just after ``rst_n``, and
``scan_en`` was held by case analysis in every sign-off mode. The flow is
the release 1.2 flow unchanged. The build ran in a clean clone with
nothing reused, at the pinned thread counts.

1. Head close under drain back pressure
=======================================

``wcb_drain`` closed the head as soon as a drain rule held, and took the
drain buffer's room into account only when it freed the closed entry. Under
back pressure the head therefore sat closed for several cycles. An element
for its line looked up then missed and allocated a second entry, which
waited for the first beat's ``drain_done``, sent its own RFO, took a fill
and drained as a second, partly written beat to L1, and a recall of the
closed head was answered ``rfo_recall_drain`` = 1.

The close now also needs room. A first version closed only if at most one
line would be on the drain side after the edge, the freed and leaving lines
counted. It cost one cycle per back-pressured head, and the bench's workload
run failed::

    BENCH FAIL edge 1359: merge rate 3.200 elements per cycle, below 4.0,
    after: FIGURE new_lines_per_cycle 0.400

The rule that stands allows the close with two lines left if a grant is
sampled at the same edge, since one of them then leaves at the next edge,
where the closed head is freed. Every head is thus freed at the same edge as
before, and the bench figures are unchanged (4 elements and 0.5 new lines
per cycle, merge latency 3, drain latency 1, long round trip 0.273).
Specification 2.4 states the rule. The protocol models already closed the
head only with room in the drain buffer, so they did not change.

2. March C- row order
=====================

``wcb_mbist`` issued each read-then-write element's read of row i+1 and
write of row i in the same cycle, so the read reached the macro at the edge
of that write and never saw a disturbance of row i+1 by it. A word-line
short or a coupling fault between neighbouring rows passed; two rows apart
it was found. Each such element now reads a row and writes it in the next
cycle, so the next row's read follows the write. The test takes 1,682
cycles against 1,430, and done is set 1,685 edges after the first write
(1,433 before), as the bench measured on the repaired RTL and the old one.

3. BIST status across rst_n
===========================

``wcb_mbist`` clears done and the result fields at the same ``clk`` edge,
while the TAP passed the fields whenever its synchronized done was 1, which
stays 1 for up to two ``jtag_tck`` edges after the clear. A Capture-DR in
that window read done with a passing result that no run produced. The TAP
now loads the fields into a ``jtag_tck`` register at the rise of the
synchronized done and shows done only once the synchronized done has been 1
at four edges in a row, so the core's done was still 1 one edge after the
load. The crossings check passes on the placed netlist with the crossing's
new reason (11 of 11 items, 2,327 s at two workers).

4. scan_en in shift mode
========================

Shift mode held ``scan_en`` at 1, so its budget of half the scan period
and the capture paths timed nothing at sign-off. Shift mode now holds only
``scan_mode`` at 1. The flow's own constraints already leave ``scan_en``
free; the hold and clock fix stages time the sign-off modes and so now see
it too.

On run 020's database after the tree's slow-corner repair, at FF on
placement estimates, shift mode with the old setting found no path from
``scan_en``, and with the new one it times every scan flop's ``SE`` pin (a
scratch session of OpenSTA beside the flow, before the fast corner's hold
repair)::

    old:  == from scan_en
          No paths found.
    new:  u_entry_array.g_entry[0].mask_q[43]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
          212.00  203.67   -8.32 (VIOLATED)

The flow's own constraints give ``scan_en`` the same minimum input delay,
so the tree's hold repair already covers these pins. After the tree's
fast-corner repair the same session reads ``scan_en`` at +53.9 ps of hold
at FF at its worst ``SE`` pin, and shift mode's worst hold, -4.2 ps, is at
column 5's macro inputs, as in func mode (-4.2 ps, the same pins): those are
left to the timing ECO's macro lead step. Sign-off's figures come from the
final layout's extraction, which this run has not reached.

5. Tests
========

The bench's new cases (commit c82769a) each fail on the RTL before the
repair and pass after it: the close against a full drain buffer (15 errors
before), the four neighbouring-row faults (BIST passed before) and the
status read around the clear (6 errors before). The production test has two
BIST runs with a short and a coupling fault between rows 10 and 11; on run
020's placed netlist both log the victim row, and the existing BIST runs
pass beside them.

Before the new cases, the mutation test of the repaired RTL (``make test``,
four workers) passed with two survivors: ``u_tap.done_history[1]`` stuck at
1 and ``has_trail`` stuck at 1 in the read-then-write decode. Each makes a
change that only an exact latency shows (done two ``jtag_tck`` edges early,
the read-only element twice as long). The bench now checks that done is set
exactly 1,685 edges after the first March write, with every macro write at
its fixed edge, and places a Capture-DR of ``BIST_STATUS`` at the fifth and
sixth ``jtag_tck`` edges after the core's done (commit 84701b1). On copies
of the RTL with each survivor applied by hand the checks fail::

    BIST_STATUS 0x1db73 captured at tck edge T4 after the core's done,
    expected 0x00000: done reads 1 from a capture at T5, with fail at
    macro 6, row 45, bit 29
    BIST done at edge 7853, 1748 edges after the first March C- write at
    edge 6105, expected 1685

``make test`` at commit 84701b1 then passed with no survivor: bench 16 of
16, coverage 3 of 3, mutants 2 of 2.

6. Build
========

============================  ===========================================
Stage                         Figure
============================  ===========================================
Synthesis                     56,835 cells, 9,729.0 um2
Floorplan                     utilization 46.2% (release 1.1: 46.0%)
Placement                     setup +94.0 ps, hold +11.0 ps (ideal clocks)
Clock tree, after repair      setup +50.4 ps, hold +19.8 ps; 1,804 hold
                              buffers reported (6,649 cells) for 6,504
                              endpoints (worst -110.8 ps)
Global route                  setup +5.1 ps, hold -7.1 ps, overflow 0 on
                              every layer, 856,333 um of wire
Detailed route                no violation, 715,577 um of wire, 4 h 46 min
============================  ===========================================

The figures at the tree and global route are the flow's own, on placement
and global-route estimates with both corners loaded, against the flow's
constraints. Run 019's second build, from release 1.1's placement, gave
+23.4 ps and -10.8 ps at global route with 817,436 um of wire, and its
tree's hold repair stopped at the 10% cap (6,295 buffers). Here the tree's
fast-corner hold repair met its target with 1,804 buffers but took 2 hours
(04:18 to 06:19, against 32 minutes in run 019); the cause of either
difference was not looked into. The worst setup endpoints at global route
are the lane input's spare data registers (``spare_data[42]``, +5.1 ps);
their start points were not read. The new close term from ``drain_grant``
to ``u_drain.idle_count`` had +44.0 ps at SS on the placement estimate
after the tree's slow-corner step (a scratch session beside the flow).

The first detailed route started at 06:32 at 8 threads, beside a CI run
of commit 11bea8a. Its iteration 0 ended with 27,830 violations in 1 hour
6.7 minutes (8 h 37 min of CPU, peak 24.7 GB), against 26,404 in 25.9
minutes (3 h 22 min of CPU) in run 019's third build. At that rate it could
not end within the time set for it, so it was stopped at 08:10, early in iteration
1, and wrote no database.

The second detailed route ran from the same global route database
(``make route`` in the same clone, at commit c5d2bf4, whose changes to
7b040bc are documents, bench and scripts that no flow stage reads), from
09:35 at 8 threads with nothing else of the project's running. It ended
at 14:26 with no violation and no antenna violation, 715,577 um of wire,
in 4 hours 46 minutes (36 h 0 min of CPU, peak 27.7 GB):

=========  ==========  ===============  ===========================
Iteration  Violations  Time             Run 019, third build
=========  ==========  ===============  ===========================
0          27,830      61.4 min         26,404 in 25.9 min
1          5,488       100.9 min        5,034 in 41.3 min
2          4,527       67.3 min         4,026 in 32.7 min
3          125         39.6 min         159 in 21.6 min
4          8           9.2 min          10 in 4.4 min
5 to 7     1, 1, 0     7.6 min          1, 1, 0 in 3.5 min
=========  ==========  ===============  ===========================

Iteration 0 took 61.4 minutes alone against 66.7 beside CI, and its
progress lines (violations at each tenth) repeat the first attempt's, so
the machine's load was not the cause: every iteration costs 2.0 to 2.6
times run 019's for a similar count. Run 019's routed database was not
kept, so the two layouts could not be compared; what was read of run
020's global route database (a scratch script of 10 um bins, cells'
centres, fill and tap cells left out) is this:

- The fast corner's hold repair after the tree reported 1,804 hold
  buffers inserted; the database holds 6,649 cells named ``hold*`` (6,645
  HB4xp67 and 4 BUFx2), none of them before that step. Whether run 019's
  6,295 counts the same way was not checked.
- 3,376 of those cells lie east of the macro columns (x above 108 um),
  with the drain and fill logic and the L2 side's port buffers. Of the 19
  bins from x = 110 to 120 um, 14 are at 72 to 87% cell area with 1,399 to
  1,537 signal pins each; 100 of the 189 bins outside the macros are at 50
  to 60%.
- The densest bins by pins are in the entry array (1,590 to 1,640 pins,
  48 to 69% cell area).

The crowded strip east of the macros is the likeliest place of the
router's extra work, and of the tree's slower hold repair, but neither was
measured per region; no change was made to the flow for it.

7. Timing ECO
=============

``make eco`` ran on the routed database in the same clone. Its first
steps ran from 14:29 to 15:07 beside nothing else; its route step was
stopped at 15:08 so that nothing ran beside CI, and ``make eco`` was
started again at 16:37 in the same build (``make -n eco`` listed the route
step first, so the earlier steps' results were kept). The figures are the
flow's own, against the flow's constraints, from
``build/flow/logs/5_3_eco_*.log``:

- Macro lead step: 14 clock pin drivers resized, 2 delay buffers put
  ahead of macro clock pins.
- Fast step: hold at FF from -2.7 ps (436 endpoints) to +10.0 ps, with
  508 hold buffers; 524 cells changed.
- Slow step: setup at SS -34.6 ps on the route's extraction (TNS -2.72 ns,
  371 endpoints; run 019's third build: -25.4 ps, -1.23 ns) and 10 slew
  misses of up to 19.2 ps; its repair resized 78 cells and swapped 2, 553
  cells changed since the route in all.
- Route step, 16:37 to 19:23 at 8 threads: 1,135 nets routed (1,124
  changed, 11 with a wire point on a gcell line over their own pin), 537
  kept wires changed, 66,411 of 68,350 signal nets unchanged; 716,015 um
  of wire; 2 h 36 min, 16 h 0 min of CPU, peak 16.8 GB.

=========  ==========  =========
Iteration  Violations  Time
=========  ==========  =========
0          2,114       42.4 min
1          557         40.9 min
2          530         39.4 min
3          1           33.0 min
4          0           0.4 min
=========  ==========  =========

Run 019's ECO routes took 1 h 08 min to 1 h 54 min, in full iterations of
16 to 19 minutes, so the iterations here cost about twice as much, as in
the route stage (section 6).

The checks on the ECO's own extraction of the repaired database, with the
12 mode checks (mode and corner each in a run of its own):

======  ===================  ==================  ===========================
Mode    Setup SS / TT / FF   Hold SS / TT / FF   Slew and capacitance misses
======  ===================  ==================  ===========================
func    +8.7 / +180.7 /      +32.1 / +21.2 /     0
        +264.3 ps            +9.4 ps
bist    as func              as func             0
jtag    as func              as func             0
shift   +987.5 / +1,072.4 /  +32.2 / +21.2 /     0
        +1,122.2 ps          +9.4 ps
======  ===================  ==================  ===========================

Shift mode now times ``scan_en`` (section 4). Its worst setup at SS,
+987.5 ps, is a crossing's path delay bound into ``u_tap.u_running_sync``;
in the ``scan_clk`` group the worst setup is +2,800.2 ps, at scan enable
pins of ``u_mbist.mismatch`` registers, and the worst hold +32.2 ps, at
scan inputs.

8. Hold fix and clock fix
=========================

The hold fix stage (``make hold``, 19:40 to 19:56) timed every mode at SS,
TT and FF on the ECO's database and extraction and found no endpoint under
its 4 ps target (worst hold +9.4 ps at FF, setup +8.7 ps at SS), so it
wrote the ECO's database as ``5_hold.odb`` after no fix.

The clock fix stage (``make clock_fix``) started at 19:58 and stopped in
its split step: run 020's tree gives each trunk tap 27 loads, where release
1.2's gave 28, and the step took only counts that its four groups divide.
Commit e4416b5 makes the groups' sizes differ by at most one, with the same
groups as before where the count divides, and the stage started again at
20:16 in the same build, after a fast-forward of the clone that changed no
input of an earlier stage (``make -n hold`` and ``make -n eco`` had nothing
to do):

- Split: the taps' 27 loads each in groups of 6, 7, 7 and 7, each behind a
  BUFx16f, and the fill data gate's driver copied (16 loads, 8 each); 9
  cells and 15 nets changed.
- Macro lead: leads at FF after the split of 36.4 to 49.8 ps; no delay
  cell taken out, 4 delay buffers put ahead of macro clock pins, which
  brought every lead into 36 to 44 ps on the step's own estimate; 23 nets
  to route.
- Route: from 20:26, 21 changed nets and 7 on a gcell line over their own
  pin, 68,288 wires kept. Iteration 0 took 39.4 minutes (3 h 53 min of
  CPU) and left 529 violations, against 42.4 minutes (4 h 29 min of CPU)
  for the ECO's iteration 0 with 1,135 nets, so an iteration's cost here
  follows the design's size, not the count of changed nets. Iteration 1
  took 39.8 minutes and left 448 violations.

The ECO's route needed a third and a fourth iteration of 33 to 39 minutes
after its second (section 7), which would have taken this route past the
time set for it. It was stopped at 21:51, as iteration 2 began, so that
nothing of the project's runs beside CI; it wrote no database, and the
stage has to be run again from its start (about 2 h 40 min at these rates,
its hold timing included).

8.1 Sign-off on the hold fix's layout
-------------------------------------

The stage's third run started at 01:20 with the same inputs as the second.
Beside it, the hold fix's database was finished into a folder of its own
(``make finish FINISH_FROM=5_hold.odb`` with
``BACKEND_RESULTS=build/flowh/results``, 01:23 to 01:25) and judged by a
partial sign-off run (``signoff run signoff/wcb.toml -D flow=flowh -j 4
--only slack,clocks,electrical,placement,size``, from 01:26) and by the
project's clock report on that run's parasitics:

- placement 4 of 4, size 2 of 2 (49,677 cells against the ceiling of
  100,000), electrical 25 of 25 and slack 84 of 84 passed. Sign-off's slack
  equals the flow's own checks of section 7 to 0.1 ps: setup +8.7, +180.7
  and +264.3 ps at SS, TT and FF in func, bist and jtag and +987.5 ps at SS
  in shift; hold +32.1, +21.2 and +9.4 ps (shift +32.2 ps at SS).
- The clocks group was stopped unfinished at 04:08, when its timing audits
  had run for about 2 h 40 min beside the routes. It gave no result.
- The clock report failed at SS in every mode: 36 clock tree pins over 60
  ps, the worst 66.3 ps at ``clk_feed_east_4/A``. 29 are loads of the two
  trunk taps and 7 are loads of the fill data gate's part 1 driver
  ``clkbuf_0_u_fill.u_data_gate.u_cell_part_1_gclk`` (61.3 to 63.2 ps). At
  TT and FF it passed (worst 58.5 and 59.2 ps).

The clock fix stage copied only the part 2 driver, whose loads were over
the limit in release 1.2, so its layout would have failed the clock report
on part 1's loads. The third run was stopped at 02:22 in its route's second
iteration (its first again left 529 violations in 40.6 minutes), and commit
531c720 copies both parts' drivers.

A probe on a scratch copy of the finished database swapped the taps and
both fill drivers from LVT to SLVT, which has the same cell outline and
pins, and timed the clock report again. At SS 7 tap loads were still over
60 ps (60.3 to 62.4 ps), so the swap alone does not meet the limit and was
not taken into the flow.

8.2 Routing the neighbours again
--------------------------------

Commit 531c720 also routed again every kept net with a wire in a gcell of a
changed net's guides, so that the router would not wait for its fourth
iteration to move them. The fourth run of the stage (02:24, ``make
clock_fix`` at 531c720) split 10 cells and 18 nets as planned and put 4
delay buffers ahead of macro clock pins, but the guide search added 1,246
nets to the 26 changed ones. The route of 1,272 nets was worse than the
route of the changed nets alone:

==============================  ==============================  ===========================
Route                           Violations after iterations      Time of the route
                                0, 1, 2, 3
==============================  ==============================  ===========================
Changed nets and neighbours     4,569, 911, 811, 20 (0 at 6)    4 h 31 min, 20 h 31 min CPU
Changed nets only (trial A2)    552, 446, 402, 0                2 h 56 min, 15 h 39 min CPU
==============================  ==============================  ===========================

Trial A2 ran the same split and lead steps without the neighbour search, by
hand in a folder of its own, from 04:09. Commit de987ac takes the search
out again; the stage's script is then the one trial A2 ran.

8.3 Hold fix after the split
----------------------------

Trial A2's lead step put a BUFx3 ahead of three macro clock drivers whose
lead at FF was over the band's upper half of 44 ps: column 1's ``wclk``
(45.2 to 36.4 ps), column 3's ``wclk`` and ``rclk`` (49.8 to 40.4 ps and
47.9 to 38.4 ps) and column 7's ``wclk`` (46.2 to 36.5 ps). The stage's
hold timing on the routed extraction then found hold missed at FF at 4
inputs of column 1's macro, in every mode:

::

    hold_fix: round 0: 172 endpoints under 4 ps, 16 with hold missed
      paths_func_FF: 266.69111363730735 -0.5943856518086932 43 4
      paths_func_SS: 3.5659253327935403 26.3206123563009 0 0
    Hold fix: 43 delay cells on 43 pins

The worst is ``wdata_in[56]`` at -0.59 ps, behind an INVx1 from its column
port register, and setup at SS was +3.6 ps. The fix put one BUFx2 on each
of the 43 macro inputs under the 4 ps target (40 on column 1, 3 on column
7). Each macro input's driver is already LVT, the slowest threshold in the
flow's libraries, so no swap could add the delay without new wires.

The trial's hold route had started at 07:28 when the machine's processes
were stopped. It was run again from the fix's own database (``fix.odb``
and its net list, written at 07:28), with the rest of ``flow/hold_fix.sh``
from its route step, from 14:41 at 14 threads, the count that commit
de987ac sets for this route (the fix step itself had run at 8). The route
ended with no violation after 2 h 27 min (15 h 10 min of CPU, peak 22.3
GB), 716,177 um of wire:

=========  ==========  =========
Iteration  Violations  Time
=========  ==========  =========
0          309         40.2 min
1          268         43.2 min
2          268         35.8 min
3          0           27.7 min
=========  ==========  =========

Each iteration took as long as at 8 threads, so the higher count gained
nothing; it stays in the flow because it built this layout. The stage's
timing of every mode on the route's extraction then found 4 endpoints
under 4 ps and no hold miss, and wrote ``5_clock.odb`` at 17:25:

::

    hold_fix: round 1: 4 endpoints under 4 ps, 0 with hold missed
      paths_func_FF: 265.8658848631035 3.5952352206436444 1 0
      paths_func_SS: 3.5970115774830447 29.190483363805697 0 0

8.4 Final layout
----------------

The trial's results were copied into the clone's build at commit 52635ee,
whose clock fix script and recipe are the ones the trial ran, and ``make -n
clock_fix`` had nothing to do. ``make finish`` (17:31 to 17:34) wrote the
final database and GDS. The following runs judged it:

================================================  ==========================================
Run                                               Result
================================================  ==========================================
Partial sign-off with ``--record`` on size,        placement 4 of 4, size 2 of 2, power,
placement, routing, power, slack and goals         slack 84 of 84 and routing pass; goals
(17:34 to 17:59, four workers)                     ERROR only on the four bench figures,
                                                   which a partial run does not measure;
                                                   ``runs/signoff.csv`` renewed
Project's own checks (17:34 to 17:50)             scan shift 0 mismatches in 4,118 bits
                                                   over 832 cycles; chain check passes (16
                                                   chains of 575 or 576, 9,210 of 9,210
                                                   flops, 5 lockups); four-state reset 845
                                                   checks, 0 unknown; production test 24 of
                                                   24; clock gating passes on 9,313 clock
                                                   pins; design report SLVT 2.0%
Hand-off views and pictures (``make views``,       ``VIEWS PASS``; ``runs/020_layout.png``
``make pictures``, 18:00 to 18:14)
Project's clock report on the record run's        pass in every mode at SS, TT and FF:
parasitics (17:59 to 18:43)                        worst clock pin slew 57.5, 55.9 and 56.9
                                                   ps, no branch pair over the skew target,
                                                   macro leads at FF 34.9 to 45.8 ps
Partial sign-off on structure, grid, crossings,    all 12 groups pass: crossings 11 of 11,
equiv, lvs, macros, parasitics, electrical,        equivalence 6 of 6, electrical 25 of
corners, gatesim, drc and ir (17:59 to 18:44,      25, IR drop 1.83% on VDD and 1.33% on
four workers)                                      VSS, gate-level bench 24 of 24, LVS and
                                                   DRC
Partial sign-off on rtl (19:32 to 20:15, four     6 of 6 pass, with ``scan_en`` = 0
workers)                                           (scan outputs not compared)
================================================  ==========================================

Sign-off's timing of the final layout:

======  ===================  ==================
Mode    Setup SS / TT / FF   Hold SS / TT / FF
======  ===================  ==================
func    +3.6 / +182.5 /      +29.2 / +14.3 /
        +265.9 ps            +3.6 ps
bist    as func              as func
jtag    as func              as func
shift   +987.5 / +1,072.4 /  as func
        +1,122.2 ps
======  ===================  ==================

The worst setup at SS is the lookup loop, ``lane_line[80]`` to
``g_entry[17].tag_q[1]``, 5.1 ps less than on the hold fix's layout: the
split makes the tap stage faster, which clocks the loop's registers at
other times; the path was not taken apart further. The worst hold at FF is
at ``g_column[1]``'s ``wdata_in[39]``, one of the inputs behind the lead
buffer of section 8.3. Power is 82.86 mW at TT, the design area 10,122.7
um2 and the final database holds 71,060 placed instances (53.6% of the
core with taps and macros).

The tree's own targets, read on this layout, stand in ``signoff/pending``
(keys ``clock_tree:*``, the project's own). ``scripts/tree_stages.tcl`` on
the record run's SS parasitics gives branch means of 306.6 to 311.9 ps and
the latest sink at 343.2 ps (``u_drain.drain_data[8]``, behind the drain
output gate), against the 330 ps target; the bist branch's latest is 330.7
ps and the others' under 330 ps. ``scripts/tree_loss_report.tcl`` on the
build's placement, tree and global route databases gives a mean setup
loss from placement to the tree of 82.2 ps over the 200 worst endpoints
(43.3 ps derate, 33.7 ps hold buffers on the paths) against the target of
40 ps. Its hold classes show no endpoint still failing after the tree's
hold repair, which met its target here (section 6), so the pending row on
that repair stopping at its cap, written for trial 019t, was taken out.

9. Second build of the final layout
===================================

The build folder of run 020c was lost with its machine. ``make finish``
was started again at 01:02 in a clean clone of commit a7f9d2b, whose flow
and inputs equal those of section 8.4, on a new machine of the same kind
with nothing reused. Every stage up to global routing gave section 6's
figures exactly (excerpts of the logs in ``runs/020r_build.txt``):

============================  =====================================  ========
Stage                         Figure (equal to section 6)            Ended
============================  =====================================  ========
Synthesis                     56,835 cells, 9,729.0 um2              01:22
Floorplan                     utilization 46.2%                      01:23
Placement                     setup +94.0 ps, hold +11.0 ps          01:42
Clock tree, after repair      setup +50.4 ps, hold +19.8 ps; 1,804   03:42
                              hold buffers for 6,504 endpoints
                              (worst -110.8 ps)
Global route                  setup +5.1 ps, hold -7.1 ps, overflow  03:54
                              0, 856,333 um of wire
============================  =====================================  ========

Synthesis took 20 minutes here, against 10 in runs 016 and 018, and the
tree's fast-corner hold repair 1 h 47 min (01:55 to 03:42), against 2 hours
in run 020's first build and 32 minutes in run 019. A slower machine
would account for the doubled route iterations of sections 6 to 8; that
was not measured on one machine against another.

The detailed route was run at 14 threads in place of the flow's 8:
``make finish`` reached the route step at 03:54 and was stopped in the
route's start-up, and ``make route BACKEND_THREADS=14`` started at 03:55
from the same global route database. Its iteration 0 ended with 27,830
violations, the count of section 6 at 8 threads, in 41.9 minutes (8 h 57
min of CPU, peak 26.9 GB) against 61.4, and its iteration 1 with 5,488,
again section 6's count, in 56.2 minutes (peak 30.2 GB) against 100.9.
The route ended at 07:06 with no violation after 3 h 05 min (38 h 06 min
of CPU, peak 30.2 GB), against 4 h 46 min at 8 threads, and every
iteration gave section 6's count:

=========  ==========  ================  ===============
Iteration  Violations  Time, 14 threads  Time, 8 threads
=========  ==========  ================  ===============
0          27,830      41.9 min          61.4 min
1          5,488       56.2 min          100.9 min
2          4,527       44.4 min          67.3 min
3          125         27.3 min          39.6 min
4          8           8.6 min           9.2 min
5 to 7 *   1, 1, 0     6.8 min           7.6 min
=========  ==========  ================  ===============

\* In both columns, the rest of the route's time after iteration 4, with
the router's start-up and the write of the database.

Its wire, 715,577 um, is section 6's as well, so the thread count did not
change the route of this design. The timing ECO's first steps, by ``make
build/flow/results/eco/slow.odb`` at the flow's counts (07:06 to 07:43),
repeated section 7's figures: the fast step's 508 hold buffers (hold +10.0
ps), and before the slow step's repair setup -34.6 ps with a total of
-2.72 ns over 371 endpoints; the step reported 553 cells and 1,126 nets
changed since the route, as in section 7. The ECO's route and the stages
after it were not run in this build: its machine and build folder were
lost before them.

An early sign-off run (``signoff run --early``, six workers, 01:34 to
01:44) on this build's stitched placement passed lock, placement (taps),
exceptions, constrained and sdc, with these figures against
``runs/signoff.csv``, whose audit figures come from release 1.1's whole
run:

======================  ============  ==================
Figure                  Early run     ``runs/signoff.csv``
======================  ============  ==================
``timed_endpoints``     91,120        81,736
``excepted_endpoints``  808           656
``exceptions``          10            11
``max_delays_ns``       21.25         21.25
======================  ============  ==================

An early run counts with ideal clocks and no parasitics, so these are not
the whole run's figures. If the whole run counts alike, the release run's
record check fails on the endpoints, which the repairs move (shift mode
now times ``scan_en`` at every scan flop, and the TAP has a result
register). A partial run with ``--record`` on the four timing audits then
has to renew them on the routed layout before the release run. The same
three audits on the placed database stopped at once (``extraction found
no routed net``), so they need the route's database at the earliest.

10. Third build of the final layout
===================================

Run 020r's build folder was lost with its machine after section 9's ECO
steps. The layout was built a third time (run 020s) on a new machine of
the same kind, with an empty build folder, in the checkout of commit
4f31a6a, whose RTL, constraints, flow and sign-off configuration equal
those of a7f9d2b (the commits between them change run records and the
README only). ``make grt`` ran the stages through global routing at the
flow's 8 threads, from 15:00, and every stage gave section 6's figures
again (excerpts in ``runs/020s_build.txt``):

============================  =====================================  ========
Stage                         Figure (equal to sections 6 and 9)     Ended
============================  =====================================  ========
Synthesis                     56,835 cells, 9,729.0 um2              15:19
Floorplan                     utilization 46.2%                      15:19
Placement                     setup +94.0 ps, hold +11.0 ps          15:41
Clock tree, after repair      setup +50.4 ps, hold +19.8 ps; 1,804   17:26
                              hold buffers for 6,504 endpoints
                              (worst -110.8 ps)
Global route                  setup +5.1 ps, hold -7.1 ps, overflow  17:38
                              0, 856,333 um of wire
============================  =====================================  ========

Synthesis took 19 minutes, and the tree's fast-corner hold repair 1 h 32
min (15:55 to 17:26), against 1 h 47 min in section 9. The detailed route,
``make route BACKEND_THREADS=14`` as in section 9, started at 17:38.
Its first five iterations gave section 6's counts again: 27,830 in 35.4
minutes (7 h 49 min of CPU, peak 26.7 GB), 5,488 in 60.6, 4,527 in 47.7,
125 in 27.7 and 8 in 8.6 (section 9: 41.9, 56.2, 44.4, 27.3 and 8.6
minutes). The route ended at 20:52 with no violation and section 6's
715,577 um of wire (router 3 h 07 min 57 s, 39 h 02 min of CPU, peak 30.3
GB), so three builds have given the same routed layout. The timing ECO's
first steps (``make build/flow/results/eco/slow.odb``, 21:23 to 21:57)
then repeated section 9's figures: the fast step's 508 hold buffers and
553 cells and 1,126 nets changed since the route. The build folder was lost
with its machine after that step, before the ECO's route, and its logs
with it; those two figures are as they were read from the logs at the
time.

Three builds from the same inputs have now given the same figures at
every stage that each reached, so the flow rebuilds this layout from
committed files. Each build, though, needs about 15 hours from an empty
folder to the final layout at the rates of sections 6 to 9 (about 3 h to
global routing, 3 h 05 min of detailed route at 14 threads, about 3 h 30
min for the ECO, 16 minutes of hold fix and about 5 h 25 min for the
clock fix with its hold fix), and the release run about 3 hours more; no
build folder has yet outlived its machine for that long.

11. Fourth build of the final layout
====================================

Run 020s's build folder was lost with its machine as well. The layout was
built a fourth time (run 020t) on a new machine of the same kind, with an
empty build folder, in the checkout of commit 3a91089, whose RTL,
constraints, flow and sign-off configuration equal those of a7f9d2b.
``make grt`` ran the stages through global routing at the flow's 8
threads, from 23:16, and every stage gave section 6's figures again
(excerpts in ``runs/020t_build.txt``):

============================  =====================================  ========
Stage                         Figure (as in sections 6, 9 and 10)    Ended
============================  =====================================  ========
Synthesis                     56,835 cells, 9,729.0 um2              23:35
Floorplan                     utilization 46.2%                      23:35
Placement                     setup +94.0 ps, hold +11.0 ps          23:55
Clock tree, after repair      setup +50.4 ps, hold +19.8 ps; 1,804   01:52
                              hold buffers
Global route                  setup +5.1 ps, hold -7.1 ps, overflow  02:04
                              0, 856,333 um, area 12,058 um2
============================  =====================================  ========

The tree's fast-corner hold repair took 1 h 43 min (00:09 to 01:52).

Before this build could go on, a fault of the flow's make rules was
mended. Each stage depended on the dates of its source files, and a
checkout laid anew gives every file a new date, so a build folder kept
from an earlier checkout would have been built again from synthesis even
where no input had changed. Commit 08a07b7 makes each stage depend on a
checksum of each of its sources (``build/stamps``), which is rewritten only
when the checksum changes. In a clone with every file newly dated and the
results of synthesis to global placement present, ``make place_global`` ran
nothing; after one RTL file was changed it started synthesis; with placeholder
tools in place of Yosys and OpenROAD, ``make synth``, ``floorplan`` and
``place_global`` ran each stage once in an empty folder, nothing on a second
call or after every source was newly dated, and only global placement after
``flow/place.tcl`` was changed, and the CI checks' calls with
``--old-file`` rebuilt nothing. This build had been started at commit
3a91089; its checksums were written by hand from that commit's files and
dated 23:15, before its synthesis began.

The detailed route, ``make route BACKEND_THREADS=14`` as in sections 9 and
10, started at 02:05. Its iteration 0 ended with section 6's 27,830
violations in 38.1 minutes (8 h 09 min of CPU, peak 26.9 GB); a CI run of
commit 08a07b7 started beside it at 02:10 and its synthesis was ended by
the kernel's out-of-memory killer at 02:18 (17.5 GB at its peak, with the
route at about 21 GB), as its higher out-of-memory score provided, and the
route went on. Its iteration 1 ended with section 6's 5,488 violations in 54.9
minutes (12 h 16 min of CPU, peak 30.6 GB). The route was stopped at 03:57,
10 minutes into iteration 2, and wrote no database: the rest of the build
(about 12 hours) could not have ended on this machine, and CI, whose
synthesis needs about 17 GB, cannot run beside the route's 30 GB.

A build of this layout from an empty folder needs about 15 hours (section
10) and its release run about 3 hours more, while a machine of this kind
lasts about 8 hours; the detailed route and the release run alone need
over 6. The release of the repairs can therefore come only from a build
folder that outlives its machine, which none of runs 020c, 020r
and 020s did. With commit 08a07b7 such a folder resumes at its last
finished stage in a new checkout.

12. Not done
============

None of the builds of sections 9 to 11 has reached its final layout, and
the release run (``make signoff SIGNOFF_FLAGS=--release`` in such a build)
has not been run, and
with it the lock, design, bench, coverage and mutants groups on this
commit (which CI runs) and sign-off's four timing audits (the exceptions, clocks,
constrained and sdc groups) on this layout. Release 1.2's release run took
2 h 51 min at four workers, and the clocks group on the hold fix's layout
had not ended after about 2 h 40 min (section 8.1). The audits' figures in
``runs/signoff.csv`` (exceptions, excepted and timed endpoints, the
largest maximum delay) were not renewed by the partial run and are those
of an earlier whole run; the release run's record check compares them
within 2%, and the early run of section 9 suggests that the endpoints
have moved by more.
Until that run ends ``SIGNOFF PASS``, nothing in this record is signed
off, and release 1.1 stays the block to hand off.
