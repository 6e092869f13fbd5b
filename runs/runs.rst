.. ============================================================================
.. runs.rst    Table of the flow runs
.. ============================================================================

=====================
Koto-WCB flow runs
=====================

Every run of the flow that decided something is listed in the following
table, with the stage it reached and its figures at that stage. Setup and
hold are at SS and FF respectively, in ps; placement figures use ideal
clocks. Each run that decided something has its own record beside this file.

======  =======  =============  =========  =========  =======  ========  ======  ==========  ===============================
Run     Commit   Stage reached  WNS (ps)   TNS (ns)   Hold     Overflow  DRC     Area (um2)  Record
======  =======  =============  =========  =========  =======  ========  ======  ==========  ===============================
001     d7a8d3d  synthesis      not timed  not timed  -        -         -       9,310 (24)  001_first_synthesis.rst
002a    d7a8d3d  placement, 32  +2.4       0.0        +11.1    -         -       9,878       002_first_placement.rst
002b    d7a8d3d  placement, 24  +1.0       0.0        +11.0    -         -       8,497       002_first_placement.rst
003a    13980f0  clock tree     -209.6     -75.3      -        -         -       8,504       003_lookup_register_enables.rst
003b    867c4d6  clock tree     +3.4       -49.5      -205.7   -         -       8,753       003_lookup_register_enables.rst
004     867c4d6  global route   -67.9      -37.4      -144.2   0         -       11,831      004_clock_tree_global_route.rst
005a    df3392e  clock tree     +4.6       0.0        -5.0 *   -         -       11,552      005_macro_clock_branch.rst
005b    df3392e  global route   -87.9      -73.9      -144.3   0         -       11,553      005_macro_clock_branch.rst
006a    8a4b9c0  global route   -33.0      -1.7       -140.9   0         -       11,559      006_first_full_pass.rst
006b    8a4b9c0  sign-off       -92.3      -67.8      -7.1 +   0         0       11,559      006_first_full_pass.rst
007     0892868  sign-off       -92.3      -67.8      -7.1 +   0         0       11,559      007_clean_checkout.rst
008     881b5a5  ECO check      -67.7      -57.5      -4.5 x   -         0       11,610      008_timing_eco.rst
010     a94e80e  placement      +93.8      0.0        +11.0    -         -       10,709      010_correlation_grid_tree.rst
011     8d3cdc7  global route   -118.6     -36.1      -170.7   0         -       11,625      011_fill_at_acceptance.rst
012     8a633a0  global route   -175.4     -46.6      -188.2   0         -       11,709      012_fill_after_acceptance.rst
013a    dd8cabf  placement      +120.1     0.0        +11.0    -         -       9,048       013_loop_window.rst
013b    dd8cabf  global route   stopped    -          -        30,826 *  -       9,048       013_loop_window.rst
013c    ea4fbc1  placement, GP  +1.3       -          -        7 *       -       -           013_loop_window.rst
014     ea4fbc1  global route   -68.2      -33.2      -159.6   0         -       11,510      014_grouped_lane_pins.rst
015     ea4fbc1  ECO check      -24.2      -0.3       +5.4 x   -         0       -           015_local_eco.rst
016     aeeed46  sign-off       -13.9      -0.15      -21.5 +  0         0       11,662      016_release_1_0.rst
017a    4b05af2  global route   -16.3      -0.03      -47.7 o  0         -       11,517      017_scan_hop_buffers.rst
017b    4b05af2  global route   -15.3      -0.02      -47.7 o  0         -       11,530      017_scan_hop_buffers.rst
018a    -        global route   -16.7      -0.12      -24.3 o  0         -       -           018_release_1_1.rst
018c    daef0de  global route   +2.4       0.0        -50.9 o  0         -       -           018_release_1_1.rst
018     d51549a  ECO check      +4.8       0.0        +0.2 x   0         0       11,712      018_release_1_1.rst
018r    ec0a090  sign-off       +4.7       0.0        +0.1 +   0         0       11,712      018_release_1_1.rst
019a    2105a10  global route   -13.7      -0.03      -44.5 o  0         -       11,463      019_clock_tree.rst
019b    363c236  global route   -6.4       -0.01      -27.2 o  0         -       11,442      019_clock_tree.rst
019c    12448b6  global route   -12.2      -0.20      -39.4 o  0         -       11,438      019_clock_tree.rst
019d    66970c2  global route   -19.3      -0.03      -45.1 o  0         -       11,499      019_clock_tree.rst
019e    b963a9e  global route   -16.1      -0.28      -39.4 o  0         -       11,439      019_clock_tree.rst
019f    81d90aa  global route   -1.0       -0.00      -34.5 o  0         -       11,487      019_clock_tree.rst
019g    7a8fc73  global route   -14.1      -0.30      -31.7 o  0         -       11,490      019_clock_tree.rst
019h    d6f9568  global route   -9.6       -0.08      -34.7 o  0         -       11,491      019_clock_tree.rst
019i    6376384  global route   +7.8       0.0        -36.8 o  0         -       11,734      019_clock_tree.rst
019k    d1aaca6  global route   -48.7      -1.11      +18.9 o  0         -       11,899      019_clock_tree.rst
019l    b35616f  clock tree     not timed  -          -        -         -       -           019_clock_tree.rst
019n    403565f  global route   -47.9      -0.44      +18.9 o  0         -       11,917      019_clock_tree.rst
019o    0e20365  global route   +7.1       0.0        -30.1 o  0         -       11,745      019_clock_tree.rst
019p    a90a609  global route   +1.5       0.0        -32.0 o  0         -       11,741      019_clock_tree.rst
019s    99be0d2  global route   +4.9       0.0        -27.8 o  0         -       11,748      019_clock_tree.rst
019r    da2aee5  global route   -21.1      -0.04      -12.6 o  0         -       11,931      019_clock_tree.rst
019t    981b9a0  global route   +27.2      0.0        -12.6 o  0         -       11,931      019_clock_tree.rst
019u    d004b06  route stopped  -          -          -        0         289 *   11,930      019_clock_tree.rst
019v    3c9cff7  global route   +23.4      0.0        -10.8 o  0         -       11,930      019_clock_tree.rst
019w    816da9a  ECO check      +11.4      0.0        -17.0 x  -         0       12,008      019_clock_tree.rst
019x    e73dcc2  hold fix       +12.1      0.0        +6.6 +   -         0       12,009      019_clock_tree.rst
019y    4632ad8  sign-off       +12.1      0.0        +6.6 +   0         0       12,009      019_clock_tree.rst
019z    8f49f8d  clock fix      +7.9       0.0        +6.3 +   -         0       12,011      019_clock_tree.rst
020     7b040bc  ECO check      +8.7       0.0        +9.4 x   -         0       12,098      020_rtl_repairs.rst
020c    52635ee  clock fix      +3.6       0.0        +3.6 +   -         0       12,105      020_rtl_repairs.rst
020r    a7f9d2b  routed         not timed  -          -        0         0       12,058      020_rtl_repairs.rst
020s    4f31a6a  global route   +5.1       0.0        -7.1 o   0         -       12,058      020_rtl_repairs.rst
020t    3a91089  global route   +5.1       0.0        -7.1 o   0         -       12,058      020_rtl_repairs.rst
======  =======  =============  =========  =========  =======  ========  ======  ==========  ===============================

\* Run 005a: -5.0 ps is the FF corner timed alone; the flow's session with both
corners loaded reads -129.2 ps, an artefact of the generated AXI clock's
latency in a two-corner session (005_macro_clock_branch.rst).

\+ Run 006b: sign-off's timing with extracted parasitics, one corner a session;
hold is the worst over the four modes at SS, TT and FF.

\x Run 008: the ECO's own check on its layout, with extracted parasitics and
one corner a session, against the flow's constraints; hold is the worst of
SS, TT and FF.

Run 009 (009_testbench_mutants.rst) changed only the testbench and made no
layout.

Run 010 placed run 006's netlist with the new floorplan, grid and 110 ps
margin. Runs 011 and 012 are timed at global route with both corners in one
session, so their hold figures include the generated AXI clock's two-corner
artefact; each run's record gives the hold at the fast corner alone (-59.6
and -68.7 ps after repair).

\* Run 013: overflow of the global router after two extra iterations, on
the stitched global placement. Run 013b's full global route was stopped
after 23 of its 50 extra iterations. Run 013c placed with the flow of
commit ea4fbc1 before that commit was made (seeding taken out), and was
judged at global placement only.

Run 014 is timed at global route with both corners in one session, as runs
011 and 012. Run 015 is the ECO of run 007's routed database, timed as run
008 (x).

o Run 017: hold at the fast corner alone after the tree, from a session of
its own; the global route's two-corner session carries the AXI clock's
artefact in its hold figure.

Runs 018a and 018c are trials at 4 threads from run 016's placed database,
timed as run 017 (o); 018a's hold repair at the port registers' D pins was
not kept and was never committed, and 018c is the flow of commit daef0de,
which run 018 repeats byte for byte to global route. Run 018's row is the
ECO's own check (x) over the four modes; its sign-off is in its record.
Run 018r is run 018 built again from a clean clone of commit ec0a090, the
same figures to the detailed route, with the second ECO's macro lead step;
its row is the whole sign-off run with ``--record`` (SIGNOFF PASS), whose
hold is the worst over the four modes at SS, TT and FF (+). The release
run (``--release``) in the same build ended SIGNOFF PASS with the same
figures.

Runs 019a to 019t are trials of the clock tree of release 1.2 at 4 threads
from run 018's placed database, timed as run 017 (o), with setup at SS
alone from ``scripts/tree_loss_report.tcl``; none was routed in detail.
Run 019l was stopped before global route, and 019m and 019q before their
figures were read (run 019's record, section 4). The hold of runs 019r and
019t is the two-corner session's, whose one miss is at the AXI reset
synchronizer.

Run 019u is the first release build (run 019, section 8), trial 019t's tree
from a clean clone at 8 threads, which repeated the trial to global route;
its detailed route was stopped in its sixth iteration with 289 violations
(\*) on the trunk's nets, whose rule was twice the kit's width.
Run 019v is the second release build, with the trunk rule at twice the
spacing only; its row is global route, since its detailed route was ended
in its third iteration by the out-of-memory killer when a CI run's
synthesis took 16 GB beside it.

Run 019w is the third release build (run 019, section 8.4): the second
build's tree and global route (commit 3c9cff7), its detailed route with no
violation, and the timing ECO at commit 816da9a after three fixes to the
ECO; its row is the ECO's own check over the four modes (x), whose worst
hold is shift mode's at FF, and which misses hold at FF in every mode.

Run 019x is the same build after the hold fix stage of commit e73dcc2 (run
019, section 8.5): 5 delay cells routed in after the ECO. Its row is
sign-off's timing (+) from the partial run with ``--record`` on the
layout-dependent groups, which equals the stage's own timing of the four
modes; hold is shift mode's at FF.

Run 019y is the release run on run 019x's layout (run 019, section 11):
``SIGNOFF PASS``, with the project's clock report failing on the slew of
60 trunk pins.

Run 019z is the same build after the clock fix stage of commit 8f49f8d
(run 019, section 12): the trunk taps' loads split into groups of seven
with a BUFx16f each, one driver of the fill data gate copied and the macro
leads set again, routed with no violation. Its row is sign-off's timing
(+) from the partial run with ``--record`` on the layout-dependent groups;
the project's clock report passes on it, and its release run was not run.

Run 020 is the first build of the repaired RTL (commit 7b040bc, clean
clone, 8 threads; run 020's record). Its setup and hold are the global
route's, timed as run 017 (o), were +5.1 ps and -7.1 ps with no overflow;
its detailed route ended with no violation. Its row is the timing ECO's own
check over the four modes (x) on the ECO's extraction, with the design area
after the ECO. The hold fix stage found nothing to fix.

Run 020c is the same build after the clock fix stage of commit 52635ee
(run 020, section 8): both fill data gate drivers copied, 4 delay buffers
ahead of macro clock pins, and 43 delay cells of the stage's hold fix on
macro inputs, routed with no violation. Its row is sign-off's timing (+)
from the partial run with ``--record`` on the layout-dependent groups; its
release run was not run.

Run 020r is run 020c's build made again by ``make finish`` in a clean
clone of commit a7f9d2b on a new machine (run 020, section 9), after the
first build's folder was lost. Every stage to global routing repeated run
020's figures exactly (at global route: setup +5.1 ps, hold -7.1 ps), and
so did its detailed route at 14 threads, in every iteration's count and in
its wire, and the timing ECO's first steps; its folder was lost in turn
before the ECO's route. Run 020s is the same build a third time, at commit
4f31a6a, whose flow and inputs are a7f9d2b's (run 020, section 10);
every stage to global routing repeated run 020's figures (its row), and
so did its detailed route, which ended with no violation and 715,577 um of
wire, and the timing ECO's first steps; its folder was lost before the
ECO's route. Run 020t is the same build a fourth time, at commit 3a91089
(run 020, section 11); every stage to global routing repeated run 020's
figures (its row), and its detailed route was stopped after its first two iterations, which
gave run 020's counts (27,830 and 5,488 violations).
