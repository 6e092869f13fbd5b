.. ============================================================================
.. 019_clock_tree.rst    Clock tree of release 1.2, trials on run 018's placement
.. ============================================================================

================================================
Run 019: clock tree of release 1.2, trials
================================================

Run 019 rebuilt the clock tree from run 018's placed database (the same
database byte for byte) in trials 019a to 019s, each taken through the
tree, its repair and global route at 4 threads (019l was stopped after its
tree, and 019m and 019q before their figures were read). Trial 019t is
the flow. Each trial was judged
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

4. Trials 019i to 019t
======================

Trial 019h's latest sink and its worst path at global route pointed at the
same cause. Below a head of up to 90 um, the builder's upper levels spanned
about 45 um and net repair buffered them, so the leaves behind those
repair buffers came 25 to 30 ps after the other leaves of the same head:
on lanes head 1, 302 to 306 ps against 274 to 286 ps by the global route's
estimate. Registers of one unit so spread over -33 to +26 ps about the
mean, and trial 019h's worst path at global route, ``lane_line[4]`` into
``lane_column[8]``, was launched behind such a repair buffer and captured
on the other lanes head 47 ps earlier. Trial 019i cut branches and clock
gates into parts of at most 60 um instead of 90 um (lanes 7 heads, entries
10, east 4, 17 gate copies). Trial 019k freed the kit's hold delay cells
(HB1xp67 to HB4xp67, barred by the platform's ``*xp*`` pattern) for the
hold repair. Trial 019l put a repeater at the middle of each feeder wire
over 90 um and split each BUFx24 that still saw more than 55 ps at a load.
Trial 019m, trial 019l's tree without the hold delay cells, was stopped in
its tree step once trial 019l's tree read 35 ps later, and is not
reported. Trial 019n loaded SS and FF in the fast session, so that the hold
repair with the hold delay cells sees setup at SS. Trial 019o is trial
019i with the feeder repeaters alone. Trial 019p copied each overloaded
BUFx24 on its own input net instead of splitting its loads behind a new
stage. Trial 019q, trial 019p's tree with trial 019n's repair, was stopped
in its fast session once trial 019p's tree was read. Trial 019r is trial
019o with copies of the builder's own overloaded drivers only, and trial
019n's repair keeping 40 ps of setup slack; trial 019s is the same tree
with the repair of trial 019o; trial 019t is trial 019r keeping 60 ps.

The following table gives their figures as section 2 gives them, against
trial 019h. Trials 019l and 019p are left out: trial 019l's splits and
repeaters made every branch 35 to 45 ps later before balance (latest unit
343.9 ps against 307.1 ps in trial 019i), and trial 019p copied the pin
buffer and both tap buffers too, so that the ``clk`` port drove two pin
buffers (100.3 ps at SS at the copy's input) and every branch came out
about 32 ps later (latest 367.7 ps).

=========================================  =======  =======  =======  =======  =======  =======  =======
Figure                                     019h     019i     019k     019n     019o     019s     019r
=========================================  =======  =======  =======  =======  =======  =======  =======
Latest branch at SS (ps)                   323.2    335.3    335.3    335.3    335.2    335.2    335.2
Latest sink by branch (ps): east           323.2    335.3    335.3    335.3    335.2    335.2    335.2
bist                                       306.5    319.9    319.9    319.9    319.5    319.5    319.5
lanes                                      318.3    312.0    312.0    312.0    321.8    321.8    321.8
entries                                    301.8    310.0    310.0    310.0    320.7    320.6    320.6
west                                       300.4    309.4    309.4    309.4    312.8    312.8    312.8
axi                                        292.0    305.6    305.6    305.6    315.4    315.4    315.4
macros                                     259.7    259.8    259.8    259.8    268.8    268.8    268.8
Clock buffers                              722      1,166    1,166    1,166    1,206    1,215    1,215
Dummy loads                                244      527      527      527      527      527      527
Worst clock pin slew at SS (ps)            59.7     81.5     81.5     81.5     71.1     59.2     59.2
at TT (ps)                                 56.8     79.2     79.2     79.2     66.4     57.3     57.3
at FF (ps)                                 57.5     79.3     79.3     79.3     67.6     58.0     58.0
Pins over 60 ps at SS                      0        21       21       21       14       0        0
Worst branch pair (ps)                     9.2      6.4      6.4      6.4      6.1      6.1      6.1
Macro lead at FF after the tree (ps)       22.2 to  22.7 to  22.7 to  22.7 to  24.1 to  24.1 to  24.1 to
                                           35.6     28.6     28.6     28.6     35.0     35.0     35.0
Mean loss, placement to tree (ps)          74.8     55.6     87.7     65.9     57.7     57.5     55.5
of which derate on the clock paths (ps)    41.1     39.5     39.9     39.6     40.9     40.8     40.6
of which hold buffers (ps)                 5.8      4.9      41.7     16.2     4.9      5.5      4.6
Setup WNS at SS, tree (ps)                 +39.6    +33.2    -2.0     +9.0     +42.8    +42.8    +40.2
Setup WNS at SS, global route (ps)         -9.6     +7.8     -48.7    -47.9    +7.1     +4.9     -21.1
Setup TNS at SS, global route (ps)         -83.0    0        -1114.1  -442.1   0        0        -40.5
Hold after the tree's repair (ps)          -34.7    -36.8    +18.9    +18.9    -30.1    -27.8    -12.6
Hold buffers after the tree                6,215    6,290    6,101    5,348    6,294    6,295    6,295
Hold repair at its cap                     yes      yes      no       no       yes      yes      yes
=========================================  =======  =======  =======  =======  =======  =======  =======

Run 018's gap between estimate and extraction puts the latest branch of
trial 019r at about 320 to 333 ps extracted. Its latest sinks are the 24
``u_fill.fill_onehot`` registers that the slow session puts behind skew
buffers for the ``fill_valid`` input, 335.2 ps by the estimate; the latest
sink of any other branch is 321.8 ps. The 60 um parts took the spread of
registers of one unit from -33.5 to +26.1 ps about the mean (trial 019h,
port registers at SS) to -12.7 to +17.7 ps (trial 019i, the skewed
``fill_valid`` registers apart), the nominal skew on the 200
worst paths from 24.5 ps to between 3.4 and 8.0 ps, and the worst path at global route
from -9.6 to +7.8 ps. They cost clock buffers: each of the 56 heads and
gates builds its own tree with its own leaves, so trial 019i has 1,166
clock buffers and 527 dummy loads against trial 019h's 722 and 244, and
more than run 018's 1,126 and 242. Clock power was not measured on any
trial.

Trial 019i left 21 clock pins over 60 ps at SS: the inputs of four heads
and gates 104 to 125 um from the tap (up to 81.5 ps behind a BUFx24
feeder), and 16 buffers that the root of one entries head, a BUFx24, drove
over 58 um (71 ps). Trial 019o's feeder repeaters mended the first and made
the latest unit 9 ps later before balance (316.1 against 307.1 ps). Trial
019p's copies of each overloaded BUFx24 on its own input net mended the
second without a stage, but also copied the pin buffer and both tap
buffers; trial 019s copies only the builder's own drivers (six) and meets
the slew target at every corner, the worst pin being the southern tap
buffer's input (59.2 ps at SS).

Freeing the hold delay cells let the repair finish within its cap in
trial 019k (6,101 buffers, 18.9 ps of hold left at FF), with 1,055 fewer
buffers on the ``elem_*`` inputs, but the fast session could not see setup
at SS, where those cells take about 1.8 times their FF delay (an HB4xp67
80 to 111 ps on the worst paths): the hold buffers cost 41.7 ps of setup on
the 200 worst paths, and setup fell to -48.7 ps at global route. With SS
loaded as well (trial 019n), the repair kept setup at the estimate (+9.0 ps
after the tree), needed only 5,348 buffers and met hold, but setup still
lost 57 ps to global route. Trial 019r keeps 40 ps of setup slack in the
repair: no endpoint of a hold buffer still misses at FF, but the repair
reaches its cap again (6,295; why it takes more buffers than trial 019n,
on another tree, was not analysed), and global route misses setup on two
lane input endpoints, ``spare_data[98]`` and ``[95]``, at -21.1 and -19.4
ps behind one HB4xp67 of 79.8 ps at SS; the next endpoint has +11.6 ps. The
fast session with both corners takes 62 minutes against 3.

Trial 019s meets setup at global route (+4.9 ps) and the slew target, and
leaves hold to the ECO (-27.8 ps, 578 endpoints of its classes still
failing, 512 of them the ``fill_*`` inputs). Trial 019r leaves two
endpoints of setup at global route to the ECO and no hold endpoint of its
classes. Trial 019t keeps 60 ps of setup slack in the same repair: no hold buffer
lies on the 200 worst setup paths, setup is +43.0 ps after the tree and
+27.2 ps at global route, the mean loss 51.8 ps (derate 40.5 ps), and at FF
alone no endpoint of a hold buffer misses, again with 6,295 buffers at the
cap (``elem_*`` 454, ``fill_*`` 913, register to register 1,124, shift
within a branch 3,636). Its two-corner session reads the same worst hold,
-12.6 ps at the AXI own reset synchronizer, and its tree is trial 019r's.
The following table counts the hold buffers after the tree by cause as
section 6 does.

=============================================  =======  =======  =======  =======  =======  =======  =======
Class                                          019h     019i     019k     019n     019o     019s     019r
=============================================  =======  =======  =======  =======  =======  =======  =======
functional D from input port (``axi_*``)       99       102      89       137      101      100      136
functional D from input port (``elem_*``)      1,607    1,574    519      454      1,361    1,280    465
functional D from input port (``fill_*``)      519      518      1,037    1,032    518      518      903
functional D from input port (``jtag_*``)      5        5        3        3        5        5        3
functional D from input port (``rfo_*``)       7        8        9        7        7        7        7
functional D from input port (``rst_*``)       3        3        2        4        3        3        4
functional D from input port (``scan_*``)      3        1        1        4        3        3        4
functional register to register                1,156    998      819      1,026    1,442    1,448    1,124
macro input                                    0        0        1        1        0        0        0
scan SI from ``scan_in``                       12       12       15       15       12       12       13
scan SI in shift, within a branch              2,804    3,069    3,606    3,598    2,842    2,919    3,636
Endpoints of the classes still failing         561      567      0        0        584      578      0
=============================================  =======  =======  =======  =======  =======  =======  =======

The hold delay cells cut the ``elem_*`` inputs' buffers by 815 and the
register-to-register paths' by 324 in trial 019r against trial 019s, and the ``fill_*`` inputs take 903 buffers to close instead of 518 at
the cap with 512 endpoints still failing. The shift paths within a branch
take one buffer each at about 3,600 endpoints once the repair reaches them
all: at FF a shift path from QN to the next flop's SI is about as short as
the 20 ps margin of the tree's repair, so nearly every hop takes a buffer
whatever the skew.

5. Best trial
=============

Trial 019t is the flow: trial 019r's tree and repair with 60 ps of setup
slack kept, which meets the slew target at SS, TT and FF, setup at global
route (+27.2 ps) and hold at FF on every endpoint of its hold buffers
after the tree, and misses the latest branch by 5.2 ps by the estimate at
the ``fill_valid`` useful skew (321.8 ps elsewhere), the mean loss (51.8
ps against 40) and the repair's cap (6,295 buffers). It was the last trial
of the session and is not routed yet. The rest of this section compares
trials 019r and 019s, as read before it.

Trial 019r was the branch's flow, and trial 019s, the same tree with the
hold repair at FF alone, the trial that meets setup at global route. Both
meet the slew target at SS, TT and FF (worst 59.2 ps at SS), the branch
means lie within 6.1 ps, and the macro leads are 24.1 to 35.0 ps at FF by
the tree's estimate. The latest branch is 335.2 ps by the estimate at the
``fill_valid`` registers' useful skew, 5.2 ps over the 330 ps wanted unless
extraction reads it lower as it did run 018's tree (2 to 15 ps), and 321.8
ps elsewhere. The mean loss from placement to the tree is 55.5 ps against
40, of which 40.6 ps is the derate on clock paths that part at the pin
buffer: with about 320 ps of insertion delay and 5% early and late, paths
between the two halves of the tap keep about 30 ps of derate whatever the
balance. Trial 019r meets hold at FF on every endpoint of its hold buffers
after the tree, but stops at the repair's cap (6,295 buffers) and misses
setup at global route on two endpoints by 21.1 and 19.4 ps; trial 019s
meets setup at global route (+4.9 ps) and leaves 578 hold endpoints to the
ECO. Trial 019r was kept as the flow because its hold is met before routing,
so the ECO would have two setup endpoints to mend instead of about 580 hold
endpoints, as the hold buffer count of the final database is to fall below
run 018's 8,787; trial 019t then met setup at global route as well.

Until trial 019i, trial 019h was the best tree and the branch's flow. Its
latest branch is 323.2 ps by the placement estimate, against 354.0 ps in
trial 019c and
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

6. Hold buffers by cause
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

The hold buffers of a final database are counted by cause with
``scripts/hold_report.tcl``, which classes each cell named ``hold<N>`` as
the loss report does after the tree, but at FF on the layout's own
extraction (the ECO's ``eco.spef``) with the flow's constraints. On run
018's final layout (second ECO) it read hold +6.5 ps at FF with no endpoint
failing, and 8,787 hold buffers, 6,253 of them from the tree and the rest
from the ECO; every driver with a load had its parasitics (286 drivers
without a load, such as the tree's dummy loads and unread input ports,
have none). Run with the routed database's extraction instead, which
lacks the ECO's new nets, the report stops with 4,090 drivers without
parasitics. The following table gives run 018 after the tree and in its
final database.

=============================================  ==========  =============  ===========
Class                                          After the   Final          Endpoints
                                               tree        database       (final)
=============================================  ==========  =============  ===========
functional D from input port (``axi_*``)       102         163            46
functional D from input port (``elem_*``)      1,803       1,828          620
functional D from input port (``fill_*``)      518         2,553          518
functional D from input port (``jtag_*``)      4           4              3
functional D from input port (``rfo_*``)       6           20             6
functional D from input port (``rst_*``)       3           6              1
functional D from input port (``scan_*``)      1           5              2
functional register to register                1,367       1,449          670
macro input                                    1,367       1,310          570
scan SI from ``scan_in``                       12          52             12
scan SI in shift, within a branch              1,070       1,397          1,057
All                                            6,253       8,787
=============================================  ==========  =============  ===========

A buffer is classed by the worst hold path through it on the layout being
read, so a tree buffer can change class in the final database (the macro
inputs read 57 fewer there although the ECO removed none by name). The
``fill_*`` inputs took 2,035 of the ECO's 2,534 buffers: at the tree their
518 endpoints were still failing when the repair reached its cap.

7. Not run
==========

No trial was routed in detail, extracted or signed off, and the ECO's lead
step did not run on any trial, so the latest branch on extraction and the
macro lead at FF after the ECO are not known for the new tree. The scan
report, which now reads a head's branch from ``clk_branch_NAME_N`` as well,
and the clock report were not run on any trial, since both need a final
layout. Run 018's tree on extraction is given in the floorplan document
(section 5.2). The gate copies of trials 019f to 019h were checked only by
the tree step's comparison of cell and nets, and from trial 019i on 17
gate copies were checked so. The copies of the builder's clock drivers in
trials 019p to 019r (a second BUFx24 on the same input net) were checked by
no step until ``scripts/check_clock_gating.tcl`` was written after the
trials: it traces every pin that ``clk`` and ``jtag_tck`` reach through
buffers, inverters and clock gates, in the placed database and in a later
one, and compares each pin's clock, number of inversions and gates (by the
original's name, with the logic on ENA and SE traced back through
buffers). Trial 019t's tree and run 018's final layout pass it on all
9,293 clock pins (527 and 242 dummy loads left out), and trial 019t's tree
with one copy's ENA moved to its SE net fails it on 130 pins. It checks
the clock network only; no equivalence run covers the rest of the copied
netlist before sign-off's own equivalence check.
Clock power was not measured on any trial, though trials 019i to 019r
hold 1,166 to 1,215 clock buffers and 527 dummy loads against trial 019h's
722 and 244. The hold repair of trials 019n and 019r reads SS and FF in
one session, where the AXI clock's latency mixes the corners; its AXI hold
figure was not read at FF alone.

The flow's constraints were left as they are. The input budgets launch
from the late arrival of the register nearest the mean, as sign-off reads
them, so a flow that counted them otherwise would be optimistic against
sign-off; the ``fill_valid`` paths were answered by skew in the tree
instead.

One tree-only session stopped when ``remove_buffers``, given names with
brackets that matched nothing, removed every buffer of the design; the
count check stopped it before anything was written, and from trial 019c
on each name is found as a cell before the call.

8. Release 1.2 build
====================

8.1 Stages taken from release 1.1's build
-----------------------------------------

The release candidate is built in a clean clone of the branch with
``build/`` linked to an empty folder under /var/cache, at the pinned counts
(8 threads for the back end and the ECO). No input of synthesis, floorplan
or placement has changed since commit ec0a090: among the flow's files,
``git diff ec0a090`` lists only the tree stage (``flow/cts.tcl``), the
sign-off thread count in ``flow/backend.mk`` and the views
(``flow/views.tcl``). Those three stages were therefore taken from release
1.1's clean-clone build (run 018, section 8.1): their results, logs and
reports were copied and dated in the order of the stages, so that make
builds from the tree on. The placed database is the one of every trial
(MD5 5925da1e).

8.2 First build: the trunk rule at twice the width
--------------------------------------------------

The first build ran ``make finish`` at commit d004b06 from 20:07. The tree
stage's three logs and the global route's log repeat trial 019t's line for
line, apart from thread counts and times, at 8 threads against the trial's
4: setup +27.2 ps at global route, area 11,930 um2. The tree took 38
minutes (tree 5, slow corner 1, fast corner 32) and global route 5.

The detailed route did not converge. The following table gives its
iterations against run 018's.

=========  ===================  ===============  ===================
Iteration  Violations (019t)    Time (019t)      Violations (run 018)
=========  ===================  ===============  ===================
0          28,973               23.4 min         24,732
1          5,652                36.1 min         4,767
2          4,700                28.4 min         3,936
3          560                  19.5 min         113
4          340                  7.9 min          10
5          289                  -                1
=========  ===================  ===============  ===================

The router's report after iteration 5 lists 270 rect-only and 19 metal
spacing violations, every one on a net of the trunk: feeders
(``clk_feed_*``), branch heads' nets (``clk_branch_*``), feeder repeaters
(``clk_repeat_*``) and the trunk itself. The tree stage gave those nets a
rule of twice the width and spacing on M4 to M7 (48 nm wide), but the kit
allows on those layers only the widths of its width table (24 nm, then
120 nm and up) and rectangles only, and the router could not mend the
shapes that the wide wires made at their vias. The run was stopped at
23:07, during iteration 6, 2 hours 17 minutes after the detailed route
started (peak 26.9 GB). No trial had been routed in detail, so the rule had not been
seen by the router before.

The tree stage now gives those nets twice the spacing at the layers' own
width (commit 3c9cff7). The placement estimate that sets the tree and its
repair takes the layers' own width either way (``set_wire_rc -clock -layer
M5``), so the tree is the same; on extraction the trunk's resistance is no
longer halved.

8.3 Second build: the trunk rule at twice the spacing
-----------------------------------------------------

The second build runs ``make route`` and then ``make finish`` in the same
clone at commit 3c9cff7, from 23:08, with the stages to placement kept.
The tree stage's three logs again repeat trial 019t's line for line (the
rule's width is not in them), and global route gives setup +23.4 ps at SS
with TNS 0, overflow 0 on every layer and 817,436 um of wire (the first
build: +27.2 ps); its two-corner session reads hold -10.8 ps, at the AXI
reset synchronizer as before. The tree took 40 minutes and global route 5.

The detailed route started at 23:53. Its iteration 0 ended with 26,404
violations in 24.7 minutes (the first build: 28,973 in 23.4 minutes; run
018: 24,732 in 15.8 minutes) and iteration 1 with 5,034 in 39.1 minutes
(5,652 and 4,767). At 01:25, in iteration 2 (4,350 violations at 70% of
it), the kernel's out-of-memory killer ended the route (27.5 GB at its
peak): a CI run on a clean clone had been started beside it at 01:22, and
its synthesis reached 16.0 GB, which with the route filled the machine.
The route had been given the higher out-of-memory score, so the CI run
went on. The route, the ECO and finish are therefore still to be run for
release 1.2; nothing of more than about 25 GB may run beside CI, whose
synthesis alone takes 16 GB. The route ran at 8 threads, as pinned; from
01:03 it was lowered in priority (nice 10), which changes neither its
thread count nor its result.

The excerpts of the first build's route, of the hold report on run 018's
final layout and of the clock gating check are in
``runs/019_release_build.txt``.

9. Release 1.1 against release 1.2
==================================

The comparison that release 1.2 is to be judged by, with release 1.1's
column from run 018's record (final layout of the second ECO, its record
and release runs) and this record. Setup after the tree is the loss
report's, at SS alone on the placement estimate. Release 1.2's column is filled as its
build and sign-off give the figures; a dash is a figure not yet read.

=============================================  =====================================  ================================
Figure                                         Release 1.1 (run 018)                  Release 1.2
=============================================  =====================================  ================================
Latest branch at SS, placement estimate        552.9 ps (east)                        335.2 ps (321.8 ps outside the
                                                                                      ``fill_valid`` useful skew)
Latest branch at SS, extracted                 541.6 ps (lanes), 538.1 ps (east)      -
Branch means at SS, extracted                  482.3 to 510.0 ps                      -
Clock buffers, dummy loads                     1,126, 242                             1,215, 527
Mean loss, placement to tree, 200 worst        66.5 ps (derate 41.8 ps)               51.8 ps (derate 40.5 ps)
Setup WNS / TNS at SS: placement               +110.0 ps / 0                          +110.0 ps / 0 (same placement)
Setup WNS at SS: tree, global route            +22.9 ps, +2.4 ps                      +43.0 ps, +23.4 ps
Setup WNS / TNS at SS: routed, after the ECO   -26.6 ps / -0.77 ns, +4.8 ps / 0       -
Hold buffers after the tree, final database    6,253, 8,787                           6,295, -
Placed instances, utilization                  71,355, 51.9%                          -
Total power, clock power (sign-off, TT)        80.6 mW, 7.21 mW                       -
IR drop (sign-off)                             1.89% (13.2 mV)                        -
Arrivals at ``lane_leader[14]``/D, func SS     318, within 62.6 ps of the latest      -
Sign-off audits (exceptions, clocks,           13,011 s at 4 workers, two audits      -
constrained, sdc)                              side by side, about 97 min a pair
=============================================  =====================================  ================================
