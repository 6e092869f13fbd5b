.. ============================================================================
.. 004_clock_tree_global_route.rst    First clock tree and global route
.. ============================================================================

===============================================
Run 004: clock tree and global route
===============================================

The placement of commit 867c4d6 (run 003) was taken through the clock tree
and global route with flow/cts.tcl and flow/route.tcl, 8 to 12 threads.

After the tree and its repair the log reads::

  worst slack max 4.56
  worst slack min -129.22
  tns max 0.00

Hold repair after the tree inserted 12,511 buffers (8.4% of area) and stopped
at its limit (RSZ-0060) with -129.8 ps left, the worst at the AXI-domain reset
synchronizer's first stage at FF. Four macros trail their column port
registers at FF (column 0 by 61.9 ps, column 3 by 59.9, column 4 by 34.1,
column 7 by 32.1) instead of leading them by 40 ps, so the lead stage of
flow/cts.tcl does not yet reach its target on this placement.

Global route had no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          2988832       1162931           38.91%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 817527 um

With global-route parasitics, setup at SS was -67.9 ps (TNS -37.4 ns) and
hold at FF -144.2 ps. The cell area was 11,831 um2, 52% of the core. Setup
repair at global route aborted twice in the resizer's journal (ODB
commitEco, SIGABRT), so global route now repairs design rules only and
timing repair moves to the ECO on the routed database.

Not run: detailed routing, the ECO, fill, GDS, the views and the whole
sign-off run. The congestion map of the macro field was not drawn.
