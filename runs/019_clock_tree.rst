.. ============================================================================
.. 019_clock_tree.rst    Clock tree of release 1.2, trials on run 018's placement
.. ============================================================================

================================================
Run 019: clock tree of release 1.2, trials
================================================

Run 019 rebuilt the clock tree from run 018's placed database (the same
database byte for byte) in eight trials, 019a to 019h, each taken through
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
of 378.7 ps, since a gate's tree over 170 um kept three levels; and heads
standing at the tap without feeders left the latest branch at 377.9 ps.

3. Trials 019f to 019h
======================

Trial 019f attacked the gated trees and the tap. Each clock gate whose
registers spread over 90 um was copied once for the second median part of
its registers, and each copy stands at its part's centroid with a feeder of
its own. Parts of a branch down to 80 sinks got a head each, so the MBIST
branch's 166 ungated registers went onto two heads. Two tap buffers shared
the feeders by height, and the macro head stood at the tap on the pin
buffer's trunk net, a stage ahead of the feeders. Trial 019g gave each tap
buffer and the macro head a pin buffer and a trunk wire of their own, barred
buffers below BUFx12 from clock net repair, and tried useful skew at the
fill_valid input. Trial 019h kept one pin buffer and put the macro head
beside it at the near end of the trunk wire, with the useful skew moved
into the slow session. The following table gives their figures as section
2 gives them, against trials 019c and 019e.

=========================================  =======  =======  =======  =======  =======
Figure                                     019c     019e     019f     019g     019h
=========================================  =======  =======  =======  =======  =======
Latest branch at SS (ps)                   354.0    357.1    331.0    337.2    323.2
Latest sink by branch (ps): east           346.3    349.4    331.0    337.2    323.2
bist                                       354.0    357.1    310.6    320.1    306.5
lanes                                      336.7    340.1    322.3    331.8    318.3
entries                                    335.0    338.2    307.1    315.8    301.8
west                                       319.3    322.6    305.1    314.0    300.4
axi                                        312.8    316.3    296.2    305.5    292.0
macros                                     287.8    290.2    252.4    265.4    259.7
Clock buffers                              615      622      715      719      722
Clock gates (copies)                       15 (0)   15 (0)   21 (6)   21 (6)   21 (6)
Worst clock pin slew at SS (ps)            57.3     61.8     67.8     59.7     59.7
at TT (ps)                                 50.2     52.4     66.8     53.3     56.8
at FF (ps)                                 49.9     50.0     68.6     52.7     57.5
Pins over 60 ps at SS                      0        1        3        0        0
Worst branch pair (ps)                     8.0      8.1      10.0     9.4      9.2
Macro lead at FF after the tree (ps)       10.2 to  18.3 to  25.0 to  23.4 to  22.2 to
                                           34.5     33.4     35.9     34.6     35.6
Mean loss, placement to tree (ps)          69.1     69.5     72.6     84.6     74.8
of which derate on the clock paths (ps)    33.9     34.2     42.6     51.3     41.1
Setup WNS at SS, tree (ps)                 -6.7     -7.2     +37.4    +29.1    +39.6
Setup TNS at SS, tree (ps)                 -8.0     -9.6     0        0        0
Setup WNS at SS, global route (ps)         -12.2    -16.1    -1.0     -14.1    -9.6
Setup TNS at SS, global route (ps)         -201.6   -275.9   -1.0     -296.3   -83.0
Hold at FF after the tree's repair (ps)    -39.4    -39.4    -34.5    -31.7    -34.7
Hold buffers after the tree (all at cap)   6,198    6,198    6,215    6,215    6,215
Global route overflow                      0        0        0        0        0
=========================================  =======  =======  =======  =======  =======

The gate copies took the latest branch from 357.1 to 331.0 ps. The six
copied gates (write steer group, MBIST compare, fill data, drain output and
both drain slots) each clocked 340 to 628 registers, and in the first
balance round of trial 019f their halves came out at means of 258 to 304
ps, against 267 to 317 ps for the whole gates of trial 019e. The original
half of each drain slot gate is still 22 ps later than its copy's. Every
copy is the same cell as its original on the same enable, test enable and
clock nets, so both gate the same edges and the netlist stays equivalent.
The tree step checks each copy against its original and stops the run on
any difference, and all six passed in each trial. Formal equivalence of the
copied netlist was not run. The slow session's design repair buffers the
six enable nets, which now reach both halves (11 buffers).

Trial 019f put the two tap buffers and the macro head at the end of the 87
um trunk wire, and their inputs read 67.7 to 68.6 ps at every corner. A
session on trial 019f's tree database that only moved cells read 58.7 ps at
the tap buffers with the macro head beside the pin buffer instead, and 60.4
ps with the three loads moved 8 um nearer the pin. Trial 019g's three trunk
wires met the slew target, but the ``clk`` port then drives three pin
buffers through the constraints' BUFx2 driving cell, which put 20.9 ps on
the port (8.2 ps before) and 73.4 ps at the end of each trunk wire (59.8
ps), so every branch came out about 10 ps later, and since its branches
part at the port, the derate on clock paths rose to 51.3 ps. Trial 019h
keeps one load on the port and two at the far end, so the taps read 58.7 ps
at SS, and its macro head, at the pin, drives a net of its own into the
macro field, repaired at 45 um. The lead loop then puts up to five BUFx12
ahead of a macro pin to bring the leads to 22.2 to 35.6 ps at FF.

The small-buffer bar of trials 019g and 019h took the BUFx3 off trial
019f's latest path (28.7 ps), and the latest sink is now a drain slot 1
register below its gate's half, whose tree still has two levels, two
repair buffers of about 45 um and a leaf.

The useful skew of trial 019g found no register, since the tree session
reads the port budgets before the tree exists and so times every input
from zero latency. In trial 019h the slow session put the 24
``u_fill.fill_onehot`` registers behind five BUFx12f, one for each leaf
net, and
no ``fill_valid`` path is among the worst after the tree or at global
route. In trial 019f those registers had already come out later against
the mean, and its worst path at global route was ``lane_line[34]`` into
the RFO wait sequence, 35 ps late against its capture register by the
nominal arrivals. Trial 019g's worst path at global route went through
three hold buffers (76 ps) within the lane input registers, and trial
019h's worst is ``lane_line[4]`` into ``lane_column[8]`` in the lookup
loop, whose capture register is clocked 47 ps before its launch register
by the nominal arrivals.

4. Best trial
=============

Trial 019h is the best tree and the branch's flow. Its latest branch is
323.2 ps by the placement estimate, against 354.0 ps in trial 019c and
357.1 ps in trial 019e, and run 018's gap between estimate and extraction
(2 to 15 ps, section 5.2 of the floorplan document) would put it at about
308 to 321 ps extracted, under the 330 ps wanted. Every clock pin is under
60 ps at SS, TT and FF by the estimate, the branch means lie within 9.2 ps,
and the macro leads are 22.2 to 35.6 ps at FF, inside the band that the
tree aims at. The extracted leads will read higher (11.7 ps in run 006),
and the ECO's lead step can only delay a macro pin or size its driver, so
the lead after the ECO is to be read on the routed layout. It misses the
rest: setup at global route is -9.6 ps
against run 018's +2.4 ps, the mean loss from placement to the tree is
74.8 ps against 40, and the hold repair still stops at its cap with
6,215 buffers and -34.7 ps left at FF.

Until trial 019f, trial 019c was the best tree on its own figures and
trial 019e the branch's flow. Trial 019c met the slew target at 354.0 ps,
but four of its macros led their column port registers by only 10 to 18
ps at FF. Trial 019e brought seven of the eight leads to 25.2 to 33.4 ps
for 3 ps more, with its macro head's input at 61.8 ps.

What limits trial 019h's tree is now spread over every level. The trunk
takes 108 ps from the pin to the feeders' inputs: 57.1 ps to the end of the
87 um trunk wire and 47.0 ps in a tap buffer that drives 16 feeders with
58.7 ps at its input. A feeder then drives up to 89 um on a wire of its own
(30 to 36 ps and 10 to 15 ps of wire). Below the halves of the drain slot
gates, each about 314 registers over 90 um, the builder still makes two
levels above the leaf and net repair adds two buffers, and the lanes heads,
515 registers each along the west edge, are as deep. Their means (298 to
300 ps) set the balance target, and every other head and gate is delayed up
to within 15 ps of it (83 skew buffers). The latest sink lies 23 ps above
that target. The derate on clock paths grew from 34.2 ps in trial 019e to
42.6 and 41.1 ps in trials 019f and 019h, because paths between the two tap
buffers now part at the pin buffer instead of at the tap.

5. Hold buffers by cause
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

The following table gives the same count for trials 019f to 019h, against
trials 019c and 019e.

=============================================  =======  =======  =======  =======  =======
Class                                          019c     019e     019f     019g     019h
=============================================  =======  =======  =======  =======  =======
functional D from input port (``axi_*``)       102      103      100      98       99
functional D from input port (``drain_*``)     0        0        1        0        0
functional D from input port (``elem_*``)      1,967    1,972    1,635    1,513    1,607
functional D from input port (``fill_*``)      525      529      518      520      519
functional D from input port (``jtag_*``)      5        5        5        5        5
functional D from input port (``rfo_*``)       8        8        8        7        7
functional D from input port (``rst_*``)       3        3        3        3        3
functional D from input port (``scan_*``)      4        4        3        3        3
functional register to register                1,713    1,702    1,166    1,210    1,156
scan SI from ``scan_in``                       12       12       12       12       12
scan SI in shift, within a branch              1,859    1,860    2,764    2,844    2,804
=============================================  =======  =======  =======  =======  =======

Against trial 019e, the ``elem_*`` inputs take 337 to 459 fewer buffers
and the register-to-register paths 492 to 546 fewer, while the shift paths
within a branch take 904 to 984 more, since the repair stops at its cap
either way. In every trial about 516 of
the ``fill_*`` inputs' endpoints still miss hold after the repair.

From trial 019c on, the tree's hold repair leaves out a macro input whose
miss the ECO's lead step closes (a 40 ps lead), so the macro inputs take
no buffer there; 019a and 019b left out only the inputs that the lead
brought to the 20 ps margin. The repair still stops at its cap of 10% of
the instances, so the buffers that the macros no longer take go to the
port and shift paths, and hold after the tree is not met in any trial.

6. Not run
==========

No trial was routed in detail, extracted or signed off, and the ECO's lead
step did not run on any trial, so the latest branch on extraction and the
macro lead at FF after the ECO are not known for the new tree. The scan
report, which now reads a head's branch from ``clk_branch_NAME_N`` as well,
and the clock report were not run on any trial, since both need a final
layout. Run 018's tree on extraction is given in the floorplan document
(section 5.2). The gate copies of trials 019f to 019h were checked only by
the tree step's comparison of cell and nets; no equivalence run covered
the copied netlist.

The flow's constraints were left as they are. The input budgets launch
from the late arrival of the register nearest the mean, as sign-off reads
them, so a flow that counted them otherwise would be optimistic against
sign-off; the ``fill_valid`` paths were answered by skew in the tree
instead.

One tree-only session stopped when ``remove_buffers``, given names with
brackets that matched nothing, removed every buffer of the design; the
count check stopped it before anything was written, and from trial 019c
on each name is found as a cell before the call.
