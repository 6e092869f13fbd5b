.. ============================================================================
.. 018_release_1_1.rst    Release 1.1, make signoff from a clean checkout
.. ============================================================================

==========================================
Run 018: release 1.1, make signoff
==========================================

Run 018 is one ``make signoff`` in a fresh clone of main, its ``build/``
linked to an empty folder under /var/cache. Synthesis, floorplan and
placement ran at commit 0ee0f32; the clock tree, global and detailed route
ran at commit daef0de, when the tree-stage fixes below were in. The back end
ran at 8 threads (``BACKEND_THREADS``), and from this run the ECO runs at
the same count (``ECO_THREADS``, 4 in run 016). Sections 1 and 2 give the
fixes made before the run and the trials that chose them.

The build folder of this run was lost with its machine. Run 018 was then
built again from a clean clone of commit ec0a090, in which no stage up to
the detailed route has a changed input, and it repeated every figure of
those stages (section 8.1). Its timing ECO ran with the macro lead step of
section 8.2 (the second ECO), and that final layout is release 1.1.
Sections 4 to 7 give the first ECO and what was read on its layout.

1. Fixes before the run
=======================

1.1 Shift-mode hold on the AXI inputs
-------------------------------------

The AXI registers are on the chains (``u_clock_reset.u_axi_own_reset_sync``
and ``u_axi`` stand in ``doc/wcb_scan_chains.def``), and ``scan_en`` held at
1 does reach their SE pins. The D pin keeps a hold check in shift mode
because the Liberty of ``SDFHx1`` has, beside the two hold arcs of D under
``!SE``, a third one with no condition, which the timer applies whatever SE
holds. Shift mode times the AXI inputs against ``scan_clk``, whose mean
arrival counts every register, while the AXI registers sit behind the AXI
clock gate and were clocked 66 ps after that mean at SS in run 016. The
flow's constraints time the same inputs against ``axi_clk`` alone, so no
stage of the flow saw this check.

The flow's constraints (mode ``flow`` of ``constraints/wcb_common.tcl``) now
add a minimum input delay of 0 from ``clk``'s mean arrival on every AXI
input, which is shift mode's requirement, so the tree's hold repair and the
ECO repair it. On run 016's final database the merged constraints now read
-20.8 ps of hold at SS on these ports.

The ECO now also times each of sign-off's modes at each corner on its own
constraints file (``5_3_eco_mode_MODE_CORNER.log``). A first reading of
shift mode on run 016's final database found no AXI path at all: the kit's
clock gates give the falling arc from CLK to GCLK the condition
``ENA + !ENA * SE``, and where that holds (SE is 1 in shift mode) the timer
drops the gate's unconditional arc, so the gated clocks carry no rising
edge and every register behind a gate is unclocked. Sign-off reads a copy
of that Liberty without the condition; ``flow/liberty.tcl`` makes the same
copy for the ECO's mode checks and the clock report. With it, the ECO's own
timing of shift mode on run 016's final database reads -21.5, -17.5 and
-15.5 ps at SS, TT and FF, the figures that sign-off read.

1.2 Clock tree and clock report
-------------------------------

Run 016's pins over 60 ps at SS were the inputs of leaf buffers driven by
one BUFx12 over 13 to 16 leaf buffers and 40 um (``clkbuf_2_1__f`` of
``u_fill.data_clk``, ``clkbuf_3_5__f`` of the lane branch), and a column 5
flop behind a BUFx6f of the net repair. The tree's estimate put them at 46
to 58 ps against 60.0 to 63.6 ps extracted. The tree step now upsizes every
clock driver whose loads see more than 40 ps at SS, one size a round
(BUFx12 to BUFx16f to BUFx24, smaller buffers to BUFx12). On run 016's
placement it upsized 31 drivers.

The macro clock lead is set by the tree on placement estimates, and
extraction put run 016's leads 7 to 17 ps above them. The ECO's fast step
(``flow/macro_lead.tcl``) now sizes the driver of each macro clock pin on
the routed layout's extraction to bring its lead nearest 40 ps. On run
016's routed layout it took the leads from 32.2 to 49.8 ps to 36.1 to 45.0 ps.

The clock report (``scripts/clock_report.tcl``) had three faults. In shift
mode 3,985 registers behind clock gates read ``-inf``, for the clock gate
reason of section 1.1, and the session stopped on a Tcl domain error; it
now reads the mended Liberty. Registers on the falling edge of ``tck``
were measured on the rising edge, up to 20,116.9 ps; each register is now
measured on its active edge (94.0 to 116.9 ps at SS). The jtag session did
read ``constraints/wcb_jtag.sdc``, whose timing of the clocks is the same
as func's, so its figures are the same. The report now fails where a
branch has no measured register, where no register carries a branch tag,
and where a constraints file of another mode is given. Each of these was
seen to fail on a bad input: ``RESULT func TT fail: no register measured in
branch west`` with the west registers' clock stopped, ``RESULT jtag TT fail:
constraints/wcb_func.sdc holds the constraints of mode func``, and ``RESULT
func TT fail: no register carries a branch tag, so branch skew was not
measured`` on a database copy without tags. On run 016's final layout shift
mode now passes at FF (56.2 ps) and fails at SS on the same 10 slew pins as
func.

1.3 Hold repair and setup
-------------------------

The resizer's hold repair walks a failing path from its start and buffers
the first net that it may change, for every load of that net that fails.
An input port's net has one load, its input buffer, whose hold slack is the
worst of all registers behind the port, so the buffer delayed them all. In
run 014 and trial 017b that put five BUFx2 (134 ps at SS) on ``elem_be[8]``
and ``elem_be[10]`` ahead of the setup-critical lane leaders, whose own hold
needs none; loading the slow corner did not change where the buffers went.
The hold repairs after the tree and in the ECO now keep the input ports'
nets from the resizer (``flow/port_nets.tcl``), so that it buffers the
input buffer's net for the failing loads alone.

1.4 Keep-out
------------

The macro field's keep-out was already a hard placement blockage with its
rows cut. Global placement counts a blockage's area but does not keep cells
out of it, and with the RTL of the RFO wait change it left 8 inverters
0.2 um inside, where CI reads the globally placed database. Placement now
moves every cell that reaches into a hard blockage to the blockage's nearer
side after global placement. On that RTL's placement it moved the 8
inverters; on the current RTL it moved none, and run 018's placed database
is byte for byte run 016's.

1.5 Sign-off time
-----------------

Run 016's func timing audit at SS (``timing/func/SS/audit.log`` and
``audit.tcl``) ran 67 minutes and had not finished. Its commands trace the
timing paths from each of the 1,803 ports, before and after the
exceptions, one port at a time in one thread, and nothing in its log
points at a loop, an unconstrained clock or a report of every path. The
same audit took 16 to 18 minutes a mode in run 007's sign-off, and 12
minutes for func and for bist in a partial sign-off of an earlier ECO
database of the same size (67,311 cells with 8,410 hold buffers, against
run 016's 66,916 and 8,200). Before run 018, the machine being shared was
taken as the cause, and run 018's sign-off was given the machine alone.

Run 018's own audit showed that this was wrong (section 5): alone on the
machine, it traced 0.7 ports a second, and a session of the project's own
that repeats one port's search as the audit makes it, with the same
Liberty, constraints and timer settings, took 1.9 to 2.7 s a port on run
018's final layout against 0.23 s on that earlier ECO layout. The timer
holds the same number of tags on both (41,604 against 41,376) but 25.3
million arrivals against 4.2 million, so each search from a port
propagates six times as many arrivals. The cause is therefore in the
design, not the machine. The extra arrivals sit in the lookup loop: the
D pins of ``u_lane_input.lane_leader[14]``, ``u_rfo_control.wait_seq[0][23]``
and ``u_entry_array.g_entry[3].tag_q[5]`` carry 319, 239 and 274 rising
arrivals at SS on run 018's layout against 5, 4 and 4 on the earlier one,
while a drain data register carries 1 on both. The earlier layout's build
was not recorded, so whether its RTL or its tree differs was not shown,
and what tells those arrivals apart (clock edge, reconvergence point or an
exception's state) is the next thing to read. Section 10 reads it.

2. Trials
=========

The trials repeated the clock tree and global route from run 016's placed
database at 4 threads.

=======================================  ==============  ==============  ==============
Stage                                    Run 016         018a            018c
=======================================  ==============  ==============  ==============
Clock drivers upsized for slew           0               31              31
Clock tree, slow corner alone, WNS       -28.6 ps        +29.2 ps        +29.2 ps
Hold buffers after the tree              6,244 (cap)     6,581 + 6,911   6,253 (cap)
Hold at FF alone after the tree          -47.7 ps        -24.3 ps        -50.9 ps
Global route, setup at SS                -68.2 ps        -16.7 ps        +2.4 ps
Global route, TNS at SS                  -33.2 ns        -0.12 ns        0
=======================================  ==============  ==============  ==============

Trial 018a put the hold delay of every register behind an input port at the
register's own D pin, as far as its setup slack at SS allowed. It took
6,581 buffers at 1,634 registers before the resizer's own 6,911, and the
buffers at a D pin delayed the register's internal paths as well: the worst
path at global route ran from a tag register through three of them into
``u_lane_input.spare_data[105]`` (-16.7 ps). Trial 018b limited that to the
ports that start a path within 150 ps of setup and was stopped, since the
worst path of each lane leader started at another port than the one that
took the hold buffers. Trial 018c kept the port nets from the resizer, as
in section 1.3, and read +2.4 ps at global route with no failing endpoint,
its worst path into ``u_rfo_control.wait_seq[0][23]``. Run 018 repeated
018c exactly to global route.

3. Figures by stage
===================

The following table gives the stage figures of run 018 at SS for setup
and FF for hold, each with its own estimate, against run 016. Run 018's
placed database is byte for byte run 016's, and from the tree to global
route it is byte for byte trial 018c's.

=======================================  ==============  ==============
Stage                                    Run 016         Run 018
=======================================  ==============  ==============
Placement, repaired (110 ps margin)      +110.0 ps       +110.0 ps
Clock drivers upsized for slew           0               31
Clock tree, slow corner alone            -28.6 ps        +29.2 ps
Hold buffers after the tree              6,244 (cap)     6,253 (cap)
Hold at FF after the tree's repair       -47.7 ps        -50.9 ps
Global route, setup at SS                -68.2 ps        +2.4 ps
Global route, TNS at SS                  -33.2 ns        0
Global route overflow                    0               0
Global route wire (um)                   814,962         808,676
Detailed route wire (um), vias           679,509,        674,214,
                                         838,209         831,419
Detailed route violations                0               0
Detailed route time, peak memory         71 min          61 min, 26.5 GB
=======================================  ==============  ==============

3.1 Loss from placement to the tree
-----------------------------------

``scripts/tree_loss_report.tcl`` split the loss of the 200 worst setup
endpoints at SS from placement to the tree (on trial 018c, whose databases
run 018 repeats). The worst endpoint lost 88.1 ps (``fill_valid`` into
``u_fill.fill_onehot[21]``, +110.0 ps placed, +22.9 ps after the tree). The
mean loss was 66.5 ps: 20.4 ps of nominal clock skew, 41.8 ps of the 5%
derate on the clock paths that launch and capture do not share, 9.5 ps of
the launch register's clock-to-output delay and 2.2 ps of hold buffers; 6
of the 200 paths hold a hold buffer. The derate alone is more than the
40 ps that the closure request allows from placement to the tree, and it
comes from the tree's insertion delay of about 500 ps at SS with branches
that part at the root, so the gate was not met. The following lines are
from the report (``runs/018_tree_loss.txt``)::

  stage       wns_ps       tns_ps  failing
  place        110.0          0.0        0
  tree          22.9          0.0        0
  grt            2.4          0.0        0

3.2 Hold buffers by cause
-------------------------

The following table counts the hold buffers after the tree by the endpoint
of the worst hold path through each, at FF.

=============================================  =======  =========  ==============
Class                                          Buffers  Endpoints  Still failing
=============================================  =======  =========  ==============
functional D from input port (``axi_*``)       102      46         22
functional D from input port (``elem_*``)      1,803    616        0
functional D from input port (``fill_*``)      518      518        518
functional D from input port (``jtag_*``)      4        3          0
functional D from input port (``rfo_*``)       6        6          6
functional D from input port (``rst_*``)       3        1          1
functional D from input port (``scan_*``)      1        1          0
functional register to register                1,367    666        36
macro input                                    1,367    570        0
scan SI from ``scan_in``                       12       12         10
scan SI in shift, within a branch              1,070    964        40
=============================================  =======  =========  ==============

The ``elem_*`` inputs took 1,803 buffers against 2,448 in run 014, now
on the input buffers' nets for the failing registers alone. The resizer
stopped at its cap of 10% of the instances with -50.9 ps left at FF, so
hold after the tree is not met; the ECO repairs the rest on extracted
parasitics (section 4).

4. Timing ECO
=============

The ECO ran at commit d51549a. Its first attempt, at commit 21f793e,
stopped in the fast step's legalization with 21 hold buffers that found no
free site within 10 um along the row and 3 um across it, all other cells
being locked; commit d51549a gives those cells a second pass of 40 um and
12 um, which placed all 2,551 changed cells. The following table gives the
ECO's own check, with extracted parasitics and one corner a session,
against the flow's constraints (setup and hold in ps, TNS in ns).

=======  ======================  ===================  ===================
Corner   Figure                  Routed               After the ECO
=======  ======================  ===================  ===================
SS       setup WNS / TNS         -26.6 / -0.77        +4.8 / 0
SS       hold WNS / TNS          -72.6 / -13.37       +23.4 / 0
SS       slew violations         77                   0
TT       setup WNS               +178.7               +178.6
TT       hold WNS / TNS          -58.6 / -12.21       +13.9 / 0
FF       setup WNS               +261.6               +261.5
FF       hold WNS / TNS          -50.6 / -13.10       +6.2 / 0
all      capacitance violations  0                    0
all      route violations        0                    0
=======  ======================  ===================  ===================

The fast step sized the drivers of 15 of the 16 macro clock pins, which
took the leads at FF from 29.6 to 49.0 ps to 33.6 to 43.9 ps on the routed
layout's extraction, and repaired hold on 866 endpoints at FF (the resizer's
line reads 323 hold buffers; 2,551 cells changed in all). The slow step
repaired 30 slew violations (36 buffers, 15 resized) and setup on 287
endpoints by resizing 31 cells, 22 of them to a faster threshold voltage,
which its incremental global routes put at +10.7 ps; it found no hold
violation. The route step routed 4,238 nets again (4,218 changed, 20 with a
wire point on a gcell line over their own pin) with 0 violations, and 489
kept wires changed. The ECO took 75 minutes at 8 threads, 55 of them in its
route, with a peak of 34.5 GB.

Each of sign-off's modes was then timed at each corner on its own
constraints file, with the clock gates' Liberty mended (section 1.1).

=======  =====================  =====================  =====================
Mode     SS setup / hold (ps)   TT setup / hold (ps)   FF setup / hold (ps)
=======  =====================  =====================  =====================
func     +4.8 / +23.4           +178.6 / +13.9         +261.5 / +6.2
bist     +4.8 / +23.4           +178.6 / +13.9         +261.5 / +6.2
shift    +1046.2 / +20.0        +1108.3 / +8.2         +1144.3 / +0.2
jtag     +4.8 / +23.4           +178.6 / +13.9         +261.5 / +6.2
=======  =====================  =====================  =====================

Shift mode meets hold at FF by 0.2 ps in the ECO's own timing, so
sign-off's extraction may find it short.

5. Sign-off
===========

This section is the sign-off of the first ECO's layout. The whole run on
release 1.1's final layout is in section 9.3.

``make signoff SIGNOFF_FLAGS=--record`` was started on the finished layout
at 05:06 with nothing else on the machine (``signoff 1.6d``, ``-j 3``). The
following groups ended, with their times from the start.

==============  ==========  =========  ============================================
Group           Result      Time       Note
==============  ==========  =========  ============================================
lock            N/A         0 s        no locked copy beside the clone, so nothing compared
placement       PASS        23 s
size            PASS        28 s       49,223 of the 100,000 cells planned
structure       PASS        30 s
grid            PASS        39 s
design          PASS        46 s
lvs             PASS        127 s
equiv           FAIL        294 s      6 of 7: only the stale pending row
macros          PASS        396 s
power           PASS        1,267 s
crossings       PASS        1,411 s
coverage        PASS        1,692 s
bench           PASS        1,696 s    16 of 16
parasitics      PASS        1,711 s
electrical      PASS        1,712 s    25 of 25
slack           FAIL        1,714 s    84 of 86: only the two stale pending rows
corners         PASS        1,714 s
ir              PASS        1,814 s
routing         PASS        2,124 s
gatesim         FAIL        2,459 s    24 of 25: only the stale pending row
drc             PASS        2,504 s
mutants         PASS        2,746 s
rtl             FAIL        3,235 s    6 of 9: only the three stale pending rows
==============  ==========  =========  ============================================

Every item of the design passed in these groups. Equivalence with the
synthesized netlist holds on every register and output (with ``scan_en``
at 0, the scan outputs not compared), the check against the RTL proves
every register, output and macro input, and the gate-level bench passes on
the final netlist, so the reorder fault of release 1.0 is gone. The five
failures are the rows of ``signoff/pending`` that release 1.0 left and
under which nothing failed any more (``remove the row``); they are now
removed.

Sign-off's timing at SS, TT and FF, with its own extraction, gives the
same figures as the ECO's mode checks: setup +4.8 ps at SS in func, bist
and jtag, +178.6 ps at TT and +261.5 ps at FF; hold +23.4, +13.9 and
+6.2 ps in those modes and +20.0, +8.2 and +0.2 ps in shift; output hold
+21.2 ps at worst.

The func timing audit at SS, which the clocks, sdc, constrained and
exceptions groups wait for, ran from 05:34. At 06:24, with the audit alone
on the machine for ten minutes, it had traced 774 of the 1,803 ports of its
second pass, at 0.7 ports a second, so the four audits would have taken
about five hours (section 1.5). The sign-off was stopped there, and the
clocks, sdc, constrained, exceptions, goals, record and faults groups, the
verdict line and ``runs/signoff.csv`` are not given. ``make signoff`` then
went on with the project's own checks.

6. The project's own checks
===========================

``make signoff`` ran the project's scripts on run 018's final database
after the sign-off was stopped.

================================  ==========================================================
Check                             Result
================================  ==========================================================
Scan report                       16 chains of 575 or 576 cells, 5 lockups; ``doc/scan.rst``
                                  and ``doc/wcb_scan_chains.def`` written again
Scan shift simulation             SHIFT PASS, 0 mismatches in 4,119 bits over 832 cycles
Chain check                       CHECK PASS, 9,209 of 9,209 flops outside the TAP
Four-state reset                  RESET X PASS, 845 checks, 0 unknown
Production test                   PRODUCTION PASS, 22 of 22 on the final netlist
Clock report, every mode, SS      fail: 14 pins over 60 ps, worst 90.5 ps
Clock report, every mode, TT      fail: 1 pin over 60 ps, 60.2 ps
Clock report, every mode, FF      pass: worst slew 50.7 ps, macro clock lead 35.0 to 43.5 ps
Design report                     PASS: 51.9% utilization, 71,357 placed instances, SLVT 1.5%
================================  ==========================================================

The 14 clock pins over 60 ps at SS are 5 macro clock pins and the
outputs of 9 of their drivers (``clk_skew_9`` at 90.5 ps, a BUFx4f on column 0's
``rclk``). The ECO's macro lead step sized those drivers down to BUFx4f,
BUFx5 and BUFx6f to set the lead at FF, in a session with the fast corner
alone, so it never saw their slew at SS. The tree's own pins, which failed
in run 016, are now all under 60 ps in this session. The step must keep
to the sizes that meet the slew at SS (BUFx8 and up on a 25 fF macro pin)
or time the slow corner too, and must then reach the band with a delay
ahead of the driver; that is the next change. Shift mode is now measured in
full and reads as func does. At FF the macro
clock lead of all 16 pins lies between 35.0 and 43.5 ps on sign-off's
extraction, within 40 +/- 8 ps (run 016: 31.7 to 50.4 ps), so the step set
the lead as intended. The branches bist and west are 27.6 ps apart at SS,
over the report's 25 ps target, which the report counts but does not fail.

7. Views and pictures
=====================

``make views`` at commit d51549a built the views from the final database
and loaded each one (``VIEWS PASS``); ``make pictures`` drew the routed
picture of the final GDS (``runs/018_layout.png``). The placement picture
is run 016's (``runs/016_placement.png``), since the placed database is the
same.

8. Rebuild and second ECO
=========================

8.1 Rebuild
-----------

``make finish`` ran in a clean clone of commit ec0a090 with ``build/``
linked to an empty folder, at the pinned counts (8 threads for the flow, the
back end and the ECO). Trials of the next release ran beside it from 08:40
at 4 to 8 threads, lowered in priority from 09:50, so its stage times are
not those of a machine alone. Every stage up to the detailed route gave run
018's figures, as the following table shows.

=======================================  ==============  ==============
Stage                                    Run 018         Rebuild
=======================================  ==============  ==============
Synthesized netlist                      MD5 8d0fb573    MD5 8d0fb573
Placement, repaired, and legalized wire  +110.0 ps,      +110.0 ps,
                                         525,828 um      525,828 um
Clock tree, slow corner alone            +29.2 ps        +29.2 ps
Hold buffers after the tree              6,253 (cap)     6,253 (cap)
Global route, setup at SS, wire          +2.4 ps,        +2.4 ps,
                                         808,676 um      808,676 um
Detailed route wire (um), vias           674,214,        674,214,
                                         831,419         831,419
Detailed route violations                0               0
=======================================  ==============  ==============

Synthesis took 10 minutes, floorplan and placement 9, the clock tree 9,
global route 5 and detailed route 74 (peak 27.2 GB), the ECO 78 (its
route 59, peak 35.2 GB) and finish 1: 3 hours 6 minutes from 08:10. Memory
figures in this record are the largest VmHWM of a process as a 5-second
poll of /proc read it, in units of 10^6 kB; the machine has 49.5 of them.

8.2 Macro lead step
-------------------

The lead step (``flow/macro_lead.tcl``) now lets the driver of a macro
clock pin take only a size whose slew, the largest on the driver's input
net, output net and the macro pin, is within 57 ps at SS, TT and FF on the
routed layout's extraction. Two sessions before the fast step, at SS and
at TT, write the slew of every candidate size for each of the 16 drivers;
the fast step reads both tables, measures FF itself and chooses among the
allowed sizes the one whose lead at FF is nearest 40 ps. Where that lead
is still above 48 ps, a BUFx2, BUFx3 or BUFx4 goes ahead of the driver;
where it is below 32 ps with the largest allowed size, the step stops,
since no delay makes the pin earlier. The 3 ps below the 60 ps limit are
kept for the hold buffers and legalization that follow. At SS a BUFx8
drove the macro pin and its wire at 52.5 to 54.1 ps, a BUFx6f at 62.5 to
64.5 ps and a BUFx4f at 89.3 to 92.1 ps, so BUFx8 is the smallest size
allowed on every pin.

The choice at the real target used no delay buffer. The other branches
were run on the routed layout by ``scripts/macro_lead_probe.tcl``, which
does not write the database. At a target of 30 ps the step put 9 delay
buffers ahead (8 BUFx4 and one BUFx3) and brought all 16 leads to 29.2 to
36.2 ps; at 60 ps it stopped as intended::

  Macro lead: 14 clock pin drivers resized, 9 delay buffers ahead
  PROBE ERROR: macro_lead.tcl: g_column[0].u_port.u_ram.u_macro/wclk leads
  by 48.9 ps with its largest allowed size; no delay ahead makes it earlier

The step judges a delay buffer's own slew at FF only. No delay buffer is in
the final layout, and the clock report would show its slew at SS and TT,
but the step itself does not.

8.3 Second ECO
--------------

The ECO ran from its fast step on the rebuilt routed database. The
following table sets it against the first ECO.

=========================================  ======================  ======================
Figure                                     First ECO               Second ECO
=========================================  ======================  ======================
Macro clock drivers resized                15 of 16, BUFx4f to     16 of 16: 9 BUFx8,
                                           BUFx16f                 5 BUFx12f, 2 BUFx16f
Macro lead at FF, routed extraction (ps)   33.6 to 43.9            33.6 to 46.9
Delay buffers ahead of a driver            -                       0
Fast step: hold endpoints, cells changed   866, 2,551              864, 2,550
Slow step: slew repairs, setup             30 (36 buffers), +10.7  30 (36 buffers), +10.7
Nets routed again, kept wires changed      4,238, 489              4,236, 525
Route violations                           0                       0
SS setup WNS / hold WNS (ps)               +4.8 / +23.4            +4.7 / +21.5
TT setup WNS / hold WNS (ps)               +178.6 / +13.9          +178.7 / +12.3
FF setup WNS / hold WNS (ps)               +261.5 / +6.2           +261.5 / +6.5
Slew and capacitance violations            0                       0
Time, of which route; peak memory          75 min, 55; 34.5 GB     78 min, 59; 35.2 GB
=========================================  ======================  ======================

Each of sign-off's modes, timed at each corner on its own constraints with
the mended clock-gate Liberty, meets setup and hold.

=======  =====================  =====================  =====================
Mode     SS setup / hold (ps)   TT setup / hold (ps)   FF setup / hold (ps)
=======  =====================  =====================  =====================
func     +4.7 / +21.5           +178.7 / +12.3         +261.5 / +6.5
bist     +4.7 / +21.5           +178.7 / +12.3         +261.5 / +6.5
shift    +1046.2 / +21.3        +1108.3 / +8.2         +1144.3 / +0.1
jtag     +4.7 / +21.5           +178.7 / +12.3         +261.5 / +6.5
=======  =====================  =====================  =====================

Shift-mode hold at FF is +0.1 ps (+0.2 ps after the first ECO). The path
runs from ``rst_n``, whose input delay in shift mode is 0 from the mean
arrival of ``scan_clk`` (264.1 ps), through its input buffer, an OR2, an
OAI21 and a NOR2 (44.0 ps) to the D pin of ``u_mbist.locate_valid``, whose
clock arrives at 295.2 ps, 31.1 ps after the mean::

  265.1 v rst_n (in)
  309.1 v u_mbist.locate_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
  303.2 ^ u_mbist.locate_valid$_SDFF_PN0_/CLK, with 8.0 ps uncertainty
    0.1   slack (MET)

The flow's constraints time ``rst_n`` against ``clk`` without this
minimum delay, so the ECO's hold repair, with its 10 ps margin, does not
see it; the AXI inputs were given such a delay for the same reason
(section 1.1).

The finish step's log reads -161.6 ps of hold. That session loads both
corners and no parasitics, and the endpoints are the AXI registers
(``u_axi.ar_index[1]`` from ``axi_araddr[3]``), where the generated AXI
clock takes the slow corner's latency at the fast corner too. It is not a
figure of the layout.

8.4 Clock report
----------------

``scripts/clock_report.tcl`` measured the final layout in each mode at each
corner, one session each on its own extraction (20 minutes at 2 threads,
beside the sign-off of section 9), and passed in all twelve::

  PASS: clock slew within the limit in every mode and corner

=======  ======================  ======================  ======================  ===================
Mode     SS worst slew (ps)      TT worst slew (ps)      FF worst slew (ps)      Macro lead at FF
=======  ======================  ======================  ======================  ===================
func     54.2                    50.2                    50.7                    34.8 to 46.2 ps
bist     54.2                    50.2                    50.7                    34.8 to 46.2 ps
shift    54.2                    50.2                    50.7                    not measured
jtag     54.2                    50.2                    50.7                    34.8 to 46.2 ps
=======  ======================  ======================  ======================  ===================

The worst pin at SS is the output of a macro clock driver, a BUFx8
(``clk_skew_4712376``); at TT and FF it is a leaf buffer input of the lane
branch. Against the first ECO, the 14 pins over 60 ps at SS and the 60.2 ps
pin at TT are gone, and the macro leads at FF lie within 40 +/- 8 ps (35.0
to 43.5 ps after the first ECO). The report measures the lead in func,
bist and jtag, and not in shift mode. The insertion delay
of ``clk`` at SS is 414.3 to 541.6 ps (mean 493.8 ps). The branches bist
and west are 27.7 ps apart at SS, over the report's 25 ps target, which it
counts and does not fail.

8.5 Own checks on the final layout
----------------------------------

The project's other checks ran on the final database beside the sign-off
of section 9, by the commands that ``make signoff`` runs, and gave the
first ECO's results.

================================  ==========================================================
Check                             Result
================================  ==========================================================
Scan report                       16 chains of 575 or 576 cells, 5 lockups; ``doc/scan.rst``
                                  and ``doc/wcb_scan_chains.def`` written again, unchanged
Scan shift simulation             SHIFT PASS, 0 mismatches in 4,119 bits over 832 cycles
Chain check                       CHECK PASS, 9,209 of 9,209 flops outside the TAP
Four-state reset                  RESET X PASS, 845 checks, 0 unknown
Production test                   PRODUCTION PASS, 22 of 22 on the final netlist
Clock report                      pass in every mode at SS, TT and FF (section 8.4)
Design report                     PASS: 51.9% utilization, 71,355 placed instances, SLVT 1.5%
================================  ==========================================================

8.6 Views and pictures
----------------------

``make views`` built the hand-off views from the final database and loaded
each (``VIEWS PASS``: 67,601 instances in ``wcb.v``, 92,754 fill, decap and
tap cells in ``wcb_physical.v``). The timing models are now written from
the constraints without their input drive (commit c37a620), since
``write_timing_model`` added the clock port's BUFx2 to every arc. Against a
model written as before from the same database, the FF view's
clock-to-output arcs are 3.7 to 4.0 ps shorter and its setup and hold arcs
move by -14.4 to +13.8 ps (mean -1.3 and +0.5 ps). ``make pictures`` drew
the routed picture of the final GDS (``runs/018_layout.png``).

9. Sign-off's schedule and memory
=================================

9.1 Schedule
------------

Sign-off's timing check (``checks/timing.py`` of ``signoff 1.6d``, read and
not changed) makes its sessions with ``job.each`` over the pairs of mode
and corner in the configuration's order, func SS, TT and FF, then bist,
shift and jtag. ``each`` submits them in that order to a pool of
max(2, ``-j``) workers. ``audits`` calls the audit of each session through
the same pool, and the audit is a product made once for each mode, which
the other corners of that mode wait for on its lock. At ``-j 3`` the three
workers take func SS, TT and FF and all wait on func's audit, so the four
audits ran one after another in run 018's first sign-off, about 75 minutes
each. At ``-j 4`` the fourth worker takes bist SS and runs bist's audit
beside func's, and all four audits start together only at 10 workers. In
both runs of this section, at ``-j 10`` and ``-j 13``, the four audits
started within 2 s of each other (11:37:40 to 11:37:42 in the whole run,
7.7 minutes after its start).

9.2 Memory
----------

A 5-second poll of every process over 0.5 GB read the peaks below. The
timing group alone ran first (``signoff run --only timing -j 10``, 11:17)
and was stopped once its audits had run 7 minutes; the whole run with
``--record`` at ``-j 13`` followed at 11:30.

==============================================  =================  =========
Process                                         Peak (GB)          Run
==============================================  =================  =========
Sign-off's own process, timing group alone      1.2                ``-j 10``
Sign-off's own process, whole run               19.6               ``-j 13``
Timing session at SS (TT, FF)                   3.07 (2.40, 2.09)  both
Timing audit                                    2.86               both
rtl check, each of three reads of the RTL       10.6 to 11.2       ``-j 13``
rtl check, proof                                10.9               ``-j 13``
routing check, each of six tiles (4 threads)    7.2 to 11.0        ``-j 13``
==============================================  =================  =========

The machine holds 49.5 GB (MemTotal). At ``-j 13`` the whole run reached
47.6 GB in use at 11:32, with the rtl check's first two reads, a routing
tile and the audits running together, and the kernel ended two processes
at 11:33: the rtl check's read of the RTL by read_slang (11.2 GB) and a
1.6 GB session of the project's own that ran beside it. The rtl check then
passed 6 of 6 items on its other reads. By the timing sessions and audits
alone, 13 sessions at 3.07 GB would have left 6 GB spare, but that count
leaves out sign-off's own process and its largest tools, which decide it.
With the peaks taken in the phase where they occur (sign-off's process at
14.0 GB while the rtl check read the RTL, 19.6 GB later), four workers
leave at least 6 GB spare in every combination of four single-thread runs
or one routing tile: at the start 14.0 + 11.2 + 11.1 + 2 x 3.07 = 42.4 GB,
later 19.6 + 10.9 + 3 x 3.07 = 39.7 GB. Five workers would reach 45.5 GB at
the start. ``SIGNOFF_THREADS`` is therefore 4, so that two audits run side
by side.

9.3 Whole run with --record
---------------------------

``signoff run signoff/wcb.toml -j 13 --record --out build/signoff/full``
ran from 11:30 to 13:13 on the final layout, from the clean clone at commit
ec0a090 with the views change of commit c37a620 and the probe script
beside it, and renewed ``runs/signoff.csv``. The following groups ended,
with their times from the start.

==============  ==========  =========  ============================================
Group           Result      Time       Note
==============  ==========  =========  ============================================
lock            N/A         0 s        no locked copy beside the clone, so nothing compared
placement       PASS        25 s
size            PASS        27 s       49,223 of the 100,000 cells planned
structure       PASS        31 s
grid            PASS        41 s
design          PASS        44 s
crossings       PASS        91 s
equiv           PASS        185 s      6 of 6, scan outputs not compared
lvs             PASS        321 s
macros          PASS        454 s
coverage        PASS        455 s      99.7% of lines, 95.8% of branches
electrical      PASS        463 s      25 of 25
parasitics      PASS        467 s
corners         PASS        468 s
slack           PASS        470 s      84 of 84
bench           PASS        648 s      16 of 16
drc             PASS        665 s
gatesim         PASS        674 s      24 of 24
power           PASS        770 s      80.6 mW
routing         PASS        831 s
mutants         PASS        842 s      100% of both sets
ir              PASS        852 s      1.89% (13.2 mV)
rtl             PASS        1,397 s    6 of 6, after the read killed at 11:33
exceptions      PASS        6,170 s    3 of 3
constrained     PASS        6,170 s    33 of 33
clocks          PASS        6,170 s    41 of 41
sdc             PASS        6,173 s    39 of 39
goals           PASS        0 s        10 of 10, printed at the end
record          N/A         6,173 s    19 figures written, not compared
==============  ==========  =========  ============================================

The four audits ran side by side from 11:37:40 to about 13:12, 94 minutes
with the machine shared, against about 75 minutes each one after another
at ``-j 3``. The run's last line::

  SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's timing gives setup +4.7 ps at SS in func, bist and jtag, +178.7
ps at TT and +261.5 ps at FF, and hold +21.5, +12.3 and +6.5 ps in those
modes and +21.3, +8.2 and +0.1 ps in shift, the figures of the ECO's mode
checks (section 8.3). The release run is section 9.4.

9.4 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran in the same build, from the
clean clone at commit 766653b, whose stages are those of the release commit
c33a46c (``make -n signoff`` listed only the sign-off recipe, so no stage
was built again). Sign-off (``signoff run signoff/wcb.toml -j 4 --release``)
ran from 14:03:39 to 17:40:33, and the project's own checks after it until
18:08:46. A first start at 13:56 was stopped after 7 minutes, since the
clone had no locked copy beside it and its lock group read not applicable;
with the copy in place the lock group compared the locked files. The
following groups ended, with their times from the start.

==============  ==========  =========  ============================================
Group           Result      Time       Note
==============  ==========  =========  ============================================
lock            PASS        0 s        3 of 3: the locked files match
placement       PASS        25 s
size            PASS        26 s
structure       PASS        29 s
grid            PASS        40 s
design          PASS        42 s
crossings       PASS        122 s
lvs             PASS        146 s
macros          PASS        431 s
equiv           PASS        744 s      6 of 6, scan outputs not compared
bench           PASS        969 s      16 of 16
coverage        PASS        1,174 s
power           PASS        1,279 s    80.603 mW
parasitics      PASS        1,390 s
electrical      PASS        1,390 s    25 of 25
slack           PASS        1,393 s    84 of 84
corners         PASS        1,393 s
routing         PASS        1,397 s
ir              PASS        1,603 s
gatesim         PASS        1,987 s    24 of 24
drc             PASS        2,036 s
mutants         PASS        2,311 s
rtl             PASS        2,742 s    6 of 6
exceptions      PASS        13,011 s   3 of 3
clocks          PASS        13,011 s   41 of 41
constrained     PASS        13,011 s   33 of 33
sdc             PASS        13,014 s   39 of 39
goals           PASS        0 s        10 of 10, printed at the end
record          PASS        0 s        21 of 21: every figure equals runs/signoff.csv
==============  ==========  =========  ============================================

The audits ran two at a time, func and bist from 14:26 to 16:04 and jtag
and shift from 16:04 to 17:40, about 97 minutes a pair. The figures equal
those of the record run: setup +4.736 ps, hold +0.114 ps, 80.603 mW, 81,736
timed endpoints. The run's last line::

  SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off at the release bars. The group lines, the
verdict and the own checks' result lines are copied from the run's log in
``runs/018_release_run.txt``.

The memory poller (5 s, ``VmHWM`` of each large process) read sign-off's
own process at 23.8 GB at most (19.6 GB in the record run), and 40.3 GB in
use by sign-off alone at 14:19, with its process at 21.8 GB, the equivalence
proof at 10.4 GB and a routing tile at 8.1 GB. Two trials of the next
release's tree (4 threads each, their tree and global route steps, 1.5 GB
each) ran beside it, and at 14:17 to 14:19 and 14:24 the machine had about
5.5 GB free (42.9 GB in use at most), under the 6 GB that were to stay
spare, for under a minute each time. No route or ECO ran beside it.

The project's own checks after sign-off: the scan report
(its chain description equal to the committed one), ``SHIFT PASS`` (0
mismatches in 4,119 bits over 832 cycles), ``CHECK PASS``, ``RESET X PASS``
(845 checks, 0 unknown), ``PRODUCTION PASS`` (22 tests), the clock report
passing in func, bist, shift and jtag at SS, TT and FF (worst slew 54.2, 50.2
and 50.7 ps; bist and west 27.7 ps apart at SS, over the report's 25 ps
target, which it counts and does not fail, as in section 8.4) and the
design report (51.9% utilization, 71,355 placed instances, SLVT 1.5% of the
cells). ``make signoff`` ended with status 0.

10. Arrivals in the lookup loop
===============================

Section 1.5 left open what multiplies the arrivals at the lookup loop's
pins. The reading tested here is that with propagated clocks and on-chip
variation, OpenSTA keeps at a pin one late arrival for each launching
register's clock path, and drops one only when it lies further below the
latest than a clock reconvergence credit. ``scripts/audit_arrivals.tcl``
lists, in one session of func mode at SS with the constraints and mended
Liberty that sign-off's audit reads, the rising late arrivals kept at a
pin, and for each one the late less early clock arrival of its launching
register, which is the largest credit that its path can get. On the final
layout (second ECO) it read the following at the D pin of
``u_lane_input.lane_leader[14]`` (2 minutes 44 seconds, 2.5 GB)::

  Tags 41600, tag groups 42293, paths 25236351
  318 rising late arrivals kept, 317 launched by 317 registers, 1 from input ports
  Latest launched by a register: 1544.6 ps from u_lane_input.lane_line[62]$_DFFE_PP_/CLK,
    whose clock arrives 62.7 ps late less early
  Spread of the register-launched arrivals below it: 62.6 ps; within its late less
    early: 317 of 317; within their own: 298 of 317
  Launch clock late less early over the launching registers: 58.8 to 62.8 ps

Each kept arrival comes from a register of its own, so the first part of
the reading holds. The window is not each path's own credit, since 19 of
the kept arrivals lie below the latest by more than their own: every
arrival within the latest arrival's credit (62.7 ps here) is kept, as
OpenSTA prunes against the credit of the path that holds the latest
arrival. On the earlier ECO layout of section 1.5, which missed setup, the
same pin kept 5 arrivals (4 from registers), the latest from
``u_fill.fill_waddr[1]`` with a credit of 56.3 ps, and the timer held 4.2
million paths against 25.2 million here. After run 018's ECO met setup,
the lookup loop's paths into a lane leader lie within about 63 ps of each
other, and the credit of about 60 ps comes from the 5% derate each way on
clock paths of over 500 ps at SS. Both are properties of this layout, not of the
sign-off, and the tree's insertion delay is the part that release 1.2
changes.

11. Open
========

- The whole run at ``-j 13`` ran the machine out of memory once (section
  9.2); the rtl check passed on its other reads after its read_slang read
  was ended. The release run at four workers repeated that check whole and
  passed it (section 9.4).
- In the release run sign-off's own process reached 23.8 GB, above the
  19.6 GB that section 9.2 counted, and with two tree trials beside it the
  machine had about 5.5 GB free for under a minute, under the 6 GB to be
  kept spare (section 9.4).
- Shift-mode hold at FF is met by 0.1 ps on ``rst_n``, whose shift-mode
  input delay the flow's constraints do not carry (section 8.3).
- The lead step judges a delay buffer's slew at FF only (section 8.2).
- The loss from placement to the tree is 88.1 ps at the worst endpoint
  against the 40 ps allowed, mostly the clock derate, and hold after the
  tree is not met (section 3). Both belong to the next release's tree.
