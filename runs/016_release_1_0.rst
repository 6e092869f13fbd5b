.. ============================================================================
.. 016_release_1_0.rst    Release 1.0, one make signoff from a clean checkout
.. ============================================================================

==========================================
Run 016: release 1.0, make signoff
==========================================

Run 016 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit aeeed46 (the current RTL of commit 8a633a0 and the flow of run 014,
with the back end pinned at 8 threads), its ``build/`` linked to an empty
folder and ``HOME`` set to an empty folder. Every stage ran at that commit:
synthesis, scan, floorplan, grid, placement, the clock tree, global and
detailed route, the timing ECO and finish, then ``signoff run`` and the
project's scripts. No stage failed and none was run again. The views were
made afterwards by ``make views`` of commit aeeed46, and the pictures by the
picture scripts of commit 5e8c8d2, both from its final database.

1. Figures by stage
===================

The following table gives the stage figures at SS for setup and FF for
hold, each with its own estimate, against run 014, whose database was
built from the same RTL and flow at 8 threads.

=======================================  ==============  ==============
Stage                                    Run 014         Run 016
=======================================  ==============  ==============
Synthesized netlist                      MD5 8d0fb573    MD5 8d0fb573
Placement, repaired (110 ps margin)      +110.0 ps       +110.0 ps
Legalized wire (um)                      525,828         525,828
Clock tree, slow corner alone            -28.6 ps        -28.6 ps
Hold at FF after the tree's repair       -47.7 ps        -47.7 ps
Hold buffers                             6,244 (cap)     6,244 (cap)
Global route, setup at SS                -68.2 ps        -68.2 ps
Global route, TNS at SS                  -33.2 ns        -33.2 ns
Global route wire (um)                   814,962         814,962
Detailed route wire (um), vias           679,509,        679,509,
                                         838,209         838,209
Detailed route violations                0               0
=======================================  ==============  ==============

Run 016 repeats run 014 exactly up to the routed database: the same
figures at every stage and the same log of the ECO's first steps. The
database files differ in their bytes but not in these figures.

2. Timing ECO
=============

The ECO was first run on run 014's own routed database while run 016
placed and routed, in a clone of the same commit, as the early reading of
what run 016's ECO would meet. Its steps and figures came out the same in
both (the same cells changed, the same route figures and the same final DEF and
netlist, byte for byte). The following table gives the ECO's own check, with
extracted parasitics and one corner a session, against the flow's
constraints (setup and hold in ps, TNS in ns).

=======  ======================  ===================  ===================
Corner   Figure                  Routed               After the ECO
=======  ======================  ===================  ===================
SS       setup WNS / TNS         -111.2 / -159.3      -13.9 / -0.15
SS       hold WNS / TNS          -51.9 / -3.98        +23.5 / 0
SS       slew violations         111                  0
TT       setup WNS               +172.9               +172.0
TT       hold WNS / TNS          -44.9 / -5.31        +11.0 / 0
FF       setup WNS               +256.9               +256.0
FF       hold WNS / TNS          -40.2 / -7.29        +1.5 / 0
all      capacitance violations  0                    0
all      route violations        0                    0
=======  ======================  ===================  ===================

The fast step repaired 881 hold endpoints with 1,956 hold buffers (the
final database holds 8,200 against 6,244 before the ECO, although the
resizer's own line reads "Inserted 200 hold buffers"), and the slow step repaired 36 slew violations (47 buffers, 17
resized) and setup on 3,673 endpoints by resizing 75 cells, 63 of them to
a faster threshold voltage, which its incremental global routes put at
+0.35 ps. The route step routed 4,102 nets again (4,081 changed, 21 with
a wire point on a gcell line over their own pin) with 0 violations, and
526 kept wires changed. The route step took 1 h 17 min at 4 threads with
a peak of 13.6 GB beside run 016's detailed route.

The slow step's own estimate was +0.35 ps, so the 14.2 ps left at SS is
what the global routes of the changed nets read faster than their detailed
routes.

3. Sign-off
===========

``signoff run`` started on the final database at 22:48, at -j 3. It did not
finish in this work's time: the timing audit of func at SS, which took 16
minutes in run 007, ran for more than an hour, and the audits of bist,
shift and jtag follow it one at a time. The run was stopped after 1 h 33
min with the clocks, sdc, constrained and exceptions groups, the goals and
the record not given, so it has no verdict line and ``runs/signoff.csv`` was
not renewed. The lock check was N/A, since the clone had no copy of the
locked limits beside it to compare with. The groups that it gave, in the
order they came:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 165 s
   PASS  crossings    9 of 9 items passed, 546 s
   PASS  macros       7 of 7 items passed, 1149 s
   FAIL  equiv        5 of 6 items passed, 1200 s
           fail registers: 1 of 9274 registers' next states differ from the synthesised netlist: u_lane_input.lane_line[140]
   PASS  coverage     3 of 3 items passed, 1251 s
   PASS  power        3 of 3 items passed, 1311 s
   PASS  bench        16 of 16 items passed, 1331 s
   PASS  parasitics   3 of 3 items passed, 1502 s
   FAIL  electrical   25 of 26 items passed, 1503 s
           fail pending/slew/*: nothing fails under the pending row wcb:electrical:slew/*: remove the row
   OPEN  slack        78 of 84 items passed, 1505 s
   PASS  corners      17 of 17 items passed, 1505 s
   PASS  routing      6 of 6 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  drc          3 of 3 items passed, 2399 s
   FAIL  gatesim      15 of 24 items passed, 2406 s
   PASS  mutants      2 of 2 items passed, 2693 s
   FAIL  rtl          3 of 6 items passed, 3313 s
           fail outputs: 1 of 721 outputs differ from the RTL: axi_bresp[1]
           fail registers: 4918 of 9458 registers' next states differ from the RTL: u_axi.axi_rdata[0], ...
           fail macros: 497 of 1152 macro inputs differ from the RTL: g_column[7].u_port.u_ram.u_macro/wmask_in[0], ...

Setup at SS misses on 23 endpoints in func, bist and jtag, all launched by
one register, ``u_lane_input.lane_line[149]``: 11 end in the RFO control's
wait sequence (worst -13.9 ps) and 12 in the lane input's spare data (worst
-8.6 ps). TT and FF meet setup in every mode. The 20 worst paths are these
(ps):

.. code-block:: text

     -13.9  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[2][27]$_DFFE_PP_/D
     -13.3  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[2][24]$_DFFE_PP_/D
     -12.9  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[2][26]$_DFFE_PP_/D
     -12.3  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[2][25]$_DFFE_PP_/D
      -8.6  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[12]$_DFFE_PP_/D
      -7.9  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[0][19]$_DFFE_PP_/D
      -7.5  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[29]$_DFFE_PP_/D
      -7.2  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[0][18]$_DFFE_PP_/D
      -7.1  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[0][17]$_DFFE_PP_/D
      -6.6  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[16]$_DFFE_PP_/D
      -6.5  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[0][16]$_DFFE_PP_/D
      -6.5  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[1][19]$_DFFE_PP_/D
      -5.8  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[1][17]$_DFFE_PP_/D
      -5.5  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[107]$_DFFE_PP_/D
      -5.2  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[113]$_DFFE_PP_/D
      -4.7  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[41]$_DFFE_PP_/D
      -4.2  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[90]$_DFFE_PP_/D
      -3.8  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_rfo_control.wait_seq[1][16]$_DFFE_PP_/D
      -3.4  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[36]$_DFFE_PP_/D
      -3.3  u_lane_input.lane_line[149]$_DFFE_PP_/QN  ->  u_lane_input.spare_data[91]$_DFFE_PP_/D

Hold is met in func, bist and jtag at every corner. In shift mode it misses
on AXI input ports into their first registers (7, 17 and 26 endpoints at
SS, TT and FF, worst -21.5 ps from ``axi_rst_n`` into the AXI reset
synchronizer). The flow and the ECO repair hold against the flow's
constraints, which time the AXI ports against ``axi_clk``. Shift mode has
only ``scan_clk`` and ``tck``, so these port paths are timed there against
another clock and another reference arrival, which no stage of the flow
checks.

.. code-block:: text

   shift SS:
     7 failing endpoints, total -0.059 ns
     axi_rst_n                    -> u_clock_reset                    1  worst   -21.5 ps  total  -0.021 ns
     axi_wdata                    -> u_axi                            1  worst   -17.9 ps  total  -0.018 ns
     axi_arvalid                  -> u_axi                            1  worst   -10.8 ps  total  -0.011 ns
     axi_awaddr                   -> u_axi                            2  worst    -3.2 ps  total  -0.006 ns
     axi_wstrb                    -> u_axi                            2  worst    -1.8 ps  total  -0.002 ns
   shift TT:
     17 failing endpoints, total -0.058 ns
     axi_rst_n                    -> u_clock_reset                    1  worst   -17.5 ps  total  -0.018 ns
     axi_wdata                    -> u_axi                            2  worst   -14.9 ps  total  -0.015 ns
     axi_arvalid                  -> u_axi                            1  worst    -5.5 ps  total  -0.006 ns
     axi_wstrb                    -> u_axi                            3  worst    -4.3 ps  total  -0.008 ns
     axi_awaddr                   -> u_axi                            5  worst    -2.4 ps  total  -0.008 ns
     axi_araddr                   -> u_axi                            5  worst    -1.0 ps  total  -0.003 ns
   shift FF:
     26 failing endpoints, total -0.092 ns
     axi_rst_n                    -> u_clock_reset                    1  worst   -15.5 ps  total  -0.016 ns
     axi_wdata                    -> u_axi                            7  worst   -13.3 ps  total  -0.019 ns
     axi_arvalid                  -> u_axi                            1  worst    -6.1 ps  total  -0.006 ns
     axi_wstrb                    -> u_axi                            3  worst    -5.7 ps  total  -0.013 ns
     axi_awaddr                   -> u_axi                            6  worst    -4.9 ps  total  -0.021 ns
     axi_araddr                   -> u_axi                            8  worst    -3.3 ps  total  -0.017 ns

4. Equivalence and gate-level simulation
========================================

Equivalence failed on one register, ``u_lane_input.lane_line[140]``, whose
next state differs from the synthesized netlist, and the gate-level bench
on the final netlist failed 9 of its 12 runs from every initial state
("RFO id 9 for line 20eb7b471f0, which holds no pending element", and a
drain beat out of allocation order). The functional fan-in of that register
was traced through every stage's database: it is unchanged from the
clock tree on, and the tree step changed it. There the scan reorder had
traced the path from each chain segment's last cell to its lockup latch
back through repeaters, and one of them, a placement buffer on the output
of ``u_lane_input.spare_line[140]``, also drove functional logic. The
restitch moved that buffer's input to the new last cell,
``u_lane_input.spare_column[0]``, and with it the A1 input of ``_79513_``
(OA211) in the next-state logic of ``lane_line[140]``. Run 014 has the
same fault, since it ran the same step.

Commit 7b78681 traces chains only through repeaters that carry the scan
path alone, and fails the tree step if any functional input changes
source. On run 016's placed database the old trace with the new check
stopped with "functional input moved: _79513_/A1 from
u_lane_input.spare_line[140]/QN to u_lane_input.spare_column[0]/QN", and
the new trace left all 128,400 functional inputs unchanged. Release 1.0
keeps the faulty netlist, since it is the layout of this run.

The check of the output ports and registers against the RTL (``rtl``)
failed on 4,918 registers and 497 macro inputs. Its registers are paired
with the RTL's and proved step by step, so one register whose logic is
wrong can leave every register downstream of it unproved; that the whole
failure follows from ``lane_line[140]`` is likely but was not shown.

5. The project's checks
=======================

The project's checks of ``make signoff`` were run from its recipe on the
final database beside sign-off's audits, since the recipe runs them only
after ``signoff run``. Their results:

============================  ======  ===============================================
Check                         Result  Figure
============================  ======  ===============================================
Chain description             done    ``doc/scan.rst``, ``doc/wcb_scan_chains.def``
Scan shift simulation         pass    16 chains of 575 or 576 cells, 4,119 bits over
                                      832 cycles, 0 mismatches
Chain check                   pass    9,209 of 9,209 flops outside the TAP, 5 lockups
Four-state reset simulation   pass    845 checks, 0 unknown
Production test               pass    22 of 22: BIST through the TAP with three stuck
                                      bits and three mask pins logged exactly, BIST
                                      around an ``rst_n`` reset, the TAP tests and
                                      shift through all 16 chains
Clock report                  fail    SS: 10 tree pins over 60 ps (worst 63.6 ps at
                                      the ``u_fill.data_clk`` leaves), bist and west
                                      branches 25.9 ps apart; TT passes (57.1 ps);
                                      FF: macro clock lead of column 1 at 50.4 and
                                      48.7 ps and of column 2's rclk at 31.7 ps
                                      against 40 +/- 8 ps, in func, bist and
                                      jtag; shift mode stopped with a Tcl domain
                                      error, the branch latencies reading -inf
Design report                 pass    51.6% of the core, 70,678 placed instances
                                      without fill, SLVT 1.5% of cells (1,032)
============================  ======  ===============================================

The production test does not exercise the lookup path of ``lane_line[140]``,
so it passes on the faulty netlist.

6. Views and pictures
=====================

``make views`` of commit aeeed46 built the hand-off views from the final
database and loaded each one:

.. code-block:: text

   env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 SLOW_LIB_FILES="/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz /opt/orfs/flow/
   env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 SLOW_LIB_FILES="/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz /opt/orfs/flow/
   env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 SLOW_LIB_FILES="/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz /opt/orfs/flow/
   PASS  wcb.v: 66924 instances, 8 macros, 1841 ports
   PASS  wcb.lef: 124.794 x 187.38 um, 1841 signal pins on their edges, VDD and VSS on M9, obstructions on M1,M2,M3,M4,M5,M6,M7,M8,M9
   PASS  wcb_SS.spef: 68290 netlist nets, every loaded net annotated, 286 drivers without a load
   PASS  wcb_TT.spef: 68290 netlist nets, every loaded net annotated, 286 drivers without a load
   PASS  wcb_FF.spef: 68290 netlist nets, every loaded net annotated, 286 drivers without a load
   PASS  wcb_physical.v: 158800 instances, 91876 of them fill, decap and tap cells
   PASS  wcb_func.sdc: clocks axi_clk clk tck
   PASS  wcb_bist.sdc: clocks axi_clk clk tck
   PASS  wcb_shift.sdc: clocks scan_clk tck
   PASS  wcb_jtag.sdc: clocks axi_clk clk tck
   PASS  wcb_SS.lib: 1843 pins as in wcb.lef, and in a small top at 800 MHz the fill_valid setup slack is 1270.8 ps and the drain_req slack 388.7 ps
   PASS  wcb_TT.lib: 1843 pins as in wcb.lef, and in a small top at 800 MHz the fill_valid setup slack is 1290.1 ps and the drain_req slack 617.7 ps
   PASS  wcb_FF.lib: 1843 pins as in wcb.lef, and in a small top at 800 MHz the fill_valid setup slack is 1295.3 ps and the drain_req slack 747.9 ps
   PASS  wcb.gds: top cell wcb 124.794 x 187.380 um, 1061890 instances (cells and vias), M1 to M9 and V1 to V8 present, 1843 pins labelled, 8 fakeregfile_64x64 ref
   VIEWS PASS

``runs/016_layout.png`` was drawn from the final GDS by
``scripts/layout_picture.py`` and ``runs/016_placement.png`` from the placed
database by ``scripts/placement_picture.py``, both of commit 5e8c8d2.

7. Stage times
==============

=====================  ===========  =================================
Stage                  Ended        Time
=====================  ===========  =================================
Synthesis              19:36        10 min
Floorplan, placement   19:47        11 min
Clock tree             19:53        6 min
Global route           19:58        5 min
Detailed route         21:09        71 min at 8 threads
Timing ECO             22:46        97 min at 4 threads (route 80 min)
Finish                 22:48        2 min
Sign-off               stopped      see section 3
=====================  ===========  =================================

8. Not run
==========

``signoff run signoff/wcb.toml --release`` was not run, since the release
bars compare the figures with a record that this run did not renew and the
run that would renew it did not finish. The sign-off groups clocks, sdc,
constrained and exceptions, the goals and the record were not given. Shift
mode of the clock report did not run to a result.

