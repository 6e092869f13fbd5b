.. ============================================================================
.. 002_first_placement.rst    First placements at 32 and 24 entries
.. ============================================================================

========================================
Run 002: first placement, long paths
========================================

The first placements ran floorplan, the flop swap to SDFH, timing-driven
global placement, repair_design, detailed placement and setup repair, timed
at SS with scan flops, clock gates, 5% derates, 10% on the macro and the
specification's uncertainty, with ideal clocks.

Before repair the worst paths all started at the fill input register, as the
report shows::

  slack_ps  depth startpoint                      endpoint
  -206.3    28    u_fill.fill_waddr[5]$_DFF_P_/QN  u_entry_array.g_entry[25].mask_q[16]$_DFF_P_/D
  -170.2    26    u_fill.fill_waddr[5]$_DFF_P_/QN  u_entry_array.g_entry[2].mask_q[17]$_DFF_P_/D

The held fill identifier selects the entry's byte-valid mask, which gives the
columns the fill writes. Those columns decide whether the group after lookup
waits, and that hold gates every allocation and mask update. The fill
register sits in the east band and the entries in the west, so about half of
the path is wire. At ENTRIES = 24 the same path is the worst, at -64.6 ps.

Setup repair closed both sizes (+2.4 ps at 32, +1.0 ps at 24) with 713 cells
resized, 580 of them to SLVT (0.8% of cells). Placed setup at SS is therefore
within the 5% of the period that the trial netlist allows (-62 ps) after
repair, and 2.6 ps outside it before repair at ENTRIES = 24. No RTL change
was made for it. If later stages lose this margin, per-entry column-full
flags would take the 64-bit mask selection out of the path.

Utilization by band at ENTRIES = 32 is given in the following table.

====================  =============  ============  ============
Band                  x (um)         Cells (um2)   Utilization
====================  =============  ============  ============
west edge             1.1-9.1        761           49.4%
entry array           9.1-85.4       7,213         49.1%
west macro channel    85.4-93.4      518           33.6%
macro field           93.4-114.1     0             0%
east band             114.1-129.4    1,500         51.1%
====================  =============  ============  ============

The entry array is not held below the average density, as the plan asks: at
49% it matches the rest of the logic, because no fence or region was used.
This is listed as open.
