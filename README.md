# Koto-WCB

Koto-WCB is the vector scatter write-combining buffer of a server core's
load-store unit, as one flat hardened block `wcb` in ASAP7 at 800 MHz (SS,
0.63 V, 100 C). It merges scattered 64-bit element writes from four vector
store lanes into 64-byte lines, obtains ownership of each line from L2 with a
read-for-ownership request, fills the bytes that no element wrote, and drains
owned lines in allocation order. Line data sits in eight `fakeregfile_64x64`
macros. The block carries full scan in 16 chains, a March C- memory BIST with a
write-mask test, and an IEEE 1149.1 TAP.

![Placed layout](runs/layout.png)

The specification, interface, floorplan, integration notes, scan chains,
protocol models and the review table are in `doc/`. Run records are in `runs/`.

## Status

The design is not signed off. See "Open items" below.

## Targets and measured figures

The following table sets the specification's targets against the figures
measured so far. Each figure names the commit and run that made it.
Placement figures come from the project's own reports at SS with ideal clocks.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Merge throughput | 4 elements per cycle | 4.000 | f664458, bench test=workload |
| New lines | 0.5 per cycle at R = 2 x ENTRIES - 5 | 0.500 | f664458, bench test=workload, test=new_lines |
| Merge latency | at most 4 cycles | 4 worst, 3 typical | f664458, all bench runs |
| Drain latency | at most 6 cycles | 1 | f664458, all bench runs |
| Long round trip | ENTRIES / (R + 5) | 0.273 (24 / 88) | f664458, bench test=long_round_trip |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% | f664458, `make test` |
| ENTRIES | 24 to 48, nearest 50,000 placed instances | 24 (61,695 instances) | 867c4d6, runs/001 and 003 |
| Macro area | 1,872.0 to 1,873.3 um2 | 1,872.6 um2 | 867c4d6, placement |
| Utilization | 46% | 46% at floorplan, 47.1% placed | 867c4d6, placement |
| Outline | 1.5 times taller than wide | 123.3 x 185.0 um die | 867c4d6, floorplan |
| Placed setup at SS | within 5% of 1.25 ns (-62 ps) | +0.3 ps after repair, -83.5 ps before | 867c4d6, runs/003 |
| Scan | 16 chains within one flop | 15 of 572, 1 of 573; 5 lockups | 867c4d6, check_chains |
| SLVT share | at most 35% of cells | 0.1% placed | 867c4d6, placement |
| Setup / hold after the tree | met at SS / met at FF | +4.6 ps / -5.0 ps with FF alone (-129.2 ps in the two-corner session); 8,653 hold buffers | df3392e, runs/005 |
| Macro clock lead at FF | about 40 ps ahead of the column port registers | 23.7 to 41.3 ps | df3392e, runs/005 |
| Global route | no overflow | 0 overflow, 806 mm of wire | df3392e, runs/005 |
| Setup / hold at global route | met at SS / met at FF | -87.9 ps (TNS -73.9 ns) / -144.3 ps | df3392e, runs/005 |
| Sign-off timing, IR, DRC, LVS | every mode and corner | not run yet | |


## Tools

The project needs the machine's `signoff` command (the sign-off of the
project), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout and,
for `make model`, rumur and a C compiler. The Debian package `rumur` serves the
Murphi models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, the flow through placement, early sign-off and the floorplan check |
| `make bench` | lock, design and bench checks only |
| `make model` | the two Murphi models and their disabled variants (outside CI) |
| `make synth floorplan place` | synthesis and the placement stages |
| `make signoff` | the whole flow to GDS, `signoff run signoff/wcb.toml` and the project's own checks |

`.ci/run` installs what CI uses and calls `make ci`.

## Open items

The full `make signoff` has not been run: the flow has reached global
route (runs/005), and detailed routing, the ECO, fill, GDS, the hand-off views
and `signoff run signoff/wcb.toml` with all its checks are still to run. So
the RTL is not yet frozen and signoff/pending does not exist yet, since it
must list the failures of a whole run. Known open points:

- Setup with global-route parasitics is -87.9 ps at SS (TNS -73.9 ns), in the
  entry array's lookup loop, which met timing after the tree with placement
  estimates (+4.6 ps). Setup repair at global route aborts in OpenROAD's
  resizer journal (ODB commitEco), so the repair is left to the ECO stage,
  which has not run on this design (runs/004, runs/005).
- Hold after the tree: the flow's two-corner session reads -129 ps at FF at
  the AXI-domain reset synchronizer's first stage; a session with FF alone
  reads +37.7 ps there and -5.0 ps worst, on input ports (runs/005). Hold
  repair should run in a session of one corner; sign-off's timing has not
  judged this database.
- Three macros (columns 0, 2, 3) lead their column port registers by 23.7 to
  31.1 ps at FF, below the plan's 40 ps (runs/005).
- `make signoff` runs sign-off three sessions at a time: its OpenROAD sessions
  held about 11 GB each while reading the constraints, and with a detailed
  route beside them the 48 GB machine ran out of memory.
- The entry array band is placed at 49%, not below the average density as
  the plan asks (runs/002).
- The placed setup before repair is -83.5 ps at SS; it meets the -62 ps bound
  of the trial netlist only after repair at placement (runs/003).
- A second mutant draw (`--seed 2`) catches 25 of 30 mutants, one short of
  the bar; the default draw passes.
- The IEEE 1149.1 TAP has no boundary-scan register, so no EXTEST or
  SAMPLE/PRELOAD, and the IDCODE manufacturer field is zero
  (doc/integration.rst).
- The bump feed points in signoff/wcb.toml assume a bump grid 25 um in from
  the die corner; the chip's bump map must confirm it.
- The write-trace and fault-planting package of the macro model uses
  SystemVerilog that Icarus does not compile, so the four-state reset
  simulation uses its own macro model.
