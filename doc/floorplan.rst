.. ============================================================================
.. floorplan.rst    Koto-WCB floorplan, power grid and clocking
.. ============================================================================

=====================================
Koto-WCB floorplan and clocking
=====================================

1. Outline
==========

1.1 Core and die
----------------

The block is a rectangle 1.5 times taller than wide. Data flows from west to
east: elements enter on the west edge, are looked up in the entry array, and
are written into eight macros that stand in a field near the east edge, where
the fill enters and the drain leaves. Configuration, test and the clock enter
on the north edge.

The core is sized from the cell area of the synthesized netlist after the
flops have been swapped to scan flops, at a utilization of 46% that includes
the macros:

.. code-block:: text

   A_core  = (A_cells + A_macros) / 0.46
   W_core  = sqrt(A_core / 1.5)              rounded up to the 0.054 um site
   H_core  = 1.5 * W_core                    rounded up to the 0.27 um row
   W_die   = W_core + 2 * 1.08 um
   H_die   = H_core + 2 * 1.62 um            so the die keeps the ratio 1.5

``A_macros`` is 8 x 8.36 um x 28.0 um = 1,872.6 um2. The following table gives
the figures. The planning estimate takes 7,000 to 8,000 um2 of cells, of which
3,000 to 3,350 um2 are scan flops. The upper figures follow from the flop
counts of the bands in section 1.2. The sizing column is the design-time
derivation that fixed the core, and the last column gives the floorplan of
the final database (run 018).

======================  ==================  ====================  ====================
Figure                  Planning estimate   Sizing                Run 018
======================  ==================  ====================  ====================
``ENTRIES``             32                  24 (run 001)          24
Scan flops              8,200 to 9,200      9,153 (run 003)       9,209
``A_cells``             7,000 to 8,000 um2  8,515 um2 (run 003)   8,512.0 um2
``A_core``              19,300 to 21,500    22,582 um2 (run 003)  22,581.8 um2
                        um2
Core (W x H)            113 x 170 to        122.6 x 184.1 um      122.634 x
                        120 x 179 um        (run 003)             184.140 um
======================  ==================  ====================  ====================

Repair and the clock tree add area after the core is sized. Their share shows
in the utilization by band of the first placement.

At RTL freeze the outline became a limit: the core is fixed at
122.634 x 184.140 um and the die at 124.794 x 187.380 um (23,383.9 um2, height
over width 1.5015), the figures of run 006's floorplan log, and the final
database of run 018 has exactly this outline. Utilization is stated, as
above, as the cells and macros of the scan-swapped synthesized netlist over
the core area at floorplan. It was 46.0% for the netlists of runs 006, 012
and 016 alike, and 47.6% after placement and repair (run 012). In the final
database of run 018, second ECO, the cells, taps and macros take
11,712.3 um2, 51.9% of the core.

Release 1.1's final database repeats run 018 up to the route and then runs
the timing ECO again, with each macro clock driver held to sizes whose slew
stays within 57 ps at SS, TT and FF (run 018, second ECO). Figures that this
ECO leaves as they were are named by run 018. The instances of the final
database of run 018, second ECO, are counted in the following table.

==============================  ========  ===========================================
Instances                       Count     Notes
==============================  ========  ===========================================
Standard cells                  67,593    9,730.2 um2, of which 991 SLVT
Scan flops                      9,209     ``SDFHx1`` to ``SDFHx4``
TAP flops                       63        ``DFFASRHQNx1``, not scanned
Lockup latches                  5         ``DLLx1`` and ``DLLx2``
Clock gates                     15        ``ICGx4``
Hold buffers                    8,787     6,253 after the clock tree, 2,534 from
                                          the timing ECO, 640.6 um2
Clock tree buffers              1,120     on ``clk``, with 10 more on ``jtag_tck``
                                          (section 5.1)
Macros                          8         ``fakeregfile_64x64``
Tap cells                       3,754     ``TAPCELL_ASAP7_75t_L``, also the row ends
Decap cells                     46,389    ``DECAPx1`` to ``DECAPx10``
Filler cells                    42,611    ``FILLER`` and ``FILLERxp5``
==============================  ========  ===========================================

The flops, latches, gates and buffers are among the standard cells. Placed
instances without decap and filler cells number 71,355.

1.2 Bands
---------

The bands are not fenced. Pins, macros and the keep-out of the macro field
set them, and the placer fills each with the logic that its pins and macros
pull in. The following table lists the bands from west to east. The widths
are the planning estimates for ``ENTRIES`` = 32. The placed widths at
``ENTRIES`` = 24 are given in the run records (runs 002 and 003).

=====================  ===========  ================================================
Band                   Width        Contents
=====================  ===========  ================================================
West edge              about 6 um   Lane input registers and the beat skid buffer
                                    (about 950 flops)
Entry array            the rest,    Tags, byte-valid masks and state of every entry,
                       about 60 um  CAM compare, allocation, entry queue, RFO order
                                    and the line addresses of open drain beats. It
                                    is the most wire-bound band and is kept below
                                    the average density. The AXI slave and TAP are
                                    drawn to its north end by their pins.
West macro channel     about 7 um   Column port registers of columns 0 to 3 and the
                                    write steer (about 570 flops)
Macro field            20.7 um      Eight macros in two stacks of 16.72 um, with a
                                    2 um halo on each side. No cells over the
                                    whole core height.
East band              about 21 um  Column port registers of columns 4 to 7, fill
                                    input register, two-line drain buffer, drain
                                    output register and RFO register (about 3,000
                                    flops)
=====================  ===========  ================================================

The east band is sized from the cell area of its own units at 46% density
over the core height, ``W_east = A_east / (H_core * 0.46)``. It holds about
3,000 flops (about 1,100 um2 of scan flops and 1,650 um2 of cells in all), so
it is about 21 um wide by the plan. In run 016 the east band's units have
1,346.0 um2 of cells, so ``W_east`` is 15.891 um. The macro field then spans
x = 89.100 to 105.820 um and its keep-out x = 87.100 to 107.820 um, which
leaves 15.894 um to the east edge of the core.

1.3 Lookup loop window
----------------------

The lookup loop (section 6.1) is the block's first timing risk. It starts at
the lane registers, compares every lane with every entry's tag, reduces the
hits to the allocation at the tail, and ends at the tag, mask and state
registers of every entry. The entry array must therefore be compact, with
the lane registers near its centre.

The entry array's cells are its registers and every gate of their fan-in
cone back to registers and ports (compare, allocation and mask update),
about 26,400 cells and 3,750 um2 after global placement (run 013). The read
ports of the tags and masks (RFO, fill and drain reads, about 900 um2) and
the lane and entry queue registers of the loop (about 350 um2) sit in the
same area. The window that should hold them is sized for all of these at the
global placement density of 0.58:

.. code-block:: text

   A_window = (3,750 + 900 + 350) um2 / 0.58  = 8,620 um2
   W_window = 65 um     from x = 12 um, east of the west edge registers,
                        to x = 77 um, 2 um short of the west macro channel
   H_window = A_window / W_window = 132 um     centred on the core height

The window spans x = 12.0 to 77.0 um and y = 27.69 to 159.69 um. Its
farthest point lies 32.5 + 66.0 = 98.5 um (Manhattan) from its centre at
(44.5, 93.69) um. A lookup crosses that distance at most three times in a
cycle: lane register to the entry's compare, the entry's hit to the
allocation, and the allocation's select back to the entry's tag and mask.

The array is held there by the lanes' address pins (section 3). With those
pins spread along the whole west edge, as in runs 011 and 012, the placer
stretched the array over the core height to meet them, and the loop's
paths crossed it twice. With the pins in a 48 um span at the middle of the
edge, the global placer alone gathers the array around them, and the
half-perimeter wire falls from 755,000 um to 500,000 um. Seeding the entry and lane registers on a grid in the window, fixed for
global placement, held 91 to 93% of the array's cells in it but left some
30,000 overflows at global route in every variant, since the grid fixed the
array at the placement density over most of the band's height (run 013).
A region for the entry array was not honoured by this version of the global
placer (run 012). The flow therefore places the array by its pins, and the
placement report ``3_place_loop_window.txt`` measures it against the window:
the share of the array's cells inside, the half-perimeter wire, and the
worst loop path with each cell's location and the wire of each segment.

2. Macro field
==============

2.1 Macro
---------

The macro data in the following table is taken from the macro's LEF. Only a
typical Liberty view exists, so every timing figure that rests on the macro
is an estimate.

=========================  ===================================================
Property                   Value
=========================  ===================================================
Size                       8.36 um x 28.0 um (234.1 um2), symmetry X Y R90
Signal pins                208 on M4, all on the left edge (x = 0), on a
                           0.096 um pitch from y = 0.096 um to 25.75 um
Pin order from the south   ``rdata_out``, ``wdata_in``, ``raddr_in``,
                           ``waddr_in``, ``wmask_in``, ``wen_in``, ``ren_in``,
                           ``wclk``, ``rclk``
Supply pins                18 ``VDD`` and 19 ``VSS`` bars on M4, 0.096 um wide,
                           across the macro, 1.536 um apart for each net
Obstructions               M1 to M3 over the whole macro, M4 except 0.1 um
                           at the left and right edges
Timing (typical view)      read 218 ps, setup and hold 50 ps on every input
=========================  ===================================================

2.2 Placement
-------------

The macros stand in two stacks of four, back to back. Macro row ``r`` holds
columns ``r`` and ``r`` + 4 and is centred in the ``r``-th quarter of the core
height, counted from the south, beside the east pins of its two columns. The
macro of column ``c`` is found by its master and the ``g_column[c]`` in its
instance path. The following table gives the placement.

=======  ===========  ===========  ==================================================
Column   Stack        Orientation  Pins
=======  ===========  ===========  ==================================================
0 to 3   west         R0           west face, towards the west macro channel
4 to 7   east         MY           east face, towards the east band
=======  ===========  ===========  ==================================================

The stacks abut at their pinless faces, so the field is 16.72 um wide. The
field keeps a 2 um halo on each side, and placement is blocked over the
whole core height inside it. The gaps between macro rows (``H_core`` / 4 - 28
um, 18.035 um before the snap below) therefore stay free of cells, and their
M2, M4 and M6 tracks carry wiring between the two sides. Each macro origin is
snapped to a cell row that also lies on the M4 track grid, so the 0.096 um
pin pitch meets the tracks in both orientations.

The macro origins of the final database (run 018) are given in the following
table. The snap moves each macro row by at most 1 um from the centre of its
quarter, so the gaps are 17.36, 19.52 and 17.36 um from south to north.

==========  ===========  ===========  ==========
Macro row   Columns      y (um)       y to (um)
==========  ===========  ===========  ==========
0           0 and 4      10.80        38.80
1           1 and 5      56.16        84.16
2           2 and 6      103.68       131.68
3           3 and 7      149.04       177.04
==========  ===========  ===========  ==========

Columns 0 to 3 stand at x = 89.10 um in R0 and columns 4 to 7 at
x = 97.46 um in MY, and every macro is FIRM.

2.3 Routing over the macros
---------------------------

Over a macro M1 to M4 are obstructed and M5 and M7 are vertical, so only M6
crosses it from west to east. Signals that start on one side of the field and
end on the other must cross it on M6 over their macro row, or in the gaps.
The following table counts the M6 tracks over one macro row.

========================================================  ==========
Item                                                      Tracks
========================================================  ==========
28.0 um / 0.064 um M6 pitch                               437
M6 straps: 5 or 6 pairs in 28 um, each pair 0.848 um of   up to 84
blocked track centres (two 0.288 um straps 0.096 um
apart, 0.072 um wide-metal spacing)
Free for signals                                          353
========================================================  ==========

The crossing signals of macro row ``r`` are given in the following table.
Every other signal of a column stays on its own side.

========================================================  ==========
Signal                                                    Wires
========================================================  ==========
Fill data of column ``r``, east to west                   64
Drain read data of column ``r``, west to east             64
Lane write data of column ``r`` + 4, west to east         64
Byte enables and fill mask of column ``r`` + 4            16
Write row and write enable of column ``r`` + 4            7
Drain byte mask of columns ``r`` and ``r`` + 4            16
Sum                                                       231
========================================================  ==========

The 231 wires take 65% of the free tracks. In the final database (run 018)
the straps over each macro row block 66 to 75 track centres, so 362 to 371
tracks are free and the 231 wires take at most 64% of them. About 150 further
wires cross the field once (RFO line and id, drain line, fill id, recall,
credit, grant and done, the read row of columns 0 to 3, the MBIST controls
and results). They use the gaps, where each gap of run 018 offers at least
449 M2, 361 M4 and 221 free M6 tracks. The MBIST comparators of columns 4 to
7 are placed beside their macros, so only their results cross. Stacks facing each other would put the
fill and drain bits of all eight columns, some 1,100 wires, over the east
stack, so the back-to-back placement halves the crossing.

3. Pins
=======

Pins are placed by edge and interface. On the west and east edges they use M4
and M6, and on the north edge M5 and M7. Pins of one layer keep two tracks
apart (0.096 um on M4 and M5, 0.128 um on M6 and M7). The plan spread the
pins over each edge at the planning size (113 x 170 um), which needed a pitch
of 0.35 um for the 488 west pins and 0.156 um for the 272 fill and drain pins
of two columns in a quarter of the east edge. The flow instead gives each
group a span of its own, and the pin placer puts the pins of a group near the
logic that they serve. The following table gives the pin groups of the final
database (run 018), with the span of their centres and their pins on the
lower and upper layer of their edge (M4 and M6, or M5 and M7).

======================================  =====  ==================  =====  =====
Edge and group                          Pins   Span (um)           Lower  Upper
======================================  =====  ==================  =====  =====
West: ``elem_addr``, ``elem_valid``,    200    y 80.46 to 117.61   200    0
``elem_ready``
West: data and byte enables of lanes    144    y 117.71 to 126.16  89     55
0 and 1
West: data and byte enables of lanes    144    y 55.88 to 69.61    144    0
2 and 3
East: ``fill_data``, ``drain_data``,    272    y 15.76 to 38.80    92     180
``drain_mask`` of columns 0 and 4
East: the same of columns 1 and 5       272    y 61.20 to 84.11    92     180
East: the same of columns 2 and 6       272    y 103.69 to 122.80  200    72
East: the same of columns 3 and 7       272    y 149.10 to 168.20  200    72
East: the other ``rfo_``, ``fill_``     115    y 86.42 to 101.01   0      115
and ``drain_`` pins
North: ``axi_``, ``jtag_``, ``scan_``,  150    x 55.18 to 122.70   37     113
``clk``, ``rst_n``, ``clk_phase``
All                                     1,841                      1,054  787
======================================  =====  ==================  =====  =====

On the west edge the 200 address, valid and ready pins of the four lanes are
held to a 48 um span centred on the core height (y = 69.69 to 117.69 um),
facing the middle of the loop window (section 1.3), and take y = 80.46 to
117.61 um of it. The lane registers that they feed are placed between the
pins and the entry array, within the 710 ps that the ``elem_`` input budget
leaves inside the block (section 6.3). The data and byte enable pins of lanes
0 and 1 lie north of that span and those of lanes 2 and 3 south of it, 144
pins on each side.

The fill data, drain data and drain mask bits of columns ``c`` and ``c`` + 4
are held to the height of macro row ``c`` on the east edge. Rows 2 and 3 put
200 of their 272 pins on M4 at the two-track pitch, which fills 19.1 um of the
28 um row. The other 115 east pins may lie anywhere on the edge and came to
lie in the gap between macro rows 1 and 2. The ``clk`` pin is on M5 at
x = 64.33 um, within 2 um of the middle of the north edge. The pins face a
band of port registers whose skew is held to the specification's limit for
port registers.

4. Power grid
=============

The grid runs from the M1 and M2 cell rails to straps on M8 and M9, which
carry power only. Each pitch in the following table is from one ``VDD`` strap
to the next, with its ``VSS`` strap beside it at the given spacing. The final
database of run 018 has every width, spacing and pitch of the table.

=======  ==========  ==========  ==========  ==========  ================================
Layer    Direction   Width (um)  Spacing     Pitch (um)  Use
=======  ==========  ==========  ==========  ==========  ================================
M1, M2   horizontal  0.018       -           0.54        cell rails along the rows
M5       vertical    0.120       0.072       5.40        core straps
M5       vertical    0.312       0.072       1.08        over each macro, on its M4
                                                         supply bars
M6       horizontal  0.288       0.096       5.40        core straps, also over the field
M7       vertical    0.544       0.192       10.80       core straps
M7       vertical    0.544       0.192       2.16        over each macro, joining M6 to M8
M8       horizontal  1.700       1.078       5.556       power only
M9       vertical    1.700       1.078       5.556       power only, block supply pins
=======  ==========  ==========  ==========  ==========  ================================

The chip's bumps lie on a 50 um pitch for each rail, VDD at 25 um and VSS at
50 um from the die corner, so 8 VDD and 6 VSS bumps fall on the block. The M8
and M9 pitch is 25 um / 4.5, so that a strap of each rail runs through the
centre of every bump of that rail and each pad covers three straps of its
rail. The block's supply pins are the M9 straps themselves, 21 ``VDD`` and
22 ``VSS`` straps over the core height (run 018). The IR check feeds each rail
only at its bumps, each modelled as its pad footprint (taken as a 16 um
square) on the M9 straps below it.
The static drop is judged at the typical corner against 3% of the supply on
each rail, with the activity of the sustained workload and the macro power of
the power check. That check adds the specification's 2.5 mW per macro to the
macro's Liberty power, so each macro draws 6.97 mW there (55.8 of 78.9 mW in
run 006). Most of a macro's current enters through its M4 supply bars, so
over each macro M5 is mostly supply and dense M7 straps join every core M6
strap above it to M8, while M6 keeps the core pitch for the buses that cross
the field. The grid of run 006 (M8 and M9 at 1.6 um on 10.8 um, M5 at 0.12 um
on 2.16 um over the macros) dropped 4.42% on VDD and 4.22% on VSS, worst in
the east band and at the macros; the grid above was probed at 1.82% and
1.54% on the same layout and powers (run 010).

5. Clock structure
==================

5.1 Branches
------------

The root of ``clk`` enters on the north edge. Every register belongs to one
first-level branch, the branch that scan stitching gave it, so that lockup
latches stand exactly where chains cross branches. Clock gates and registers
off the chains join a branch by the unit in their instance name, and the rest
(reset synchronizers, counters on ``clk``) hang on the entries branch. A
branch is fed from the trunk through one or more heads: a head buffer for
each part of its ungated registers, and a head of its own for each clock
gate. The following table gives the branches, with the sinks planned for
``ENTRIES`` = 32, the sinks of run 018 and the heads and gates (copies
included) of trial 019r.

==========  =======  ========  ======  =====  ============================================
Branch      Planned  Sinks,    Heads   Gates  Contents
            sinks    run 018
==========  =======  ========  ======  =====  ============================================
entries     4,200    3,386     10      3      Entry array, and write steer behind its gate
lanes       950      1,030     7       0      Lane input registers and skid buffer
west        570      317       1       4      Column port registers of columns 0 to 3
macros      16       16        1       0      ``wclk`` and ``rclk`` of the eight macros
east        3,000    3,688     4       20     Column port registers of columns 4 to 7,
                                              fill, drain, RFO
axi         350      108       0       1      AXI clock gate, then the AXI slave registers
                                              on ``axi_clk``
bist        100      685       2       4      MBIST controller and comparators
==========  =======  ========  ======  =====  ============================================

The gates hold most of some branches: in the east branch the two drain slots,
the drain output, the fill data and columns 4 to 7 take 2,705 of the 3,688
registers, and in the west branch the four write gates take all but 4.
``scan_clk`` uses the same tree from the ``clk`` port. The TAP has its own
small tree on ``jtag_tck``, which in run 018 holds its pin buffer, 9 BUFx12
and 7 inverters of the netlist for the falling-edge registers, and clocks
the 63 TAP flops. A scan chain that passes from one branch to another does
so through a lockup latch.

5.2 Insertion delay of run 018
------------------------------

Release 1.1's tree is built for 60 ps of slew at the slow corner on every
pin of the tree, so that the typical and fast corners follow. Its levels
are given in the following table, with the cells of run 018, second ECO.

==========================  ==================================================
Level                       Structure
==========================  ==================================================
Pin buffer                  one BUFx12 at the ``clk`` pin (middle of the north
                            edge) and one at the ``jtag_tck`` pin, so that the
                            port's driver sees only a short stub
Trunk and branch heads      one BUFx12 per first-level branch at the centroid
                            of its sinks, fed by the tree builder's root. In
                            run 018 the trunk above the heads holds 26
                            buffers, 7 of them BUFx4 that delay early heads.
Branch trees                BUFx12, levels balanced, every clock net cut to
                            45 um of wire by buffering. Net-length and
                            design-rule repair add buffers of other sizes.
                            A driver whose loads see more than 40 ps at SS by
                            the placement estimate is upsized, a BUFx12 to
                            BUFx16f and then BUFx24.
Leaves                      clusters of at most 12 sinks within 24 um, about
                            20 fF per leaf net
Macros                      one BUFx12 per macro clock pin (25 fF each),
                            beside the macro's pin face outside the halo,
                            then one to four BUFx12 between it and the pin
                            that set the lead (42 in all in run 018). The
                            timing ECO sizes the last of them, the pin's
                            driver, on the routed layout's extraction,
                            among the sizes whose slew stays within 57 ps
                            at SS, TT and FF. Where no such size brings the
                            lead within 40 +/- 8 ps, a chain of one to three
                            delay buffers goes ahead of the driver (one
                            buffer until run 019). In run 018, second ECO,
                            it resized all 16 drivers, 9 to BUFx8, 5 to
                            BUFx12f and 2 to BUFx16f, and needed no delay
                            buffer.
==========================  ==================================================

Of the 1,120 buffers on the ``clk`` tree of run 018, second ECO, 1,010 are
BUFx12. The others are 15 tree buffers upsized for slew (8 BUFx16f and 7
BUFx24), the 16 macro pin drivers that the ECO resized, the 7 BUFx4 ahead of
branch heads, and 72 buffers from BUFx3 to BUFx24 that repair placed on clock
nets, 64 of them SLVT. The tree builder also hangs 235 dummy loads on ``clk``
leaf nets to even out their load.

Run 018's tree hung each gate below its branch head's tree, so a gated
register waited for two trees in series, and the tree builder balanced the
heads above them with chains of delay buffers. The following table gives
the latest sink of each branch at SS, by the placement estimate and
extracted with the flow's rules (``scripts/tree_stages.tcl``), on the final
layout that the current flow rebuilt from run 018's placed database. Its
tree is run 018's; its timing ECO sized the macro clock drivers again.

==========  ======  =========  ==========  ==========  ======  ====================
Branch      Sinks   Mean,      Latest,     Latest,     Stages  Stages above head,
                    extracted  estimate    extracted           arrival estimated
                    (ps)       (ps)        (ps)
==========  ======  =========  ==========  ==========  ======  ====================
lanes       1,030   502.6      543.8       541.6       18      11, 320.2 ps
east        3,688   488.5      552.9       538.1       17      4, 129.0 ps
west        317     510.0      529.7       535.3       18      10, 276.4 ps
bist        685     482.3      544.1       533.5       18      6, 177.7 ps
entries     3,386   497.9      514.7       509.9       16      8, 234.1 ps
axi         108     498.2      507.5       501.9       18      15, 411.1 ps
macros      16      429.5      459.1       451.5       15      8, 241.2 ps
==========  ======  =========  ==========  ==========  ======  ====================

Extraction reads the latest sinks 2 to 15 ps earlier than the placement
estimate, and the west branch 5.6 ps later, so the estimate at the tree
stage is a fair, slightly pessimistic guide. On extraction the lanes
branch is latest and the bist and west branches lie 27.7 ps apart. The
path to the latest sink of the east branch, a register of drain slot 0,
is given stage by stage in the following table.

====  ==============================  ==========  ======  ======  ========  =========
Step  Cell                            Master      Fanout  Wire    Estimate  Extracted
                                                          (um)    (ps)      (ps)
====  ==============================  ==========  ======  ======  ========  =========
1     pin buffer                      BUFx12      1       35.5    31.1      29.5
2     net repair buffer               BUFx6f SL   1       33.0    23.6      22.0
3     root of the builder's tree      BUFx12      2       44.8    33.9      32.9
4     root tree, level 1              BUFx12      2       42.8    35.6      35.5
5     ``clk_branch_east``             BUFx12      1       8.6     28.2      28.3
6     net repair buffer               BUFx5 SL    2       44.7    32.7      31.3
7     east tree, root                 BUFx12      2       56.3    38.6      37.2
8     east tree, level 1              BUFx12      4       32.6    39.1      39.2
9     drain slot 0 clock gate         ICGx4       1       31.8    34.6      31.8
10    net repair buffer               BUFx3 SL    1       27.4    28.2      25.8
11    gate's tree, root               BUFx12      2       59.1    38.0      35.5
12    gate's tree, level 1            BUFx12      2       36.8    35.3      35.7
13    gate's tree, level 2            BUFx12      3       19.9    31.7      31.9
14    net repair buffer               BUFx12f SL  2       5.3     18.2      18.3
15    net repair buffer               BUFx12 SL   6       55.2    33.2      31.8
16    net repair buffer               BUFx6f SL   4       37.5    30.1      30.1
17    leaf                            BUFx12      12      20.4    35.9      37.0
====  ==============================  ==========  ======  ======  ========  =========

The stage delay counts the cell and the wire to the next stage, and the
wire is the half-perimeter of the stage's net. The port's own wire adds
4.7 ps estimated and 4.2 ps extracted, for 552.9 and 538.1 ps in all.
Most stages cost 28 to 39 ps at SS, and half of them come from the tree's
structure rather than from distance: the gate below a head's tree (steps
5 to 8), the root tree above the heads (steps 3 and 4) and net repair on
the builder's long segments (steps 2, 6, 10 and 14 to 16). The delay
chains of the lanes and axi branches, 11 and 15 stages above their heads,
then bring every branch to the east branch's mean.

5.3 Tree of release 1.2
-----------------------

The tree of release 1.2 is built in the order of the following table, which
gives each level with its cells and its delay at SS by the placement
estimate on the latest path of trial 019r (run 019) outside the useful skew
of the ``fill_valid`` registers, to a lane input register.

======================  ==========================================  ==========
Level                   Structure                                   Stage (ps)
======================  ==========================================  ==========
Pin buffer              one BUFx24 at the ``clk`` pin, driving the  57.3 from
                        88 um trunk down to the tap, with the       the port
                        macro head beside it at the near end
Tap                     two BUFx24 at the sinks' mean height below  60.5
                        the pin, one for the southern and one for
                        the northern half of the feeders (27 loads
                        each in run 020, 28 in release 1.2)
Feeders                 a BUFx16f for each head (``clk_feed_*``)    41.2
                        and for each clock gate (``clk_branch_*``,
                        numbered on from the branch's heads), each
                        with a wire of its own from the tap, and a
                        BUFx16f repeater at the middle of a wire
                        over 90 um (16 feeders)
Balance                 BUFx12f skew buffers ahead of a head or     39.3
                        gate whose mean lies over 15 ps below the   (2 on
                        latest unit's mean                          this path)
Heads and gates         a BUFx12f at the centroid of each part of   20.2
                        a branch's ungated registers, and a copy
                        of each clock gate for each part of its
                        registers, parts cut at the median until
                        each fits 60 um or would hold under 80
                        sinks (56 heads and gates); each gate
                        moved by the tree builder to the root of
                        its tree
Branch trees            the tree builder, BUFx12f to BUFx24, every  71.2
                        net cut to 45 um by net repair with no      (2 levels)
                        buffer below BUFx12, drivers whose loads
                        see over 40 ps upsized, and a BUFx24 that
                        still sees over 55 ps copied on its own
                        input net with half of its loads (6)
Leaves                  BUFx12f to BUFx16f, at most 30 sinks        32.1
                        within 30 um
Total                                                               321.8
======================  ==========================================  ==========

The trunk and the feeder wires are routed at twice the spacing and the
layers' own width. The kit allows on M4 to M7 only the widths of its width
table (24 nm, then 120 nm and up) and rectangles only, so wires at twice
the width (48 nm), as trial 019t first had them, left the detailed route
with 270 rect-only violations on those nets (run 019, section 8). The
placement estimate takes the layers' own width either way. Nothing on the trunk delays one
branch against another: a head's own tree alone sets its arrival, and only
an early head or gate gets skew buffers. A gate copy is the same cell on the
same enable, test enable and clock nets as its original, so both gate the
same edges; the tree step checks this for each copy and stops on any
difference, and ``scripts/check_clock_gating.tcl`` compares every clock
pin's clock and gates on the final layout with placement's. With parts of 60 um, the write steer group, MBIST compare, fill
data, drain output and both drain slot gates take 17 copies in all. The
macro head takes the clock from the trunk beside the pin buffer, a stage
ahead of the other heads, since the macros must lead their column port
registers. Below it the macro branch is as before: one BUFx12 per macro
clock pin beside the pin face, then the delay that sets the lead (section
5.4 below). The hold repair after the tree may use the kit's hold delay
cells and reads SS and FF in one session, keeping 60 ps of setup slack
(trial 019t).

On the routed layout the two taps, with their 56 feeders and heads packed
in about 6 um square, read 61 to 95 ps at their loads' inputs at SS on
extraction (run 019, section 10), where the placement estimate, which
prices clock wire at M5's resistance with no via, had read under 60 ps.
The clock fix stage after the hold fix (``flow/clock_fix.tcl``, run 019
section 12) therefore adds a level below each tap on the routed database:
each tap drives four BUFx16f within 7 um, and each of those six or seven of
its former loads, cut by place (two rows by height, two columns by x). It
also copies the ``clkbuf_0`` drivers of the fill data gate's two parts
beside them, so that each drives eight of its part's 16 BUFx24, and sets
the macro leads again, by taking delay cells out of the macro pins' own
chains or by putting one delay buffer ahead of a driver whose lead is over
44 ps. On run 020c the worst clock pin reads 57.5 ps at SS, at the input
of a fill data gate buffer (``clkbuf_4_12_0`` of part 3), and no pin is
over 60 ps at any corner.

On the routed layout of release 1.2 (run 019, section 8.4), the ECO's
extraction read the macro leads at FF, with the tree's BUFx12 drivers, at
40.1 to 69.4 ps, against 24.1 to 35.0 ps by the tree's placement estimate
and 33.1 to 50.9 ps on the global route's estimate; the pins of columns 2,
3, 6 and 7 read 12 to 24 ps above the global route's figure, and those of
columns 0, 1, 4 and 5 within 7 ps of it (the cause was not looked into). One delay buffer takes about
15 ps off a lead, so the lead step now chains up to three: it resized 14
drivers and put 11 delay buffers ahead of 9 pins (two BUFx4 ahead of each
pin of column 3), for leads of 39.5 to 46.6 ps at FF. The tree's own aim of
28 ps, set from run 006's gap of 11.7 ps, left columns 2, 3, 6 and 7 about
20 ps further ahead than wanted on extraction; it was left as it is in this
release, since the lead step absorbs the gap.

The following table gives the figures of run 018's tree and of the trials of
run 019 at SS by the placement estimate. The run record gives the rest.

=========================================  =======  =======  =======  =======  =======  =======
Figure                                     Run 018  019e     019h     019i     019s     019r
=========================================  =======  =======  =======  =======  =======  =======
Latest branch at SS (ps)                   552.9    357.1    323.2    335.3    335.2    335.2
Worst clock pin slew at SS (ps)            49.4     61.8     59.7     81.5     59.2     59.2
Worst branch pair (ps)                     17.7     8.1      9.2      6.4      6.1      6.1
Mean loss, placement to tree (ps)          66.5     69.5     74.8     55.6     57.5     55.5
Setup WNS at SS, global route (ps)         +2.4     -16.1    -9.6     +7.8     +4.9     -21.1
Hold at FF after the tree's repair (ps)    -50.9    -39.4    -34.7    -36.8    -27.8    -12.6
Clock buffers                              1,126    622      722      1,166    1,215    1,215
=========================================  =======  =======  =======  =======  =======  =======

The latest branch of trial 019r is 335.2 ps by the placement estimate at the
24 ``u_fill.fill_onehot`` registers behind the ``fill_valid`` useful skew,
and 321.8 ps elsewhere; run 018's gap between estimate and extraction
(section 5.2) would put it at about 320 to 333 ps extracted, against the
330 ps wanted. Parts of 60 um instead of 90 um keep every level below a
head short enough that net repair adds no buffer on most paths, which took
the spread of one unit's registers from -33.5 to +26.1 ps about the mean
to about -13 to +18 ps, but each of the 56 heads and gates builds its own
tree, so the tree holds 1,215 buffers and 527 dummy loads against trial
019h's 722 and 244. The mean loss of 55.5 ps is mostly the derate on clock
paths that part at the pin buffer (40.6 ps). Trial 019r's hold repair
meets hold at FF on every endpoint of its buffers and leaves two setup
endpoints at global route at -21.1 ps; trial 019s, with the repair at FF
alone, meets setup at global route (+4.9 ps) and leaves hold to the ECO.
Trial 019t, the flow, is trial 019r keeping 60 ps of setup slack in the
repair instead of 40: setup +27.2 ps at global route, hold met at FF on
every endpoint of its buffers, mean loss 51.8 ps.

5.4 Macro clock lead
--------------------

The macro clock pins are clocked about 40 ps ahead of the column port
registers that drive them. The lead is set at the fast corner, where hold
binds, to within 8 ps. The tree aims at 28 ps by its placement estimate,
since sign-off's extraction put the leads of run 006 11.7 ps above it. The macros need 50 ps of hold on every input, and a
delay cell on each of the 1,136 macro inputs would cost more area than the
write path can spare in setup. The following table derives the hold slack at
the fast corner.

================================================================  ==========
Item                                                              ps
================================================================  ==========
Macro hold (typical view, used at every corner)                   50
Hold uncertainty                                                  8
Macro clock lead                                                  -40
OCV on the non-common clock path, 5% early and late on about      17
170 ps on each side
Data delay needed after the register's clock edge                 35
SDFH clock-to-QN at the fast corner into one macro pin            40 to 47
Hold slack                                                        5 to 12
================================================================  ==========

Without the lead every macro input would miss hold by 28 to 35 ps. The lead
costs the write path 40 ps of setup, where the column port register to macro
path has about 1 ns to spare at the slow corner. The read path gains the same
40 ps. If the first hold figures fall short, the lead can grow by about 20 ps
before the write path notices. A macro-pin hold miss must be answered by
moving the lead, not by delay cells on the macro inputs.

6. Budgets
==========

6.1 Lookup loop
---------------

The lookup loop runs from the lane input registers and the entry state
through the CAM compare to the entry's tag, state and mask registers, so that
the next beat sees the result. The following table re-derives its estimate at
the slow corner.

================================================================  ==========
Step                                                              ps
================================================================  ==========
Scan flop clock-to-output at real slew and load                   90
Address fan-out to every entry and to the other lanes             150
42-bit compare                                                    110
Miss reduction and allocation prefix                              120
Hit and lane priority                                             60
Mask update and clock-gate enable                                 80
Setup                                                             30
Data path and setup                                               640
Late derate of 5% on the 610 ps data path                         31
OCV on the non-common clock path (two branches)                   12
Setup uncertainty                                                 40
Total                                                             723
Slack against 1,250 ps                                            527
================================================================  ==========

The loop fits one cycle with a margin that allows the logic and wire delay to
grow by about 80% before it fails. The placed figure replaces this estimate.

6.2 Paths across the macro field
--------------------------------

The fill and drain buses reach macros between pins on opposite edges, and the
fixed latencies leave no room for added stages. The following table gives the
slow-corner estimates of the paths that cross the field. None needs a stage
of its own.

========================================  ==========================  ======  ======
Path                                      From and to                 ps      Slack
========================================  ==========================  ======  ======
Fill data of columns 0 to 3               fill input register to      250     1,000
                                          west column port registers
Fill mask of the filled entry             fill id (east) through the  470     780
                                          entry's mask (west) to
                                          columns 4 to 7
Lane data of columns 4 to 7               lookup register to east     375     875
                                          column port registers
Drain read of columns 0 to 3              macro read port (40 ps      355     895
                                          ahead) to the drain buffer
========================================  ==========================  ======  ======

The macro read figure is 218 ps with the 10% derate for a typical-only view
(240 ps).

6.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The
following table gives what is left inside the block after the outside delay
and the setup uncertainty of 40 ps. Each interface has its registers at its
own edge.

=========================  ==========  ==========  ==========  ============================
Ports                      Clock (ps)  Outside     Inside      Register
=========================  ==========  ==========  ==========  ============================
``elem_``                  1,250       500         710         lane input, ready
``drain_``                 1,250       560         650         drain output, grant, done
``rfo_``, ``fill_``        1,250       680         530         RFO, fill input, recall,
                                                               credit
``axi_``                   2,500       1,250       1,210       AXI slave
``rst_n``, ``clk_phase``   1,250       625         585         synchronizer, AXI clock gate
``scan_``                  10,000      5,000       4,960       first and last scan flops
``jtag_tms``,              40,000      20,000      19,960      TAP, rising edge
``jtag_tdi``
``jtag_tdo``,              40,000      20,000      19,960      TAP, falling edge
``jtag_tdo_en``                        from fall
=========================  ==========  ==========  ==========  ============================

The AXI clock gate sits at the head of its branch, ahead of the mean register
arrival, so ``clk_phase`` loses that branch's insertion delay (about 100 ps)
from its 585 ps. ``jtag_tdo`` is launched on the falling edge of ``tck`` and
is counted from that edge to the next rising edge, where the next device
samples it.
