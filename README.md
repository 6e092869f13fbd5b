# Koto-WCB

Koto-WCB is the vector scatter write-combining buffer of a server core's
load-store unit, as one flat hardened block `wcb` in ASAP7 at 800 MHz (SS,
0.63 V, 100 C). It merges scattered 64-bit element writes from four vector
store lanes into 64-byte lines, obtains ownership of each line from L2 with a
read-for-ownership request, fills the bytes that no element wrote, and drains
owned lines in allocation order. Line data sits in eight `fakeregfile_64x64`
macros. The block carries full scan in 16 chains, a March C- memory BIST with a
write-mask test, and an IEEE 1149.1 TAP.

![Routed layout of run 007](runs/layout.png)

The specification, interface, TAP, scan chains, floorplan, integration notes,
protocol models and the review table are in `doc/`. Run records are in `runs/`.

## Status

The design is not signed off, and release 1.0 has not been made. The last
whole sign-off (run 007, one `make signoff` from a clean checkout of commit
0892868) gave SIGNOFF OPEN with setup, hold, slew, clock slew and IR drop
failing. Since then the RTL takes the fill out of the lookup loop (commits
8d3cdc7 and 8a633a0, after a review of the change), and the power grid,
the clock tree, the repair by corner, the chain order and the lane pins were
rebuilt (runs 010 to 014). With the lanes' address pins grouped at the middle
of the west edge, the placer gathers the entry array there: half-perimeter
wire 525,828 um against 755,000 um, placed setup +110.0 ps at SS with its
110 ps margin, and no overflow at global route, where setup at SS is -68.2
ps (run 014; run 012: -175.4 ps). Run 014 was routed with 0 violations and
judged by part of sign-off before any ECO: IR drop (1.88% and 1.56%) and
sign-off's clock check now pass, while setup (-111.2 ps at SS), hold
(-51.9 ps), slew (111 pins) and the clock report's limits miss. The timing ECO, which took run 007's layout
from -92.3 to -24.2 ps with hold and slew met (run 015), has not yet run on
it, and no whole `make signoff` of the current RTL has been run.
`signoff/pending` lists every open class with its best figure and cause.

## Targets and measured figures

The following table sets the specification's targets against the figures
measured so far, each with the commit and run that made it. Layout figures
of runs 006 and 007 are of the RTL before the fill change.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Merge throughput | 4 elements per cycle | 4.000 | 8a633a0, bench |
| New lines | 0.5 per cycle at R = 2 x ENTRIES - 5 | 0.500 | 8a633a0, bench |
| Merge latency | at most 4 cycles | 4 worst, 3 typical | 8a633a0, bench |
| Drain latency | at most 6 cycles | 1 | 8a633a0, bench |
| Long round trip | ENTRIES / (R + 5) | 0.273 (24 / 88) | 8a633a0, bench |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 control (one proved equivalent, one set aside); `--seed 2`: 28 of 30, 20 of 20 with the test of RUN at the release of `rst_n` (27 of 30 before it) | 8a633a0, mutants; 8a633a0, mutants `--seed 2` |
| Coverage | 90% lines and branches | 99.66% lines, 95.76% branches | 8a633a0, coverage |
| Gate-level bench | synthesised and final netlist | 24 of 24 | 0892868, run 007 gatesim |
| Equivalence | final netlist to synthesis and to RTL | proved (scan_en = 0) | 0892868, run 007 equiv, rtl |
| ENTRIES | 24 to 48, nearest 50,000 placed instances | 24; 70,401 placed instances routed | 0892868, run 007 design_report |
| Macro area | 1,872.0 to 1,873.3 um2 | 1,872.6 um2 | 0892868, run 007 |
| Outline (die area, aspect) | 23,000 to 23,850 um2, 1.49 to 1.51 | 23,383.9 um2, 124.794 x 187.380 um, 1.5015 | 0892868, run 007 floorplan log |
| Utilization | 46% at floorplan (scan-swapped netlist with macros over the core) | 46.0% at floorplan, 47.2% placed, 51% after the tree and hold buffers (run 014); 51.2% routed (run 007) | ea4fbc1, run 014 |
| SLVT share | at most 35% of cells | 1.2% (810 cells) | 0892868, run 007 design_report |
| Scan | 16 chains within one flop | 575 or 576 cells, 5 lockups, 9,209 of 9,209 flops; ordered by leaf cluster after the tree, 1,286 leaf changes against 4,352 | ea4fbc1, run 014 |
| Macro clock lead at FF | 40 +/- 8 ps | 32.2 to 49.8 ps extracted, column 1 outside (run 014); 45.3 to 53.2 ps (run 007) | ea4fbc1, run 014 clock report; run 007 |
| Setup, func/bist/jtag at SS | >= 0 | -92.3 ps (run 007); -67.7 ps after the ECO (run 008); current RTL: -175.4 ps at global route (run 012), -68.2 ps at global route and -111.2 ps extracted before the ECO (run 014) | 0892868, run 007 slack; runs 008, 012; ea4fbc1, run 014 slack |
| Hold, every mode and corner | >= 0 | -7.1 ps (run 007); current RTL before the ECO: -51.9, -44.9, -40.2 ps at SS, TT, FF (run 014); ECO of run 007's layout: met (run 015) | 0892868, run 007 slack; ea4fbc1, runs 014, 015 |
| Slew | Liberty limit 320 ps | 35 pins over at SS (run 007), 0 after the ECO (runs 008, 015); 111 over at SS, worst 402.5 ps, current RTL before the ECO (run 014) | run 007 electrical; runs 008, 015; ea4fbc1, run 014 electrical |
| Clock slew | 60 ps at TT (sign-off), 60 ps at every corner (clock report) | run 014 extracted: sign-off clocks pass, 55.7 ps worst at TT, 6 tree pins over 60 ps at SS (worst 60.8 ps); 70.3 ps at TT (run 007) | ea4fbc1, run 014 clocks and clock report; run 007 clocks |
| IR drop | 3% per rail | 1.88% VDD, 1.56% VSS at 80.4 mW, an upper bound since each macro counts its Liberty power plus the 2.5 mW estimate (run 014); 4.42% and 4.22% with the old grid (run 007) | ea4fbc1, run 014 ir |
| DRC, LVS | no class beyond a stock block's; every pin on its net | passed | 0892868, run 007 drc, lvs |
| Power | (no target) | 78.9 mW at 800 MHz on the workload; macros at 6.97 mW each (Liberty plus the 2.5 mW estimate) | 0892868, run 007 power |
| CDC | every crossing with a listed scheme | passed, 3 entries | 0892868, run 007 crossings |
| Scan shift, four-state reset | every chain shifts; no control output unknown | SHIFT PASS; 845 checks, 0 unknown (run 007); 16 chains of 575 or 576 cells shift through their 5 lockups, 9,209 of 9,209 flops on a chain (production test on the placed netlist) | 0892868, run 007; 8a633a0, run 012 placement |
| Memory BIST on the final netlist | March C- and mask test pass, planted faults logged | 7 of 7 through the TAP, with stuck bits and mask pins logged exactly, and 5 of 5 around an `rst_n` reset, on the routed netlist of run 014 before its ECO (22 of 22 production tests). BIST is started from the TAP only, and the three AXI starts were dropped from the production test, since the register map has no BIST control | ea4fbc1, production test on run 014 |
| TAP on the final netlist | IDCODE, BYPASS, capture, BIST registers, reset | 6 of 6 on the routed netlist of run 014 before its ECO | ea4fbc1, production test on run 014 |

## Signed off and open

Nothing is signed off. The checks that passed in run 007 (the function
checks, equivalence, crossings, placement, routing, DRC, LVS and the rest of
its 23) passed for the RTL before the fill change. The open items, with their
best figures, are in `signoff/pending`:

- Setup at SS. Run 007 missed by 92.3 ps on the fill path, which the RTL
  change removed from the lookup loop. With the current RTL, the lookup loop
  and the paths that it feeds (the RFO control's wait sequence, the drain's
  idle count, the lane leaders behind the `elem_be` pins) miss by 51 to 89
  ps at global route (run 014), after +110.0 ps at placement, and by 111.2
  ps with extracted parasitics on its routed layout before the ECO. The loss from
  placement to global route (178 ps) is larger than the 110 ps margin that
  runs/010 measured. The setup repair after the tree made no progress and
  once aborted in the resizer (runs/011), so setup is left to placement and
  the ECO.
- Hold: -7.1 ps on shift and scan-in paths in run 007, and -51.9 ps at SS
  on run 014's routed layout before the ECO. After the tree of run 014,
  6,244 hold buffers reach the resizer's buffer cap with -47.7 ps left at
  the fast corner, mostly shift paths into SI pins inside the 20 ps
  margin. Ordering the chains by leaf cluster cut the shift paths that miss
  hold from 896 to 176 but not the buffer count (runs 013 and 014).
- Clock slew and the clock report on run 014's routed layout: 6 tree pins
  are over 60 ps at SS (worst 60.8 ps), TT passes, and at FF the macro
  clock lead of column 1 is 49.8 ps against 40 +/- 8 ps.
- IR drop passes on run 014 (1.88% and 1.56%), so its pending row is gone.
- The ECO is a stage of `make signoff`. It moves only the cells that it adds
  or resizes, routes again only the nets that it changes, times those nets
  on their incremental global routes, and fails if it leaves setup worse.
  On run 007's routed database it took setup at SS from -92.3 to -24.2 ps
  (TNS -67.8 to -0.28 ns), met hold at SS, TT and FF, and left no slew
  violation, with 0 route violations (commit ea4fbc1, which also carries
  the flow change of its title). It has not yet run on a layout of the
  current RTL.
- Production test: it passed 22 of 22 on the routed netlist of run 014
  (current RTL, before its ECO, zero-delay simulation), and has not run on
  the ECO's layout, which `make signoff` signs off. BIST is started from the
  TAP only, so the production test has no AXI start.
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
  core (run 014), so it is still not below the average as the plan asks.
  Global route of run 014 used 39% of the routing resources with no
  overflow. The entry array's cells lie 84.3% inside the loop window of
  `doc/floorplan.rst`; the seeded window that held 91 to 93% congested
  global route and was dropped (run 013).

## Release 1.0

Release 1.0 has not been made. `signoff run signoff/wcb.toml --release` was
not run, since its bars allow nothing open and no whole sign-off of the
current RTL has been run. The release waits for one `make signoff` from a
clean checkout with the ECO inside it, and for the views, the chain
description and the production tests to be made again from that layout.
What exists is: the RTL with its specification and review, the bench and
production tests, the flow to GDS with the local ECO and the views, and the
documents for the chip's test and integration teams, each checked as the
table above says.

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
| `make signoff SIGNOFF_FLAGS=--record` | as `make signoff`, and renews runs/signoff.csv |

`.ci/run` installs the Debian packages that CI uses (make, python3 and time)
and calls `make ci`. The function checks (`make test`) run on four cores beside
synthesis, floorplan and global placement with the chain stitch and the
supply check (`make place_global`). The early sign-off, the floorplan check
and the chain check then run together on `3_2_place_stitched.odb`, and
detailed placement and setup repair are left to `make place`. Each target is
timed and counted, a target that an earlier failure kept from running counts
as failed, and the last line gives the counts. On a clean clone of commit
2e741dc with an empty home folder, `.ci/run` took 20.3 minutes and printed
`ci: 7 passed, 0 failed`: synthesis 701 s, floorplan 7 s, global placement
395 s, early sign-off 115 s, the floorplan and chain checks 2 s and 1 s, and
the function checks 408 s beside them. Another flow run (run 014's placement
and clock tree) shared the machine.

The implementation flow repairs against `constraints/wcb_flow.sdc`, the
functional constraints with `scan_en` free; sign-off judges the four modes
from `constraints/wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc` and
`wcb_jtag.sdc`.

## Hand-off views

`make views` builds the views from `6_final.odb` and `6_final.gds` and loads
each with `scripts/check_views.sh`. They are built, not committed, and were
last built from the layout of run 007.

| View | Files | Loaded by |
|---|---|---|
| GDS | `wcb.gds` (the macros are empty cells, since the kit has no layout for them) | KLayout |
| LEF abstract | `wcb.lef` | OpenROAD `read_lef` |
| Netlist | `wcb.v`, and `wcb_physical.v` with fill, decap and tap cells | OpenROAD `link_design` |
| SPEF | `wcb_SS.spef`, `wcb_TT.spef`, `wcb_FF.spef` (one extraction corner in the kit, so they differ only in their date) | OpenROAD `read_spef` |
| SDC | `wcb_func.sdc`, `wcb_bist.sdc`, `wcb_shift.sdc`, `wcb_jtag.sdc` | OpenSTA `read_sdc` |
| Liberty | `wcb_SS.lib`, `wcb_TT.lib`, `wcb_FF.lib` (estimates: typical-only macro, no OCV, AXI pins timed on `clk`) | OpenSTA `read_liberty` |
