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
exception's state) is the next thing to read.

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

``make signoff SIGNOFF_FLAGS=--record`` was started on the finished layout
at 05:06 with nothing else on the machine (``signoff 1.6d``, ``-j 3``). The
following groups ended, with their times from the start.

==============  ==========  =========  ============================================
Group           Result      Time       Note
==============  ==========  =========  ============================================
lock            N/A         0 s        the clone has no ../shared/lock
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

8. Open
=======

- The sign-off's clocks, sdc, constrained, exceptions, goals, record and
  faults groups were not given, and there is no verdict line and no
  ``--release`` run: the func timing audit alone would have taken well
  over an hour, and all four about five hours (section 1.5). Its cause in
  the layout, six times as many arrivals as the earlier ECO layout with the
  same tags, is the next thing to find.
- The clock report fails at SS on the macro clock pins (section 6).
- The loss from placement to the tree is 88.1 ps at the worst endpoint
  against the 40 ps allowed, mostly the clock derate, and hold after the
  tree is not met (section 3).
- Shift-mode hold at FF is met by 0.2 ps.

The next attempt, in the same build folder: keep the macro lead step to
drivers that meet 60 ps at SS and add a delay ahead of a driver where the
lead needs more, run the ECO again from its fast step, find what
multiplies the lookup loop's arrivals and fix it where it is the design's,
then finish ``make signoff SIGNOFF_FLAGS=--record`` with the machine alone
and run ``signoff run signoff/wcb.toml --release``.
