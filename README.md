# Koto-WCB

Koto-WCB is the vector scatter write-combining buffer of a server core's
load-store unit, as one flat hardened block `wcb` in ASAP7 at 800 MHz (SS,
0.63 V, 100 C). It merges scattered 64-bit element writes from four vector
store lanes into 64-byte lines, obtains ownership of each line from L2 with a
read-for-ownership request, fills the bytes that no element wrote, and drains
owned lines in allocation order. Line data sits in eight `fakeregfile_64x64`
macros. The block carries full scan in 16 chains, a March C- memory BIST with a
write-mask test, and an IEEE 1149.1 TAP.

![Routed layout of release 1.1 (run 018, second ECO): M1 grey, M2 blue, M3 red, M4 green; the M5 to M9 grid is left out](runs/018_layout.png)

The specification, interface, TAP, scan chains, floorplan, integration notes,
protocol models and the review table are in `doc/`. Run records are in `runs/`.

## Status

Release 1.1 is the block to hand off. It is the final layout of run 018 as
built again from a clean clone of commit ec0a090, with the timing ECO's
macro lead step held to driver sizes that meet the clock slew at SS, TT and
FF (the second ECO, `runs/018_release_1_1.rst` section 8). The whole
sign-off run with `--record` on it, at commit ec0a090 with the views change
of commit c37a620, ended `SIGNOFF PASS wcb: 27 passed` and renewed
`runs/signoff.csv`. The release run, `make signoff SIGNOFF_FLAGS=--release`
in the same build (runs/018, section 9.4), ended `SIGNOFF PASS wcb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the
locked files compared and every figure equal to `runs/signoff.csv`:
release 1.1 is signed off. Every mode (func, bist, shift, jtag) meets setup
and hold at SS, TT and FF in sign-off's timing, the worst setup being +4.7
ps at SS and the worst hold +0.1 ps (shift at FF), and the project's clock
report passes in every mode at every corner. Its layout is built from
commit c33a46c.

The RTL and constraints on this branch carry four repairs made after
release 1.1 (commits 6f51d81 to a5b1ee0, `runs/020_rtl_repairs.rst`). The
head of the entry queue closes only when the drain side can take it at the
next edge, so a head that waits for the drain buffer still takes merges and
recalls. The March test reads each row only after the write of the row
before it has reached the macros, so faults between neighbouring rows are
found, and it takes 1,682 `clk` cycles against 1,430. The TAP shows a BIST
result only once its synchronized done has stayed high around the result's
load, so a read just after `rst_n` or a new request never shows a passing
result that no run produced. Shift mode no longer holds `scan_en`, so its
budget and the capture paths are timed at sign-off. Run 020 lays them out in
a clean clone with the release 1.2 flow, and its final layout (run 020c,
commit 52635ee) passes every sign-off group that a layout decides short of
the timing audits, in partial runs: slack in every mode at SS, TT and FF
(setup +3.6 ps at SS, hold +3.6 ps at FF, with `scan_en` timed in shift
mode), electrical, routing, power, IR, LVS, DRC, equivalence and the
gate-level bench among them. The project's clock report, scan shift, chain
check, four-state reset, clock gating and production test (24 of 24) pass on
it, and its views load (section "Repairs after release 1.1"). Its release
run has not been run, so the repairs are not signed off, and release 1.1's
netlist, views and GDS do not have them: release 1.1 still has the four
faults that they mend. Run 020c's build folder was lost with its machine,
and so was that of the second build, run 020r, a clean clone of commit
a7f9d2b, after its detailed route (3 h 05 min at 14 threads) and the
timing ECO's first steps had repeated run 020's figures exactly
(`runs/020_rtl_repairs.rst` section 9). A third build, run 020s, on a new
machine at commit 4f31a6a (the same inputs), repeated them again through
global routing (section 10); its detailed route, at 14 threads,
ended with no violation and run 020's 715,577 um of wire after run 020's
counts in every iteration, and the timing ECO's first steps repeated run
020's figures before that folder, too, was lost with its machine. A fourth
build, run 020t, on a new machine at commit 3a91089 (the same inputs),
repeated them through global routing and its detailed route's first two
iterations, and was stopped there so that CI could run
(section 11). A build from an empty folder takes about 15 hours and its
release run about 3 more, against a machine's 8 hours, so the release of
the repairs needs a build folder that outlives its machine;
since commit 08a07b7 such a folder resumes in a new checkout at its last
finished stage (section "Commands").

The flow on this branch is release 1.2's (section "Release 1.2"): the
clock tree of trial 019t, the timing ECO, a hold fix stage in each sign-off
mode and a clock fix stage that splits the trunk taps' loads on the routed
database. Release 1.2's layout (run 019z) has release 1.1's RTL, and its
release run was not run; it is superseded by the repairs and will not be
handed off.

Release 1.0 (commit aeeed46, run 016) is superseded by release 1.1: its
final netlist failed equivalence on one register because of a scan reorder
fault, its sign-off did not finish, and it missed setup at SS, hold in
shift mode and the clock report. Run 018 has the reorder fix of commit
7b78681, the scan hop buffers of commit 4b05af2, and the fixes of section 1
of its record: shift mode's AXI hold in the flow's constraints, clock
drivers upsized for slew, the macro clock lead set by the ECO on extracted
parasitics, the port nets kept from the hold repair, and the keep-out held
after global placement. The RFO wait and drain idle count change of commit
f3887a4 (review row R24) stays reverted, since run 018's setup at SS is met
without it.

## Targets and measured figures

The following table sets the specification's targets against the figures
measured so far, each with the commit and run that made it. Run 018 is
release 1.1: the RTL of commit 8a633a0, built as section 1 of its record
gives, and rebuilt with the second ECO at commit ec0a090 (section 8).
"Record run" is the whole sign-off run with `--record` on that layout.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Merge throughput | 4 elements per cycle | 4.000 | ec0a090, run 018 record run, bench |
| New lines | 0.5 per cycle at R = 2 x ENTRIES - 5 | 0.500 | ec0a090, run 018 record run, bench |
| Merge latency | at most 4 cycles | 4 worst, 3 in the workload run | ec0a090, run 018 record run, bench |
| Drain latency | at most 6 cycles | 1 | ec0a090, run 018 record run, bench |
| Long round trip | ENTRIES / (R + 5) | 0.273 (24 / 88) | ec0a090, run 018 record run, bench |
| Mutants | 85% of 30, 70% of 20 control | 100% of both sets | ec0a090, run 018 record run, mutants |
| Coverage | 90% lines and branches | 99.7% of lines, 95.8% of branches | ec0a090, run 018 record run, coverage |
| Gate-level bench | synthesised and final netlist | passed on the synthesized and on the final netlist (24 of 24) | ec0a090, run 018 record run, gatesim |
| Equivalence | final netlist to synthesis and to RTL | to the synthesized netlist: every register and output, with `scan_en` = 0 (scan outputs not compared); to the RTL: every register, output and macro input proved | ec0a090, run 018 record run, equiv, rtl |
| ENTRIES | 24 to 48, nearest 50,000 placed instances | 24; 67,593 standard cells and 8 macros, 71,355 placed instances without decap and filler cells | ec0a090, run 018 second ECO, final database |
| Macro area | 1,872.0 to 1,873.3 um2 | 1,872.6 um2 | ec0a090, run 018 record run |
| Outline (die area, aspect) | 23,000 to 23,850 um2, 1.49 to 1.51 | 23,383.9 um2, 124.794 x 187.380 um, 1.5015 | ec0a090, run 018 record run |
| Utilization | 46% at floorplan (scan-swapped netlist with macros over the core) | 46.0% at floorplan, 51.9% in the final database with taps and 8,787 hold buffers | ec0a090, run 018 second ECO |
| SLVT share | at most 35% of cells | 1.5% (991 cells) | ec0a090, run 018 second ECO, design report |
| Scan | 16 chains within one flop | 16 chains of 575 or 576 cells, 5 lockups, 9,209 of 9,209 flops; shift simulation 0 mismatches in 4,119 bits; chain check passes | ec0a090, run 018 second ECO |
| Macro clock lead at FF | 40 +/- 8 ps | 34.8 to 46.2 ps, all 16 pins in the band (35.0 to 43.5 ps after the first ECO, 31.7 to 50.4 ps in run 016) | ec0a090, run 018 second ECO, clock report |
| Setup at SS | >= 0 | +4.7 ps in func, bist and jtag (-26.6 ps before the ECO), +1,046.2 ps in shift; +178.7 ps at TT and +261.5 ps at FF | ec0a090, run 018 record run, slack |
| Hold, every mode and corner | >= 0 | met: worst +21.5, +12.3 and +6.5 ps at SS, TT and FF in func, bist and jtag; +21.3, +8.2 and +0.1 ps in shift | ec0a090, run 018 record run, slack |
| Slew, capacitance, fanout | Liberty and constraints | 25 of 25 items pass (77 slew pins before the ECO) | ec0a090, run 018 record run, electrical |
| Clock slew | 60 ps at TT (sign-off), 60 ps at every corner (clock report) | sign-off: clocks group 41 of 41; clock report: worst 54.2, 50.2 and 50.7 ps at SS, TT and FF in every mode | ec0a090, run 018 record run, clocks; clock report |
| IR drop | 3% per rail | 1.89% (13.2 mV) | ec0a090, run 018 record run, ir |
| DRC, LVS | no class beyond a stock block's; every pin on its net | 0 violations (49,287 markers in 15 rules that stock blocks break too, not judged); LVS passed | ec0a090, run 018 record run, drc, lvs |
| Power | (no target) | 80.6 mW, of which 55.7 mW in the macros and 7.2 mW in the clock | ec0a090, run 018 record run, power |
| CDC | every crossing with a listed scheme | passed (82 crossings) | ec0a090, run 018 record run, crossings |
| Scan shift, four-state reset | every chain shifts; no control output unknown | SHIFT PASS, 0 mismatches in 4,119 bits over 832 cycles; RESET X PASS, 845 checks, 0 unknown | ec0a090, run 018 second ECO |
| Memory BIST on the final netlist | March C- and mask test pass, planted faults logged | 7 of 7 through the TAP, with three stuck bits and three mask pins logged exactly, and 7 of 7 reset tests, BIST around an `rst_n` reset and resets around AXI writes (22 of 22 production tests, zero-delay simulation). BIST is started from the TAP only, since the register map has no BIST control | ec0a090, production test on run 018 second ECO |
| TAP on the final netlist | IDCODE, BYPASS, capture, BIST registers, reset | 6 of 6 | ec0a090, production test on run 018 second ECO |

## Signed off and open

Release 1.1 is signed off. The release run, `make signoff
SIGNOFF_FLAGS=--release` in the build of its final layout at four workers
(14:03 to 17:40 for sign-off), ended `SIGNOFF PASS wcb: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` (runs/018, section
9.4): every group passed, the lock and the record included, the timing
audits two at a time in about 97 minutes a pair. The whole run with
`--record` before it had renewed `runs/signoff.csv` (section 9.3).
`signoff/pending` is empty.

The four timing audits took about 75 minutes each one after another at
three workers; at four workers two run side by side, and at ten or more all
four (94 minutes in the record run at 13 workers). Thirteen workers ran the
machine out of memory once, since sign-off's own process reached 19.6 GB
and the rtl check reads the RTL in 11.2 GB twice at once, so
`SIGNOFF_THREADS` is 4 (runs/018, section 9.2). In the release run at four
workers sign-off's own process reached 23.8 GB and sign-off alone 40.3 GB;
with two tree trials of the next release beside it (3.0 GB), the machine
had about 5.5 GB free for under a minute, under the 6 GB meant to stay
spare (section 9.4). The audit's length comes
from the lookup loop: at `lane_leader[14]`'s D pin the timer keeps all 318
arrivals that lie within the latest arrival's clock reconvergence credit of
62.7 ps, which follows from the tree's insertion delay of about 500 ps at
SS (runs/018, section 10).

The project's own checks on the final layout pass: the clock report in
every mode at SS, TT and FF, the scan shift simulation, the chain check,
the four-state reset simulation, the production test (22 of 22) and the
design report. The hand-off views were rebuilt (`VIEWS PASS`), now without
the input drive in the timing models.

The following limits and weaknesses are known besides the open items:

- The power and IR checks add the specification's 2.5 mW per macro to the
  macro's own Liberty power, 6.97 mW per macro in all, so the power and IR
  figures bound the specification's case from above.
- Mutants: the `--seed 2` draw on RTL 8a633a0 left three survivors. The
  reset of the BIST run synchronizer's first stage is now caught by a bench
  test of RUN rising just before and just after edge L+2 of an `rst_n`
  release. The other two are judged equivalent and were not proved: bit 41
  of the drain-tag OR, which needs two entries read at once where the head
  is one-hot, and bit 2 of the sequence number written to open-beat slot 7,
  which only ever holds beats 7 and 15, where that bit is 1.
- The bench's merge-latency figure counts fill delays at the current fill
  timing. A fill accepted at edge F is taken as a delay at its macro write
  F+3, unless the elements of its entry written by F+2 already cover the
  line, and an element is left out of the figure when two such fills fall
  between the first beat that it can wait behind and its own write. An
  element that no fill can have delayed and that writes a whole word must
  take exactly 3 cycles. In the bench run on RTL 8a633a0 with the corrected
  figure (`make bench THREADS=2`), every run passed and the figure timed
  11,119 elements over the twelve runs (9,957 before the correction), 1,590
  of them behind one fill, with 4 cycles worst and 3 in the workload run.
  On a copy of the RTL with one register added between the write steer and
  the column ports, the workload run failed on the 3-cycle check and four
  runs gave a figure of 5 to 7 cycles (4 in three of them before the
  correction). Two weaknesses remain. The bench matches an element to its
  macro write by column and bytes but not by row, so a single-byte element
  can be matched to another element's write (two elements read 2 cycles in
  the conflicts and recall runs), which could hide a slow one; the 3-cycle
  check is therefore limited to whole-word elements. The workload run's
  fills are for lines already written in full, so the fill-delayed cases
  come from the random, reset and BIST runs only.
- The TAP has no boundary-scan register, so no EXTEST or SAMPLE/PRELOAD, and
  the IDCODE manufacturer field is zero (`doc/tap.rst`).
- The bump feed points assume a bump grid 25 um in from the die corner; the
  chip's bump map must confirm it.
- The entry array band is at 48.6% after placement against 47.2% over the
  core (runs 014 and 016), so it is still not below the average as the plan
  asks. Global route used 39% of the routing resources with no overflow. The entry array's cells lie 84.3% inside the loop window of
  `doc/floorplan.rst`; the seeded window that held 91 to 93% congested
  global route and was dropped (run 013).
- The production test is a zero-delay simulation of test modes and does not
  exercise the lookup logic, so it passed on the faulty netlist of run 016.
- Run 018 lost 88.1 ps of setup at SS from placement to the tree at its
  worst endpoint, against the 40 ps that the closure request allows; of the
  200 worst endpoints' mean loss of 66.5 ps, 41.8 ps is the 5% derate on
  clock paths that launch and capture do not share, which follows from the
  tree's insertion delay of about 500 ps at SS. Hold after the tree is not
  met (-50.9 ps at FF, with the resizer at its 10% buffer cap), so the ECO
  carries the rest on extracted parasitics (runs/018, section 3).
- Hold in shift mode at FF is met by 0.1 ps (`rst_n` into
  `u_mbist.locate_valid`), since the flow's constraints do not carry shift
  mode's minimum input delay on `rst_n`; the smallest macro clock lead at
  FF is 34.8 ps against the band's 32 ps.
- The ECO's lead step judges the slew of a delay buffer that it puts ahead
  of a macro clock driver at FF only; none is in release 1.1's layout.

## Repairs after release 1.1

The four repairs are in `rtl/wcb_drain.sv`, `rtl/wcb_mbist.sv`,
`rtl/wcb_tap.sv` and `constraints/wcb_common.tcl`, and the documents state
the rules they build (specification 2.4, 5.3 and 7, interface 3.4, TAP
description 3.4, 4.1 and 5, the scan document's section 6). Each has a
bench case that fails on the RTL before it and passes after it
(`runs/020_rtl_repairs.rst`, section 5). The following checks were run on
the repaired RTL and on run 020's netlists.

| Check | Result | Commit, run |
|---|---|---|
| Bench (`make bench`, four workers) | 16 of 16 pass; 4 elements and 0.5 new lines per cycle, merge latency 3, drain latency 1, long round trip 0.273, as in release 1.1 | c82769a |
| Mutants and coverage (`make test`, four workers) | pass: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with no survivor (two survivors in the new logic at commit 6f51d81 are killed by the exact BIST length and `BIST_STATUS` latency checks) | 84701b1 |
| Crossings, on run 020's placed netlist | 11 of 11 pass, with the TAP's result register as a qualified crossing | 7b040bc, run 020 |
| Gate-level bench on run 020's synthesized and placed netlists (`signoff run --only gatesim -D stage=3_place`) | 24 of 24 pass | c82769a, run 020 |
| Production test BIST runs on run 020's placed netlist | 4 of 4 pass: no fault, a stuck bit, a word-line short from row 10 to 11 and a coupling fault from row 11 to 10, each logged exactly | c6de47b, run 020 |
| Partial sign-off run with `--record` on size, placement, routing, power, slack and goals, on run 020c's final layout | placement, size, power, routing and slack (84 of 84) pass; goals ERROR only on the four bench figures, which a partial run does not measure; `runs/signoff.csv` renewed: setup +3.6 ps at SS, hold +3.6 ps at FF in every mode, 82.86 mW | 52635ee, run 020c |
| Partial sign-off run on structure, grid, crossings, equiv, lvs, macros, parasitics, electrical, corners, gatesim, drc and ir, on run 020c | all 12 groups pass: structure, grid, crossings (11 of 11), equivalence (6 of 6), LVS, macros, parasitics, electrical (25 of 25), corners, IR drop (1.83% on VDD, 1.33% on VSS), the gate-level bench on the final netlist (24 of 24) and DRC | 52635ee, run 020c |
| Partial sign-off run on rtl, run 020c's final netlist against the RTL | 6 of 6 pass (with `scan_en` = 0, scan outputs not compared) | 52635ee, run 020c |
| Project's clock report on the record run's parasitics | pass in every mode at SS, TT and FF: worst clock pin slew 57.5, 55.9 and 56.9 ps, no branch pair over the skew target, macro leads at FF 34.9 to 45.8 ps | 52635ee, run 020c |
| Production test on run 020c's final netlist | 24 of 24 pass (BIST with planted faults including the row 10 and 11 faults, BIST around `rst_n`, TAP, chains, shift) | 52635ee, run 020c |
| Scan shift, chain check, four-state reset, clock gating, design report on run 020c | shift 0 mismatches in 4,118 bits over 832 cycles; 16 chains of 575 or 576 cells, 9,210 of 9,210 flops, 5 lockups; 845 checks, 0 unknown; 9,313 clock pins pass; SLVT 2.0% (1,326 cells), 71,060 placed instances, 53.6% | 52635ee, run 020c |
| Hand-off views (`make views`) and pictures on run 020c | `VIEWS PASS`; routed picture `runs/020_layout.png` | 52635ee, run 020c |

Open for the repairs:

- No build of the repairs' layout since run 020c (runs 020r, 020s and 020t) has
  reached its final layout, and the release run (`make signoff
  SIGNOFF_FLAGS=--release` in such a build) is not run, and with it sign-off's
  four timing audits (the exceptions, clocks, constrained and sdc groups)
  on this layout and the lock, design, bench, coverage and mutants groups
  at this commit (CI runs them). Release 1.1 stays the block to hand off until it
  ends `SIGNOFF PASS`. The audits' figures in `runs/signoff.csv` are those
  of an earlier whole run, which the release run's record check compares.
  An early run on run 020r's placement counted 91,120 timed endpoints
  against the record's 81,736 (section 9 of the run record), so the
  audits are likely to need a partial run with `--record` on the routed
  layout before the release run.
- A build of this layout takes about 15 hours from an empty folder to the
  final layout on machines of this kind (3 h to global routing, 3 h 05 min
  of detailed route at 14 threads, about 3 h 30 min of timing ECO and
  5 h 25 min of clock fix, nearly all of it in four detailed routes), and
  its release run about 3 hours more, while a machine of this kind lasts
  about 8 hours. The build folders of runs 020c, 020r and 020s were lost
  with their machines before that (`runs/020_rtl_repairs.rst` sections 9
  to 11), and run 020t was stopped in its detailed route so that CI could
  run. The release of the repairs waits on a build folder that outlives
  its machine (a kept folder now resumes at its last finished
  stage, commit 08a07b7), or on a shorter build.
- Every detailed route iteration of run 020's ECO and clock fix routes
  walks the whole design in about 40 minutes, twice run 019's, at 8
  threads and at 14 alike. The cause was not measured on one machine
  against another. Synthesis took 20 minutes on run 020r's machine against
  10 in runs 016 and 018, which points to the machines' speed; the strip
  east of the macro columns, which holds half of the tree's 6,649 hold
  delay cells at 72 to 87% cell area, is the other candidate
  (`runs/020_rtl_repairs.rst`, sections 6 and 9). The clock fix stage took
  2 h 56 min for its route and 2 h 27 min for its hold fix's route
  (section 8).
- Setup at SS is +3.6 ps on the lookup loop and hold at FF +3.6 ps at a
  macro input of column 1, behind the delay buffer that the clock fix's
  lead step put ahead of that column's `wclk` (45.2 to 36.4 ps).
- The bench pins the close against a full drain buffer in one directed case
  with exact edges; its scoreboard has no close bound for random traffic.
- The bench's `jtag_tck` is locked to `clk` at one phase, so the status
  read around the clear is swept over `clk` edges and two sub-cycle phases
  of the `rst_n` fall, with no metastability. A new request while the last
  run's done is still seen cannot be made through the ports (a Capture-DR
  of `BIST_STATUS` comes at least 12 `jtag_tck` edges after `RUN` is
  written), so that half of the sweep passes on the RTL before the repair
  too.
- The resets and bist_fault runs now take about three times as many edges
  as before.

## Release 1.2

Release 1.2 rebuilds the clock tree from release 1.1's placement, for an
insertion delay of at most 330 ps at SS (run 018: 520 to 570 ps), with the
hold buffers that the old tree made recovered. The trials of run 019
(`runs/019_clock_tree.rst`) took the tree from run 018's placed database
through the tree and global route, and trial 019t's tree is the flow. The
release build (run 019, section 8) reuses release 1.1's synthesis,
floorplan and placement, whose inputs have not changed, and builds the
rest in a clean clone. Its first final layout, run 019x, passed its release
run (`SIGNOFF PASS`) but failed the project's clock report on the slew of
60 trunk pins. The clock fix stage (`make clock_fix`, run 019, section 12)
then splits the trunk taps' loads and copies one driver of the fill data
gate on the routed database; its final layout, run 019z, passes the clock
report in every mode at every corner. Its routed picture is
`runs/019_layout.png` (`make pictures` on it).

| Figure | Release 1.1 (run 018) | Release 1.2 before the clock fix (run 019x) | Release 1.2 (run 019z) |
|---|---|---|---|
| Latest branch at SS, placement estimate | 552.9 ps | 335.2 ps (321.8 ps outside the `fill_valid` useful skew) | as run 019x (same tree stage) |
| Clock buffers, clock gates, dummy loads | 1,126, -, 242 | 1,226, 32, 527 | 1,230, 32, 527 |
| Mean loss, placement to tree (200 worst endpoints) | 66.5 ps | 51.8 ps | as run 019x |
| Setup WNS at SS: tree, global route, routed | +22.9, +2.4, -26.6 ps | +43.0, +23.4, -25.4 ps | as run 019x |
| Setup WNS at SS, final (sign-off) | +4.7 ps | +12.1 ps | +7.9 ps |
| Worst hold, final (sign-off, every mode) | +0.1 ps (shift, FF) | +6.6 ps (shift, FF) | +6.3 ps (FF) |
| Hold buffers after the tree, final database | 6,253, 8,787 | 6,295, 7,267 and 5 cells of the hold fix | as run 019x |
| Placed instances, utilization | 71,355, 51.9% | 70,265, 53.2% | 70,269, 53.2% |
| Total power, clock power (sign-off, TT) | 80.6 mW, 7.21 mW | 82.9 mW, 9.89 mW | 82.9 mW, 9.88 mW |
| Branch means at SS, extracted | 482.3 to 510.0 ps | 311.5 to 323.9 ps | 306.3 to 313.9 ps |
| Latest sink at SS, extracted (target 330 ps) | 541.6 ps | 349.8 ps (east branch) | 337.1 ps (east branch, `fill_onehot`); 100 registers over 330 ps |
| Worst clock tree pin slew at SS, TT, FF (target 60 ps) | 54.2, 50.2, 50.7 ps | 95.1, 91.8, 96.1 ps: the clock report fails | 58.5, 57.0, 58.0 ps: the clock report passes |
| Macro clock lead at FF, extracted (40 +/- 8 ps) | 34.8 to 46.2 ps | 37.2 to 46.6 ps | 33.7 to 44.9 ps |
| IR drop (sign-off) | 1.89% (13.2 mV) | 1.88% (13.1 mV) | 1.87% (13.1 mV), partial run on power and ir |
| Arrivals kept at `u_lane_input.lane_leader[14]`'s D pin, func SS (`scripts/audit_arrivals.tcl`) | 318, within 62.6 ps of the latest | 188, within 48.5 ps of the latest | 174, within 46.9 ps of the latest |
| Sign-off's timing audits, four workers | about 97 minutes a pair | about 70 minutes a pair | not run |
| Release run | `SIGNOFF PASS` | `SIGNOFF PASS` | not run |

The figures of run 019x come from the partial sign-off run with `--record`
of run 019x and its release run (sections 9 and 10 of its record), and
those of run 019z from the partial run with `--record` on run 019z
(17:36 to 17:47, commit 8f49f8d), the project's clock report and
`scripts/tree_stages.tcl` on that run's parasitics, `scripts/hold_report.tcl`
and `scripts/design_report.tcl` (section 12); the placed instances come
from `scripts/design_report.tcl`. On run 019z the tree meets its slew
target at every corner, its 25 ps between branches (7.5 ps at SS) and its
macro lead band, but not its insertion delay: the latest sink,
`u_fill.fill_onehot[16]`, is 7.1 ps over 330 ps behind the skew buffers
that the tree stage puts on the `fill_onehot` registers for the
`fill_valid` port's setup, and 76 other registers lie between 330 and
334.9 ps. Clock power is 2.67 mW above release 1.1's: the new tree drives
with 452 BUFx16f and 461 BUFx24 where release 1.1's had 14 and 9, and has
527 dummy loads against 242 (`scripts/clock_cells.tcl`).

The build's first detailed route did not converge: the tree stage routed
the trunk, feeder and repeater nets at twice the width, which the kit's
width table and rect-only rule on M4 to M7 do not allow. The tree stage
now keeps twice the spacing at the layers' own width (commit 3c9cff7), and
the third build routed with no violation in 2 hours 10 minutes. Its timing
ECO stopped three times on faults of the flow, each mended: the lead step
now chains up to three delay buffers ahead of a macro clock driver (commit
5194a9a); the incremental route starts before the lead step (commit
370263b); and the ECO reads every routed database with escaped brackets in
its names and compares changed nets with the SPEF's without escapes
(commit 816da9a). The ECO met setup (+11.4 ps at SS) but missed hold at FF
by up to 17.0 ps in shift mode: the ECO repairs the flow's merged
constraints, which hold `scan_mode` low, and the misses lie on the reset
synchronizers' bypass from `rst_n` and `axi_rst_n`, which exists only in
test mode. A hold fix stage after the ECO (`make hold`, commit e73dcc2,
run 019 section 8.5) times each sign-off mode on its own constraints at
SS, TT and FF on the routed extraction and routes delay cells in where
hold is missed: 5 BUFx2 on 3 pins, routed with no violation, after which
every mode meets hold at every corner (worst +6.6 ps, shift at FF) and
setup at SS is +12.1 ps.

On run 019x's extraction the trunk's two taps, BUFx24 with 28 loads each
packed in about 6 um square, reached 61 to 95 ps at their loads' inputs at
SS, a slew that the tree stage's placement estimate, which prices clock
wire at M5's resistance with no via, had put under 60 ps. The clock fix
stage after the hold fix (commits 984e0b1 to 8f49f8d) keeps each tap and
gives each group of seven of its loads a BUFx16f of its own, copies the
fill data gate's `clkbuf_0` driver so that each drives eight of its 16
loads, shortens each macro pin's delay chain (8 of the ECO's lead delay
buffers out, 3 BUFx3 in) to bring the leads back into their band, routes
the 31 nets with every other wire kept (no violation, 1 h 08 min), and
times every mode again: no endpoint under the hold fix's 4 ps target, so
no hold fix round. Three earlier runs of the stage were stopped or failed
(a lead at the band's low end with 2.4 ps of macro input hold, three
delay buffers left unlegalized, and the data gate copy added after the
second run's clock report; run 019, section 12).

| Run | Result |
|---|---|
| Partial run with `--record` on size, placement, routing, power, slack and goals (10:15 to 10:28, commit e73dcc2) | placement, size, power, slack (84 of 84) and routing pass; goals ERROR only on the four bench figures, which a partial run does not measure; `runs/signoff.csv` renewed (commit 4632ad8) |
| Release run (`make signoff SIGNOFF_FLAGS=--release` in the clean clone's build at commit 4632ad8, sign-off 10:30 to 13:21 at four workers) | `SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`; the lock and the record (21 of 21 figures) included. The four timing audits took about 70 minutes a pair (release 1.1: 97); the exceptions group ended after 10,147 s (release 1.1: 13,011 s) |
| Hand-off views (`make views` in the same build, 13:24 to 13:35) | `VIEWS PASS`: LEF, Liberty at SS, TT and FF, SPEF, the four modes' SDC, netlists and GDS, each loaded by its tool |
| The project's own checks of `make signoff` on the same layout (run beside the release run, 11:45 to 12:19, and again by `make signoff` after sign-off, 13:21 to 13:55) | scan shift (0 mismatches in 4,119 bits), chain check, four-state reset (845 checks, 0 unknown), production test (22 of 22), clock gating and design report pass; the clock report FAILS in every mode at every corner on tree pin slew (95.1 ps at SS), so `make signoff` ended with exit status 2 after 3 h 24 min |
| Clock fix stage (`make clock_fix` in the same build, 16:17 to 17:34, commit 8f49f8d), finish (17:34 to 17:36) | tap split, driver copy and macro lead routed with no violation; every mode meets hold at SS, TT and FF (worst +6.3 ps at FF) and setup at SS (+7.9 ps) on the stage's extraction: run 019z |
| Partial run with `--record` on run 019z (17:36 to 17:47, commit 8f49f8d) | placement, size, power, slack (84 of 84) and routing pass; goals ERROR only on the four bench figures; `runs/signoff.csv` renewed: setup +7.850 ps, hold +6.321 ps, 82.851 mW |
| The project's own checks on run 019z (17:52 to 18:17) | clock report PASS in every mode at every corner (worst 58.5 ps at SS), scan shift (0 mismatches in 4,119 bits), chain check, production test (22 of 22), clock gating (9,293 clock pins) and design report pass; the chain description is unchanged |
| Partial run on power and ir on run 019z (18:46 to 18:51) and `scripts/audit_arrivals.tcl` on the record run's SS parasitics | power and ir pass, drop 1.87% (13.1 mV) on VDD and 1.32% on VSS; 174 rising late arrivals kept at `lane_leader[14]`'s D pin, within 46.9 ps of the latest |
| Partial run on structure, grid, lvs, equiv, macros, parasitics, electrical, corners, gatesim and drc on run 019z (18:56 to 19:11, four workers) | all 10 groups pass: LVS, equivalence (6 of 6), slew, capacitance and fanout (25 of 25), the gate-level bench on the final netlist (24 of 24) and DRC |
| Hand-off views and pictures on run 019z (`make views`, `make pictures`, 18:17 to 18:25) | `VIEWS PASS` (Liberty at SS, TT and FF with 1,843 pins as in the LEF; in the view check's small top the `fill_valid` setup slack is 1,101.3 ps at SS); `runs/019_layout.png` drawn from run 019z's GDS |

Run 019x passed sign-off: its release run ended `SIGNOFF PASS`. It
failed the project's clock report, a target that release 1.1 met (54.2
ps worst), on 60 trunk pins at SS, so it was not put forward for hand-off.
Run 019z mends that slew and passes the clock report, but its own release
run, `make signoff SIGNOFF_FLAGS=--release` in the clean clone's build of
the commit that records it, has not been run yet (about 3 hours and a
half at four workers, with the project's checks). Release 1.1 (commit c33a46c)
therefore stays the released block until run 019z's release run ends
`SIGNOFF PASS`. The tree's open targets are rows of `signoff/pending`
(keys `clock_tree:*`, the project's own).

Open for release 1.2:

- The release run of run 019z, and with it the timing audits (the
  exceptions, clocks, constrained and sdc groups) and the audits' time on
  its layout, is not run. Every other group that the layout decides has
  passed on it in the three partial runs above.
- The latest sink at SS is 337.1 ps against 330: the 24 `fill_onehot`
  registers behind the `fill_valid` skew buffers (up to 337.1 ps) and 76
  other registers (up to 334.9 ps) lie over 330 ps (run 019, section 12).
  The two of those 76 whose clock paths were read lie below the east head
  `clk_branch_east_4`, behind two balance buffers and a net repair buffer
  of the tree stage; the others were not read, and no change was tried.
- The tree stage still builds the two 28-load taps and judges slew on the
  placement estimate only; the clock fix stage mends the taps on the routed
  database, and its list of copied drivers names the one driver of run
  019x's tree that needed it. A tree built anew may need other entries.
- The release run of commit 4632ad8 had an empty `signoff/pending`; the
  project's own `clock_tree:*` rows were added after it, and whether a
  release run accepts such rows was not tried.
- The mean loss from placement to the tree is 51.8 ps against 40, 40.5 ps
  of it the 5% derate on clock paths that part at the pin buffer. The
  hold repair after the tree reaches its 10% cap (6,295 buffers). The tree
  has more clock buffers and dummy loads than run 018's, and its larger
  drivers cost 2.67 mW of clock power.
- The scan SI class of hold buffers within a branch rose from 1,397 to
  3,547 while the input port classes fell by 2,766 and the macro inputs by
  660 (run 019, section 8.4); the readings of these changes were not
  checked path by path.
- The flow's constraints hold `scan_mode` low, so the reset bypass paths
  that shift mode times are left to the hold fix stage after the ECO; the
  tree's and the ECO's repairs do not see them.
- The tree stage names its copies of clock drivers from the original's
  name without its escapes (`flow/cts.tcl`, the driver copies); the ECO
  renames them, and the tree stage is to be mended with the next change
  to the tree. The macro leads on extraction lay up to 35 ps above the
  tree's estimate on columns 2, 3, 6 and 7, so the ECO's lead step put up
  to two delay buffers there; the cause was not looked into.

Two project checks were added for the release: `scripts/hold_report.tcl`
counts the hold buffers of a routed layout by cause on its extraction (run
018's final layout: 8,787, hold +6.5 ps at FF), and
`scripts/check_clock_gating.tcl` (`make clock_gating`, and in `make
signoff`) compares every clock pin's clock, inversions and clock gates on
the final layout with placement's, which covers the tree's gate copies and
driver copies (run 018's final layout, trial 019t's tree and run 019x
pass on 9,293 clock pins; a copy moved to another enable fails).

## Release 1.1

Release 1.1 is commit c33a46c: the RTL of commit 8a633a0 with the flow of
commit e801135, the last commit that changed a stage (the ECO's macro lead
step), the timing views written without input drive (commit c37a620),
sign-off at four workers and the renewed `runs/signoff.csv`. Its layout is
run 018's (`runs/018_release_1_1.rst`). Run 018's first build folder was
lost with its machine, and `make finish` in a clean clone of commit
ec0a090 built it again: every stage to the detailed route repeated run
018's figures exactly (section 8.1), and the ECO ran with the new lead
step. The hand-off views were made by `make views` from that final
database (`VIEWS PASS`) and the routed picture by `make pictures`.

| Run | Result |
|---|---|
| Record run (`signoff run -j 13 --record`, 11:30 to 13:13) | `SIGNOFF PASS wcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` |
| Release run (`make signoff SIGNOFF_FLAGS=--release`, sign-off 14:03 to 17:40) | `SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| Clock report, every mode at SS, TT and FF | pass, after the record run and again after the release run |
| Production test on the final netlist | 22 of 22, after the record run and again after the release run |

Release 1.1 is signed off: the release run gave `SIGNOFF PASS`.

## Release 1.0

Release 1.0 is commit aeeed46 (run 016, `runs/016_release_1_0.rst`). It is
superseded by release 1.1: its final netlist fails equivalence on
`u_lane_input.lane_line[140]` and 9 of 12 gate-level runs because of a scan
reorder fault (fixed in commit 7b78681), its sign-off was stopped after
1 h 33 min with no verdict, and it missed setup at SS by 13.9 ps, hold in
shift mode by 21.5 ps and the clock report. Its netlist, views and GDS must
not be used.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and, for `make
model`, rumur and a C compiler. The Debian package `rumur` serves the Murphi
models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks beside the flow through global placement, early sign-off, the floorplan and chain checks; its last line counts the targets that passed and failed |
| `make bench` | lock, design and bench checks only |
| `make model` | the two Murphi models and their disabled variants (outside CI) |
| `make synth floorplan place` | synthesis and the placement stages |
| `make cts grt route finish` | the back-end stages one at a time (build/flow/results) |
| `make eco` | the timing ECO on the routed database against the flow's merged constraints (flow/eco.tcl) |
| `make hold` | after the ECO, each sign-off mode timed on its own constraints at SS, TT and FF on the routed extraction, and delay cells routed in where hold is missed (flow/hold_fix.sh, flow/hold_fix.tcl) |
| `make clock_fix` | after the hold fix, each trunk tap's loads split into four groups with a buffer each (sizes differing by at most one), the fill data gate's two drivers copied, the macro leads set again, the changed nets routed, and the hold fix's timing of every mode run again on the result (flow/clock_fix.tcl); `make finish` fills and writes the GDS from its database (`FINISH_FROM=5_hold.odb`, `5_eco.odb` or `5_route.odb` skips the later stages) |
| `make signoff` | the whole flow to GDS, `signoff run signoff/wcb.toml` at four workers (`SIGNOFF_THREADS`; about 3 hours on release 1.1, most of it in the timing audits), the production tests and the project's own checks |
| `make production_test` | memory BIST, BIST around a reset, TAP tests and the scan chains on the final netlist; `bash scripts/production_test.sh DATABASE` runs them on another database |
| `make views` | the hand-off views in build/flow/views, each loaded by its tool (below) |
| `make pictures` | the routed picture of the final GDS (KLayout module of `$PYTHON_EXE`, no display needed) and the placement picture with the units' colours |
| `make equiv_prior` | the equivalence proof of the RFO control and the drain against their previous RTL in `tests/cases/prior`, with two planted faults that must fail; part of `make test` |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, and renews runs/signoff.csv |
| `make clock_gating` | every clock pin of the final layout keeps the clock, inversions and clock gates (by original, with their enable logic) that it had at placement (`scripts/check_clock_gating.tcl`; also run by `make signoff`) |
| `HOLD_ODB=... HOLD_SPEF=... HOLD_OUT=... openroad -no_init -exit scripts/hold_report.tcl` | hold buffers of a routed layout by cause at FF on its extraction; stops if a driver with a load has no parasitics |

A flow stage runs again only when the contents of its source files (RTL,
constraints, flow scripts, `design.json`) have changed, not their dates: a
checksum of each source is kept under `build/stamps` and rewritten only
when it changes (commit 08a07b7, `flow/flow.mk`). A build folder kept from
an earlier checkout therefore resumes at the first stage whose inputs
changed; a checkout laid anew, which gives every file a new date, starts
nothing over. `make -n` still lists every stage whose sources have newer
dates, since it cannot know whether their checksums changed. A stage whose
database comes from a build made before that commit needs its checksums
written once by hand with a date older than that database.

`.ci/run` installs the Debian packages that CI uses (make, python3 and time)
and calls `make ci`. The function checks (`make test`) run on four cores
beside synthesis, floorplan and global placement with the chain stitch and
the supply check (`make place_global`). The early sign-off, the floorplan
check and the chain check then run together on `3_2_place_stitched.odb`, and
detailed placement and setup repair are left to `make place`. Each target is
timed and counted, a target that an earlier failure kept from running counts
as failed, and the last line gives the counts. On a clean clone of commit
3529408 (the merge of the release 1.2 tree trials) with an empty home
folder, `.ci/run` took 17.0 minutes and printed `ci: 7 passed, 0 failed`:
synthesis 576 s, floorplan 8 s, global placement 315 s, early sign-off 121
s, the floorplan and chain checks 3 s and 1 s, and the function checks 345 s
beside them, with a clock tree trial at 4 threads on the machine. On a clean
clone of commit 088afe6 with an empty home folder it took 23.0 minutes and
printed `ci: 7 passed, 0 failed` (synthesis 753 s, global placement 480 s,
function checks 432 s), with a detailed route at 8 threads beside it for its
first 3 minutes. CI's synthesis reached 16.0 GB there, and with the route's
27.5 GB the machine ran out of memory and the route was ended: nothing of
more than about 25 GB may run beside CI. In a clean clone of commit c6cc7ed,
with the hold fix stage, the same way, it took 26.8 minutes and printed `ci:
7 passed, 0 failed`, with the release build's clock report and view sessions
beside it. In clean clones of commit 8f49f8d, with the clock fix stage, and
of commit 804149b, the same way with nothing beside it, it took 964 s and
994 s and printed `ci: 7 passed, 0 failed` both times (synthesis 552 s,
global placement 316 s, function checks 334 s in the second). In a clean
clone of commit 11bea8a, with the repairs after release 1.1 and their bench
checks, the same way with run 020's detailed route (8 threads) beside it, it
took 2,734 s and printed `ci: 7 passed, 0 failed` (synthesis 1,412 s, global
placement 975 s, early sign-off 333 s, function checks 875 s). In a clean
clone of commit 2bc36df, with the clock fix changes of run 020, the same way
with run 020c's clock report and partial sign-off runs beside it, it took
2,572 s and printed `ci: 7 passed, 0 failed` (synthesis 1,427 s, global
placement 876 s, early sign-off 244 s, function checks 878 s). In a clean
clone of commit 2c280a7, with the stages depending on their sources'
checksums (commit 08a07b7), the same way with nothing beside it, it took
2,296 s and printed `ci: 7 passed, 0 failed` (synthesis 1,312 s, global
placement 701 s, early sign-off 264 s, function checks 847 s).

The implementation flow repairs against `constraints/wcb_flow.sdc`, the
functional constraints with `scan_en` free; sign-off judges the four modes
from `constraints/wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc` and
`wcb_jtag.sdc`.

## Hand-off views

`make views` builds the views from `6_final.odb` and `6_final.gds` and loads
each with `scripts/check_views.sh`. They are built, not committed, and were
last built from release 1.1's final database (run 018, second ECO) with the
views script of commit c37a620, where every view loaded and the check
printed `VIEWS PASS`. They were built from run 020c's final database too
(commit 52635ee, `VIEWS PASS`), which is not signed off. The timing models are written from the func
constraints without their input drive, so the chip's own drivers are not
counted twice.

| View | Files | Loaded by |
|---|---|---|
| GDS | `wcb.gds` (the macros are empty cells, since the kit has no layout for them) | KLayout |
| LEF abstract | `wcb.lef` | OpenROAD `read_lef` |
| Netlist | `wcb.v`, and `wcb_physical.v` with fill, decap and tap cells | OpenROAD `link_design` |
| SPEF | `wcb_SS.spef`, `wcb_TT.spef`, `wcb_FF.spef` (one extraction corner in the kit, so they differ only in their date) | OpenROAD `read_spef` |
| SDC | `wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc`, `wcb_jtag.sdc` | OpenSTA `read_sdc` |
| Liberty | `wcb_SS.lib`, `wcb_TT.lib`, `wcb_FF.lib` (estimates: typical-only macro, no OCV, AXI pins timed on `clk`) | OpenSTA `read_liberty` |
