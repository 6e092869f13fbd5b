.. ============================================================================
.. 017_scan_hop_buffers.rst    Scan hop buffers and hold repair, tree to route
.. ============================================================================

===================================================
Run 017: scan hop buffers, placement to global route
===================================================

Run 017 repeated the clock tree and global route of run 014 from its placed
database (identical to release run 016's) at 4 threads, in two trials:
017a with the scan reorder's hop buffers of commit 4b05af2, and 017b with
them and a hold repair that loads both corners. Each was judged at global
route, where the route stage times both corners in one session against the
flow's constraints.

1. Cause
========

``scripts/tree_loss_report.tcl`` split the loss of the 200 worst setup
endpoints at SS from placement to the tree on run 014. The mean loss was
137.0 ps: 46.1 ps of clock skew (5.9 ps of it nominal and 40.2 ps the 5%
derate on clock paths that the launch and capture registers do not share),
2.4 ps of hold buffers and 83.7 ps of the launch register's clock-to-output
delay. 197 of those paths start at ``u_lane_input.lane_line[80]``, which the
scan stitch after placement had given a scan successor 0.4 um away. The
reorder by leaf cluster after the tree gave it ``u_lane_input.lane_data[138]``
99 um away, and its load went from 3.1 to 20.1 fF, its output slew from 51
to 257 ps and its clock-to-output delay from 72 to 163 ps.

The reorder now puts a BUFx2 beside the launching cell on every hop longer
than 20 um, so that the cell drives the buffer's pin alone. On run 014's
placement it added 105 buffers, and the chains keep their cells, order,
lockups and lengths.

2. Figures
==========

The following table gives the stage figures at SS for setup and FF for
hold, each with its own estimate.

=======================================  ==============  ==============  ==============
Stage                                    Run 014         017a            017b
=======================================  ==============  ==============  ==============
Clock tree, slow corner alone, WNS       -28.6 ps        -28.6 ps        -28.6 ps
Clock tree, slow corner alone, TNS       -1.15 ns        -0.15 ns        -0.15 ns
Hold buffers after the tree              6,244 (cap)     6,253 (cap)     6,254 + 160
Hold at FF alone after the tree          -47.7 ps        -47.7 ps        -47.7 ps
Global route, setup at SS                -68.2 ps        -16.3 ps        -15.3 ps
Global route, TNS at SS                  -33.2 ns        -0.03 ns        -0.02 ns
Global route overflow                    0               0               0
Global route wire (um)                   814,962         815,152         815,459
=======================================  ==============  ==============  ==============

With the hop buffers, the lane line registers leave the list of worst
paths. At global route three endpoints of 017a miss: ``lane_leader[14]``
and ``lane_leader[13]`` of ``u_lane_input`` behind ``elem_be[8]`` (-16.3
and -7.7 ps) and ``u_rfo_control.wait_seq[1][16]`` (-3.2 ps). The first two
start at the port with five hold buffers (134 ps at SS) on the port's
input. Their capture register is clocked at 436.5 ps at SS against the
port budget's reference pin at 514.5 to 566.9 ps, depending on the session
that chose the pin.

Trial 017b repaired hold in a session with both corners loaded, with the
paths to and from ``axi_clk`` left out of it and repaired afterwards at
the fast corner alone (123 endpoints, 160 buffers). It reached the buffer
cap as well, left the same hold at FF (-47.7 ps, TNS -14.3 ns) and gained
1 ps at global route. Its worst path has five hold buffers too, on
``elem_be[10]``, although the resizer saw the slow corner while it
inserted them. Trial 017b's flow change was therefore not kept.

The same trial with commit 7b78681, whose reorder traces chains only
through repeaters that carry the scan path alone and checks that no
functional input changes source, left all 128,400 functional inputs of the
placed database on their sources and read -15.8 ps (TNS -0.02 ns) at global
route with no overflow.

3. Open
=======

The hold buffer cap binds in both trials, and the buffers on ``elem_*``
inputs (2,448 in run 014, for 502 endpoints that end 25 to 69 ps above
the margin) are the largest group. The reference pin that the port budgets
count from moves with the session that reads the constraints, so port path
figures differ between the flow's sessions by up to 52 ps. Neither trial
was routed in detail.
