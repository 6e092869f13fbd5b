.. ============================================================================
.. 005_macro_clock_branch.rst    Macro clock branch by hand, tree and global route
.. ============================================================================

===============================================================
Run 005: macro clock branch by hand, clock tree and global route
===============================================================

The placement of run 003 (commit 867c4d6; the placement scripts and the RTL
are unchanged since) was taken through the clock tree of commit df3392e and
the global route of flow/route.tcl, with 8 threads for the tree and 14 for
the global route.

Cause found in run 004
======================

A timing session on the tree of run 004 read the arrivals at the fast corner
along the macro branch: the branch head's input at 132.6 ps, its output at
147.8 ps, and the macro clock pins at 241 to 322 ps. The tree builder had
spread a tree of its own over the whole macro field below the head, so 100 to
175 ps lay between the head and the macros, and the column port registers of
four macros were clocked before their macros. flow/cts.tcl could only delay
a macro, never advance it.

Change
======

flow/cts.tcl now removes that subtree together with the delay padding, and
hangs each macro's two clock pins on one BUFx12 of its own, 3 um left of the
pins, driven from the branch head. The lead loop then delays the macros that
lead by more than 48 ps. Its first try used a BUFx4, which added about 40 ps
at the fast corner ahead of the macro pins and overshot every macro (leads of
10 to 36 ps after one round); a BUFx12 adds about 15 ps there.

Result after the tree
=====================

Macro leads at the fast corner, before and after the lead loop (ps)::

  column        0     1     2     3     4     5     6     7
  run 004   -61.9  -0.4  -1.4 -59.9 -34.1  28.0  27.9 -32.1
  round 0    57.4  67.6  56.8  50.1  65.6  75.1  65.2  58.3
  final      31.1  41.3  30.4  23.7  41.3  38.2  40.9  34.0

Columns 0, 2 and 3 stay below the band of 40 +/- 8 ps, since one more
buffer would take them well above it (the warnings CTS-0990 say so).

Hold repair after the tree found 3,888 endpoints (4,603 in run 004) and
inserted 8,653 buffers without reaching its limit (12,511 and RSZ-0060 in
run 004). The log then reads::

  worst slack max 4.56
  worst slack min -129.22
  tns max 0.00
  Design area 11552 um^2 51% utilization.

The hold miss left is one endpoint, the first stage of the AXI-domain copy
of the core reset synchronizer (u_clock_reset.u_axi_core_reset_sync), from
the rst_n port, captured by the AXI clock, which is generated from clk. Its
setup slack at SS is 132.8 ps, so hold buffers would break setup. The
flow's session has both corners loaded, in which a generated clock's
latency mixes the corners. A timing session with only the FF libraries loaded
(same database, same constraints, placement parasitics) reads that endpoint
at +37.7 ps: the AXI clock's arrival at its capture register is 293.4 ps
there, not the slow corner's. The miss is therefore the two-corner session's,
and hold repair in that session chases it. With FF alone the worst hold is
-5.0 ps, on input ports into the lane skid buffer and the fill data register
(lane_data, fill_wdata), where the flow's hold margin of 10 ps was not
reached. Sign-off's timing, which judges one corner at a time, has not run
on this database: its timing checks need a routed database (they stopped
with "extraction found no routed net" on 4_cts.odb).

Global route
============

Global route had no overflow::

  Total          2988832       1149663           38.47%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 805731 um

With global-route parasitics, setup at SS was -87.9 ps (TNS -73.9 ns) and
hold at FF -144.3 ps. The worst setup paths end in the entry array's lookup
loop (state_request, tag registers), which met timing after the tree with
placement estimates (+4.6 ps). The hold figure comes from the same
two-corner session as above.

A separate session that read 5_1_grt.odb and the written guides
(read_guides, then estimate_parasitics -global_routing) read the worst setup
path of clk at +114.0 ps at SS, on a lane input path, not on the lookup loop.
The two global-route estimates disagree, neither comes from extracted wires,
and the cause of the difference was not found.

Not run
=======

Detailed routing, the ECO, fill, GDS, the views and the whole sign-off run.
A detailed route of the run 004 database was started beside a partial
sign-off run and was ended by the machine's out-of-memory killer at 24 GB
(sign-off's sessions held about 11 GB each); it reached 20% of its first
iteration with 27,535 violations, which tells nothing yet.
