# Koto-WCB

Koto-WCB is the vector scatter write-combining buffer of a server core's
load-store unit, as one flat hardened block `wcb` in ASAP7 at 800 MHz (SS,
0.63 V, 100 C). It merges scattered 64-bit element writes from four vector
store lanes into 64-byte lines, obtains ownership of each line from L2 with a
read-for-ownership request, fills the bytes that no element wrote, and drains
owned lines in allocation order. Line data sits in eight `fakeregfile_64x64`
macros. The block carries full scan in 16 chains, a March C- memory BIST with a
write-mask test, and an IEEE 1149.1 TAP.

![Routed layout of release 1.0 (run 016): M1 grey, M2 blue, M3 red, M4 green; the M5 to M9 grid is left out](runs/016_layout.png)

The specification, interface, TAP, scan chains, floorplan, integration notes,
protocol models and the review table are in `doc/`. Run records are in `runs/`.

## Status

The design is not signed off. Release 1.0 is commit aeeed46, built by one
`make signoff` from a clean checkout (run 016), whose sign-off did not finish
and so gave no verdict. Its final netlist is not correct: equivalence fails
on one register (`u_lane_input.lane_line[140]`) and the gate-level bench
fails 9 of its 12 runs on it, because the scan reorder after the clock tree
moved a placement buffer that also drove functional logic. Commit 7b78681
fixes the reorder and makes the tree step fail on any such move, but no
layout has been built with it, so the netlist, views and GDS of release 1.0
must not be taken as a working design. Setup at SS misses by 13.9 ps on 23
endpoints launched by one register, hold in shift mode by 21.5 ps on AXI
input ports, and the clock report misses at SS (10 tree pins over 60 ps,
worst 63.6 ps) and at FF (macro clock lead of columns 1 and 2). IR drop,
DRC, LVS, routing, slew and the production test pass.

After release 1.0 the scan reorder also buffers long scan hops (commit
4b05af2), which took global route from -68.2 to -16.3 ps at SS on run 016's
placement (run 017), and the bench's merge-latency figure counts fill delays
at the current fill timing (commit dba52fd). Neither is in release 1.0, and
no layout has been routed with them. A change that writes the RFO control's
wait and the drain's idle count one edge after the lookup (commit f3887a4,
review row R24, with an equivalence proof against the previous units and a
directed test of its one-cycle window) was reverted in commit b342c65: with
it, global placement left 8 inverters inside the macro field's keep-out,
which CI's floorplan check fails. With the hop buffers, the paths that it
shortens missed by 3.2 ps at most at global route (run 017). `signoff/pending` lists every open class of run 016 with its figure and
cause.

## Targets and measured figures

The following table sets the specification's targets against the figures
measured so far, each with the commit and run that made it. Run 016 is
release 1.0: commit aeeed46, the RTL of commit 8a633a0.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Merge throughput | 4 elements per cycle | 4.000 | aeeed46, run 016 bench |
| New lines | 0.5 per cycle at R = 2 x ENTRIES - 5 | 0.500 | aeeed46, run 016 bench |
| Merge latency | at most 4 cycles | 4 worst, 3 typical; with the corrected figure also 4 worst, 11,119 elements timed | aeeed46, run 016 bench; dba52fd, bench |
| Drain latency | at most 6 cycles | 1 | aeeed46, run 016 bench |
| Long round trip | ENTRIES / (R + 5) | 0.273 (24 / 88) | aeeed46, run 016 bench |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 control (one equivalent and one control mutant set aside, by the command's rule) | aeeed46, run 016 mutants |
| Coverage | 90% lines and branches | passed (99.66% lines, 95.76% branches on the same RTL in an earlier run of the check) | aeeed46, run 016 coverage |
| Gate-level bench | synthesised and final netlist | synthesized 12 of 12; final netlist 3 of 12, failing from every initial state (equivalence fault below) | aeeed46, run 016 gatesim |
| Equivalence | final netlist to synthesis and to RTL | fails on 1 of 9,274 registers (`lane_line[140]`, scan reorder fault, fixed in 7b78681); to the RTL: 4,918 of 9,458 registers not proved, likely downstream of that fault (not shown) | aeeed46, run 016 equiv, rtl |
| ENTRIES | 24 to 48, nearest 50,000 placed instances | 24; 66,916 standard cells and 8 macros, 70,678 placed instances without decap and filler cells | aeeed46, run 016 final database |
| Macro area | 1,872.0 to 1,873.3 um2 | 1,872.6 um2 | aeeed46, run 016 |
| Outline (die area, aspect) | 23,000 to 23,850 um2, 1.49 to 1.51 | 23,383.9 um2, 124.794 x 187.380 um, 1.5015 | aeeed46, run 016 |
| Utilization | 46% at floorplan (scan-swapped netlist with macros over the core) | 46.0% at floorplan, 51.6% in the final database with taps and 8,200 hold buffers | aeeed46, run 016 |
| SLVT share | at most 35% of cells | 1.5% (1,032 cells) | aeeed46, run 016 final database |
| Scan | 16 chains within one flop | 16 chains of 575 or 576 cells, 5 lockups, 9,209 of 9,209 flops; shift simulation 0 mismatches in 4,119 bits | aeeed46, run 016 |
| Macro clock lead at FF | 40 +/- 8 ps | 31.7 to 50.4 ps; column 1 (50.4 and 48.7 ps) and column 2's rclk (31.7 ps) outside | aeeed46, run 016 clock report |
| Setup, func/bist/jtag at SS | >= 0 | -13.9 ps, 23 endpoints, TNS -0.15 ns (-111.2 ps before the ECO); met at TT (+172.0) and FF (+256.0) | aeeed46, run 016 slack |
| Hold, every mode and corner | >= 0 | met in func, bist and jtag at SS, TT and FF; shift: -21.5, -17.5 and -15.5 ps at SS, TT and FF on AXI input ports | aeeed46, run 016 slack |
| Slew | Liberty limit 320 ps | 0 pins over (111 before the ECO) | aeeed46, run 016 electrical |
| Clock slew | 60 ps at TT (sign-off), 60 ps at every corner (clock report) | clock report: 10 tree pins over 60 ps at SS (worst 63.6 ps), TT passes (57.1 ps), shift-mode sessions end in an error; sign-off's clocks group did not finish | aeeed46, run 016 clocks and clock report |
| IR drop | 3% per rail | 1.89% VDD, 1.56% VSS, an upper bound since each macro counts its Liberty power plus the 2.5 mW estimate | aeeed46, run 016 ir |
| DRC, LVS | no class beyond a stock block's; every pin on its net | passed (DRC on 50 of 247 windows, as the command draws them) | aeeed46, run 016 drc, lvs |
| Power | (no target) | passed; its figure was not read out, since the run's report was not written | aeeed46, run 016 power |
| CDC | every crossing with a listed scheme | passed | aeeed46, run 016 crossings |
| Scan shift, four-state reset | every chain shifts; no control output unknown | SHIFT PASS, 0 mismatches in 4,119 bits over 832 cycles; 845 checks, 0 unknown | aeeed46, run 016 |
| Memory BIST on the final netlist | March C- and mask test pass, planted faults logged | 7 of 7 through the TAP, with three stuck bits and three mask pins logged exactly, and 7 of 7 reset tests, BIST around an `rst_n` reset and resets around AXI writes (22 of 22 production tests, zero-delay simulation). BIST is started from the TAP only, since the register map has no BIST control | aeeed46, production test on run 016 |
| TAP on the final netlist | IDCODE, BYPASS, capture, BIST registers, reset | 6 of 6 | aeeed46, production test on run 016 |

## Signed off and open

Nothing is signed off. The open items of run 016, with their figures and
causes, are in `signoff/pending`:

- Equivalence and gate-level simulation. The final netlist of run 016
  differs from the synthesized netlist in the next state of
  `u_lane_input.lane_line[140]`, and 9 of the 12 gate-level bench runs fail
  on it. The scan reorder after the clock tree had moved a placement buffer
  that drove both a scan path and functional logic (runs/016, section 4).
  Commit 7b78681 fixes the reorder and fails the tree step on any such
  move; it has been run on the placed database of run 016 but no layout has
  been routed with it. The check against the RTL fails on 4,918 registers,
  likely downstream of the same fault, which was not shown.
- Setup at SS: -13.9 ps on 23 endpoints after the ECO, all launched by
  `u_lane_input.lane_line[149]`, whose compare loads lie 32 to 47 um away;
  TT and FF meet setup. With the scan hop buffers of commit 4b05af2 global
  route reads -16.3 ps against -68.2 ps before (run 017), so the ECO starts
  closer.
- Hold in shift mode: -21.5 ps at SS on AXI input ports, which the flow's
  constraints time against `axi_clk`, while shift mode has only `scan_clk`
  and `tck`, so no stage of the flow checks them as sign-off does. Func, bist and jtag meet hold at every corner.
- Clock report: 10 tree pins over 60 ps at SS, the macro clock lead of
  columns 1 and 2 outside 40 +/- 8 ps at FF, and no result for shift mode,
  whose sessions stop with a Tcl domain error.
- Sign-off did not finish on run 016: the timing audits ran for more than an
  hour a mode against 16 minutes in run 007, so the clocks, sdc,
  constrained and exceptions groups, the goals and the record were not
  given, and `runs/signoff.csv` was not renewed.
- Passed on run 016: lvs, drc, routing, grid, placement, macros, corners,
  parasitics, ir (1.89% and 1.56%), power, crossings, structure, size,
  design, bench (16 of 16), coverage and mutants, slew (0 pins after the
  ECO), the scan shift and four-state reset simulations, the chain check
  and the production test (22 of 22).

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

## Release 1.0

Release 1.0 is commit aeeed46: the RTL of commit 8a633a0 with its
specification, review and bench, the flow to GDS with the timing ECO, the
production tests and the documents, with the back end pinned at 8 threads.
One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of it (run 016,
`runs/016_release_1_0.rst`) rebuilt every stage through the ECO and finish.
Its sign-off ran for 1 h 33 min and had given every group but clocks, sdc,
constrained and exceptions when it was stopped, so it has no verdict line,
and `runs/signoff.csv` was not renewed. The chain description
(`doc/scan.rst`, `doc/wcb_scan_chains.def`), the hand-off views, the
pictures and the production tests come from that run's final database.
`signoff run signoff/wcb.toml --release` was not run: it compares the
figures with the record that run 016 did not renew, and it could not have
finished in the time left. It would fail, since items are open. Release 1.0
is not signed off, and its final netlist fails equivalence.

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
| `make eco`, then `make finish FINISH_FROM=5_eco.odb` | the timing ECO on the routed database (flow/eco.tcl), then fill and GDS from it |
| `make signoff` | the whole flow to GDS, `signoff run signoff/wcb.toml`, the production tests and the project's own checks |
| `make production_test` | memory BIST, BIST around a reset, TAP tests and the scan chains on the final netlist; `bash scripts/production_test.sh DATABASE` runs them on another database |
| `make views` | the hand-off views in build/flow/views, each loaded by its tool (below) |
| `make pictures` | the routed picture of the final GDS (KLayout module of `$PYTHON_EXE`, no display needed) and the placement picture with the units' colours |
| `make equiv_prior` | the equivalence proof of the RFO control and the drain against their previous RTL in `tests/cases/prior`, with two planted faults that must fail; part of `make test` |
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, and renews runs/signoff.csv |

`.ci/run` installs the Debian packages that CI uses (make, python3 and time)
and calls `make ci`. The function checks (`make test`) run on four cores beside
synthesis, floorplan and global placement with the chain stitch and the
supply check (`make place_global`). The early sign-off, the floorplan check
and the chain check then run together on `3_2_place_stitched.odb`, and
detailed placement and setup repair are left to `make place`. Each target is
timed and counted, a target that an earlier failure kept from running counts
as failed, and the last line gives the counts. On a clean clone of commit
174faec with an empty home folder, `.ci/run` took 19.6 minutes and printed
`ci: 7 passed, 0 failed`: synthesis 684 s, floorplan 7 s, global placement
363 s, early sign-off 119 s, the floorplan and chain checks 3 s and 1 s, and
the function checks 410 s beside them. A clock tree and global route trial
(run 017) shared the machine for part of it.

The implementation flow repairs against `constraints/wcb_flow.sdc`, the
functional constraints with `scan_en` free; sign-off judges the four modes
from `constraints/wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc` and
`wcb_jtag.sdc`.

## Hand-off views

`make views` builds the views from `6_final.odb` and `6_final.gds` and loads
each with `scripts/check_views.sh`. They are built, not committed, and were
last built from the final database of run 016 (release 1.0), where every
view loaded and the check printed `VIEWS PASS`. The netlist and the
timing models of that layout carry the equivalence fault of release 1.0.

| View | Files | Loaded by |
|---|---|---|
| GDS | `wcb.gds` (the macros are empty cells, since the kit has no layout for them) | KLayout |
| LEF abstract | `wcb.lef` | OpenROAD `read_lef` |
| Netlist | `wcb.v`, and `wcb_physical.v` with fill, decap and tap cells | OpenROAD `link_design` |
| SPEF | `wcb_SS.spef`, `wcb_TT.spef`, `wcb_FF.spef` (one extraction corner in the kit, so they differ only in their date) | OpenROAD `read_spef` |
| SDC | `wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc`, `wcb_jtag.sdc` | OpenSTA `read_sdc` |
| Liberty | `wcb_SS.lib`, `wcb_TT.lib`, `wcb_FF.lib` (estimates: typical-only macro, no OCV, AXI pins timed on `clk`) | OpenSTA `read_liberty` |
