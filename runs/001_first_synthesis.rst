.. ============================================================================
.. 001_first_synthesis.rst    Cell count by ENTRIES and the choice of 24
.. ============================================================================

=======================================
Run 001: first synthesis and ENTRIES
=======================================

The full RTL was synthesized with OpenROAD-flow-scripts (CORNER WC, LVT with
SLVT held back for repair, DFFHQx4 not used) at three legal sizes, and the
24 and 32 netlists were taken through the project's placement stages. The
synthesis of ENTRIES = 48 was not placed.

The cell counts are given in the following table.

=========  ==================  ==================  ============================
ENTRIES    Synthesized cells   Placed instances    Setup at SS, before / after
                                                   repair at placement
=========  ==================  ==================  ============================
24         53,336              59,075              -64.6 ps / +1.0 ps
32         62,259              68,988              -206.3 ps / +2.4 ps
48         80,194              not placed          not timed
=========  ==================  ==================  ============================

An entry costs about 1,100 cells. Taps (about 3,700), port buffers and repair
add about 5,700 instances at placement, and the clock tree adds more later.
Every legal size places above the planned 50,000 instances, so ENTRIES = 24,
the smallest legal size, comes nearest, and the RTL's default was set to it.
The L2 round trip that 24 entries cover at one new line every two cycles is
2 x 24 - 5 = 43 cycles.

The 24 and 48 runs used the RTL of the same afternoon before two small fixes
(the idle rule and the recall answer), which move the counts by well under
1%.
