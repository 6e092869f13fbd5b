.. ============================================================================
.. 003_lookup_register_enables.rst    Clock gates taken out of the lookup loop
.. ============================================================================

=================================================
Run 003: clock tree, gates in the lookup loop
=================================================

The first clock tree was built on the placement of commit 13980f0
(ENTRIES = 24, clock gates on the lane input beat registers and on every
entry's tag and mask). Setup repair after the tree started from this report::

  Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
     0 | ... | -209.588 |   -75327.8 |  -121911.1 |   2724 | u_lane_input.u_head_gate.u_cell/ENA

Each gate is clocked ahead of the registers it feeds by its own subtree,
about 150 to 200 ps at SS, and its enable comes from this cycle's lookup, so
the lookup loop lost that much. Repair gained 70 ps in ten minutes and
stalled, and the run was stopped.

The lane input beat registers and the entry tags now load through register
enables, and the byte-valid masks take their next value every cycle (commit
867c4d6). The bench passed unchanged. The figures before and after are given
in the following table.

==========================  ===================  ====================
Figure                      Gates in the loop    Register enables
==========================  ===================  ====================
placed instances            59,170               61,695
setup at placement, before  -36.4 ps             -83.5 ps
repair (SS, ideal clocks)
setup at placement, after   +7.8 ps              +0.3 ps
repair
setup after the tree,       -209.6 ps            -60.9 ps
before repair
setup after the tree,       not reached          +3.4 ps (111 end
after repair                                     points left in TNS)
==========================  ===================  ====================

The placed figure before repair got worse because the enables now end at
register inputs that ideal clocks already timed fully, while the tree moves
the loss of the gates into view only after it is built. The path after the
tree is now the fill-to-lookup path of run 002.

Hold repair after the tree then found 4,603 end points at the fast corner,
the worst -205.7 ps at the AXI-domain reset synchronizer's first stage, and
stopped at its buffer limit after 12,511 buffers (RSZ-0060). Four of the
eight macros came out behind their column port registers (-62 to -32 ps at
FF) instead of 40 ps ahead, so their write-port inputs need hold delay. The
flow now goes on to routing when hold repair stops, and the remaining hold
misses are listed as open.
