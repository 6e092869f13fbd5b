.. ============================================================================
.. 019_clock_tree.rst    Clock tree of release 1.2, trials on run 018's placement
.. ============================================================================

================================================
Run 019: clock tree of release 1.2, trials
================================================

Run 019 rebuilt the clock tree from run 018's placed database (the same
database byte for byte) in five trials, 019a to 019e, each taken through
the tree, its repair and global route at 4 threads. Each trial was judged
on placement estimates at the tree stage and at global route, with
``scripts/tree_stages.tcl`` for the tree and ``scripts/tree_loss_report.tcl``
for the loss and the hold buffers. The aims were the latest branch at
most 330 ps at SS on extraction, every clock pin within 60 ps of slew at
SS, TT and FF, branch means within 25 ps of each other, and the macro clock
lead left to the ECO's lead step. Nothing was routed in detail and
sign-off was not run.

1. Run 018's tree
=================

Run 018's tree is 553 ps deep at SS by the placement estimate, and its
latest register is in drain slot 0. Extracted on the final layout that the
current flow rebuilt from the same placed database, with the same tree, its
latest sinks read 541.6 ps (lanes) and 538.1 ps (east), 2 to 15 ps below
the estimate. The stage table of the east path, estimated and extracted,
is in the floorplan document (section 5.2). Three things make it latest:

- Every clock gate hangs on its branch's tree, so its registers wait for
  the head's tree and then the gate's own. In the east branch the gates
  hold 2,705 of 3,688 registers, and the drain slot gate sits at stage 9
  of 17.
- The tree builder's root tree from the pin to the heads is four stages,
  and its delay chains put the lanes head 11 stages and the AXI gate 15
  stages below the pin, so that every branch reaches the east branch's
  mean (500 ps).
- Net repair at 45 um puts six buffers on the path, where the builder left
  long segments (a BUFx6f, a BUFx5, a BUFx3 and three near the leaf).

The following lines are from the stage table (``tree_stages.tcl`` on run
018's tree database)::

  branch    sinks  mean_ps  latest_ps  stages  above   head_ps cells_ps wires_ps
  east       3688    500.1      552.9      17      4     129.0    492.2     60.7
  bist        685    494.2      544.1      18      6     177.7    500.3     43.9
  lane       1030    503.1      543.8      18     11     320.2    501.2     42.7

2. Trials
=========

Trial 019a built a trunk of its own: a pin buffer, a tap at the sinks' mean
height and one feeder per branch, with every clock gate on its branch's
feeder beside the head instead of below the head's tree, BUFx12f tree
buffers and leaves of 20 sinks. Trial 019b gave every head and every gate a
feeder of its own. Trial 019c cut each branch's sinks into parts of at most
90 um with a head each. Trial 019d took the macro head off the feeders,
raised the net repair's length to 52 um and went back to small leaves
(BUFx12, 16 sinks within 24 um). Trial 019e took 019c's leaves and net
repair with 019d's macro head. The flow of each trial is its commit on the
branch. The following table gives the figures at SS by the placement
estimate, hold at FF, against run 018.

=========================================  =======  =======  =======  =======  =======  =======
Figure                                     Run 018  019a     019b     019c     019d     019e
=========================================  =======  =======  =======  =======  =======  =======
Latest branch at SS (ps)                   552.9    364.0    372.2    354.0    356.2    357.1
Latest sink by branch (ps): east           552.9    361.9    358.3    346.3    356.2    349.4
bist                                       544.1    364.0    350.4    354.0    350.0    357.1
lanes                                      543.8    360.2    342.0    336.7    333.4    340.1
entries                                    514.7    342.8    372.2    335.0    336.6    338.2
west                                       529.7    337.4    332.4    319.3    329.7    322.6
axi                                        507.5    334.6    324.8    312.8    333.6    316.3
macros                                     453.5    292.8    281.6    287.8    292.1    290.2
Clock buffers                              1,126    756      626      615      898      622
Dummy loads                                242      213      191      199      230      199
Worst clock pin slew at SS (ps)            49.4     60.1     77.7     57.3     61.8     61.8
at TT (ps)                                 -        56.0     69.8     50.2     52.4     52.4
at FF (ps)                                 -        56.9     68.9     49.9     53.1     50.0
Pins over 60 ps at SS                      0        2        18       0        1        1
Worst branch pair (ps)                     17.7     11.2     10.2     8.0      11.6     8.1
Macro lead at FF after the tree (ps)       -        -        -        10.2 to  18.5 to  18.3 to
                                                                      34.5     34.1     33.4
Mean loss, placement to tree (ps)          66.5     84.9     91.0     69.1     58.3     69.5
of which derate on the clock paths (ps)    41.8     38.4     35.0     33.9     33.6     34.2
Setup WNS at SS, tree (ps)                 +22.9    -14.1    -4.2     -6.7     -33.2    -7.2
Setup TNS at SS, tree (ps)                 0        -23.3    -7.0     -8.0     -72.1    -9.6
Setup WNS at SS, global route (ps)         +2.4     -13.7    -6.4     -12.2    -19.3    -16.1
Setup TNS at SS, global route (ps)         0        -29.4    -10.8    -201.6   -30.5    -275.9
Hold at FF after the tree's repair (ps)    -50.9    -44.5    -27.2    -39.4    -45.1    -39.4
Hold buffers after the tree (all at cap)   6,253    6,214    6,198    6,198    6,229    6,198
Global route overflow                      0        0        0        0        0        0
=========================================  =======  =======  =======  =======  =======  =======

Run 018's row is its tree database as rebuilt from the same placed database
(the same tree flow, +29.2 ps at the slow step and -50.9 ps of hold after
repair, as run 018 read), and its loss and setup figures are those of its
record. Its TT and FF slews were not measured here. From trial 019c on,
hold after the repair does not count the macro inputs left to the lead
step. The macro lead is each macro's lead over its column port registers
at FF by the tree's own estimate, against the 28 +/- 8 ps that it aims
at.

Trial 019b's leaves of 30 sinks broke the slew target at every corner, and
its entries head, over 3,046 sinks and the core's height, came out latest.
Trial 019c cut that head in three and met the slew target, and its derate
loss fell to 33.9 ps against run 018's 41.8 ps. Its macros were late: four
of the eight led their column port registers by only 10 to 18 ps at FF
against the 28 ps that the tree aims at.

Trials that were only taken through the tree step, on the same database,
chose the settings: the net repair at 70 um and at 60 um left 79 and 19
pins over 60 ps; BUFx12f leaves of 30 sinks at 52 um left 11 over 60 ps,
the level above them driving 12 leaves of 2.26 fF each; the builder's
``-distance_between_buffers 40`` made the entries branch 20 ps later; a
rebuild of every tree above its leaves as a fanout tree of BUFx16f, eight
loads within 40 um a level, left one drain slot gate's registers at a mean
of 378.7 ps, since a gate's tree over 170 um kept three levels; and heads standing at the tap without feeders left the
latest branch at 377.9 ps.

3. Best trial
=============

Trial 019c is the best tree on its own figures: its latest branch is
354.0 ps by the placement estimate against run 018's 552.9 ps, every clock
pin is under 60 ps at all three corners, the branch means lie within 8.0
ps, and the derate part of the loss falls from 41.8 to 33.9 ps. Its macros
were late, though: four of the eight led their column port registers by
only 10 to 18 ps at FF against the 28 ps that the tree aims at. Trial 019e,
the branch's flow, is 019c with the macro head on the tap buffer, which
brings seven of the eight leads to 25.2 to 33.4 ps (one at 18.3 ps) for
3 ps more on the latest branch; its macro head's input, at the end of a
44 um wire on the tap net, is its one pin over 60 ps at SS (61.8 ps). Trial
019d's small leaves left the tree as deep, and its fill_onehot registers
lay 27 ps before the mean, so the fill_valid input missed setup by 33.2 ps
after the tree.

On extraction the same tree reads close to its estimate (section 5.2 of
the floorplan document): the latest sinks of run 018's branches came out
2 to 15 ps earlier extracted than estimated, and the west branch 5.6 ps
later. Trials 019c to 019e would so read about 340 to 360 ps extracted,
over the 330 ps wanted. What limits them is the trees below the drain
slot, drain output, fill data and MBIST compare gates: each gate clocks
520 to 630 registers spread over the full height of the east band or of
the macro field, so below the gate its tree needs three levels of 45 to
50 um wires and a leaf, and net repair adds one or two buffers on its
longest segments. Those gates' means, with the MBIST head's in trial
019c and 019e, set the balance target (316.9 ps in 019c, 330.2 ps in 019d
at the drain slot 1 gate), and every other head is delayed up to it. The trunk
takes 108 to 111 ps from the pin to the feeders' inputs, 50 to 52 ps of
it in the tap buffer that drives 25 feeders.

The loss from placement to the tree stays above the 40 ps allowed in every
trial (58.3 to 91.0 ps mean), since 33 to 38 ps of it is still the derate
on clock paths that part at the tap, and setup at global route is negative
in every trial, worst on the fill_valid input into ``u_fill.fill_onehot``.

4. Hold buffers by cause
========================

The following table counts the hold buffers after the tree by the endpoint
of the worst hold path through each, at FF, as run 018's record does.

=============================================  =======  =======  =======  =======  =======  =======
Class                                          Run 018  019a     019b     019c     019d     019e
=============================================  =======  =======  =======  =======  =======  =======
functional D from input port (``axi_*``)       102      103      96       102      104      103
functional D from input port (``drain_*``)     0        0        0        0        1        0
functional D from input port (``elem_*``)      1,803    1,768    938      1,967    1,823    1,972
functional D from input port (``fill_*``)      518      521      518      525      518      529
functional D from input port (``jtag_*``)      4        4        5        5        5        5
functional D from input port (``rfo_*``)       6        8        7        8        8        8
functional D from input port (``rst_*``)       3        3        3        3        3        3
functional D from input port (``scan_*``)      1        1        1        4        2        4
functional register to register                1,367    1,164    1,409    1,713    1,178    1,702
macro input                                    1,367    1,060    1,041    0        0        0
output port                                    0        0        90       0        0        0
scan SI from ``scan_in``                       12       12       9        12       12       12
scan SI in shift, within a branch              1,070    1,570    2,081    1,859    2,575    1,860
=============================================  =======  =======  =======  =======  =======  =======

From trial 019c on, the tree's hold repair leaves out a macro input whose
miss the ECO's lead step closes (a 40 ps lead), so the macro inputs take
no buffer there; 019a and 019b left out only the inputs that the lead
brought to the 20 ps margin. The repair still stops at its cap of 10% of
the instances, so the buffers that the macros no longer take go to the
port and shift paths, and hold after the tree is not met in any trial.

5. Not run
==========

No trial was routed in detail, extracted or signed off, and the ECO's lead
step did not run on any trial, so the latest branch on extraction and the
macro lead at FF after the ECO are not known for the new tree. The scan
report, which now reads a head's branch from ``clk_branch_NAME_N`` as well,
and the clock report were not run on any trial, since both need a final
layout. Run 018's tree on extraction is given in the floorplan document
(section 5.2).

One tree-only session stopped when ``remove_buffers``, given names with
brackets that matched nothing, removed every buffer of the design; the
count check stopped it before anything was written, and from trial 019c
on each name is found as a cell before the call.
