# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering in two lanes, two
destination pixels a clock. It is built as one flat ASAP7 hard macro at
1.125 GHz. The design is not signed off: detailed routing has not finished,
so no GDS exists and no whole sign-off run has been made.

![Placed blt, run r05](runs/images/place_r05.png)

Placed database of run r05 (commit 168bb9e): the eight banks in two mirrored
double columns on the west and east edges, the monitor keep-out (dark red)
left of centre, and the logic between the columns.

## Targets and results

Figures come from run r09 (commits 610df17 to d37b55b) unless a row says
otherwise. Timing before detailed routing uses the flow's own parasitic
estimates, not extraction.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | WNS -16.5 ps, TNS -0.14 ns at global route, propagated clock; hold +1.4 ps at FF | run r09 | open: not routed |
| SRAM clock | at least 45 ps ahead of the register mean at FF (R11) | 48.1 to 88.0 ps at FF, 82.9 to 142.4 ps at SS, after the branch stage | run r09, `scripts/clock_report.tcl` | met at placement parasitics |
| Clock skew | registers on port paths within 5% of the period | 57.7 ps at SS, 41.3 ps at FF over all registers (run r08, same scripts) | `scripts/clock_report.tcl` | not judged by sign-off yet |
| Scan shift | 200 MHz, 16 chains | 16 chains of 527 or 528 flops; flush and four-state reset pass on the placed netlist of r05 | `make check-floorplan`, `make scan-flush`, `make reset-x` | open on the routed netlist |
| Size | about 50,000 cells, LANES 2 to 4 | 53,401 cells at LANES = 2 (77,052 at 4) | runs r01, r09 | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 4.2% of placed cells | `make check-vt`, run r09 | met at placement |
| Outline | 1.2:1, 46% starting utilization | core 216.000 x 180.360 um (1.198:1), 45.95% | `make check-floorplan`, run r09 | frozen at RTL freeze |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55%; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages, no cell inside | `make check-floorplan` | met at placement |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | `make check-floorplan` | met at placement |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7; global route uses M2 to M7 | `make check-floorplan` | met at global route |
| Static IR drop | 3% per rail, 3 mW per SRAM | not run | | open: needs the routed database |
| Sustained workload | at least 875 permille of peak | 998 permille | `signoff --only bench` | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` | met; the four survivors are in run record b01 |
| Coverage | 90% of lines and branches | 99.82% of lines, 99.34% of branches | `signoff --only coverage`, in CI | met on RTL |
| Equivalence, RTL proof, structure, crossings, gatesim | sign-off checks | pass on the placed database as a stand-in | `signoff --only` on run r05's placement with the r09 synthesis | not run on a routed netlist |
| Sign-off | SIGNOFF PASS at every level | not run on a layout | | open |

## RTL freeze

The RTL is frozen at this README's commit. The RTL files have not changed
since commit 168bb9e, and no run since then has called for a change. The
outline that the freeze fixes, measured on the floorplan of run r09 by
`make check-floorplan` and the database:

| Figure | Value |
|---|---|
| Die | 220.320 x 186.840 um, 41,164.6 um2 |
| Core | 216.000 x 180.360 um, 38,957.8 um2 (1.198:1) |
| Starting utilization | 45.95% (synthesized cells and banks over the core) |

The die is 1.179:1, because the rows leave 2.16 um at the west and east
edges and 3.24 um at the south and north. After freeze an RTL change needs
a reason from a report, a review or a failing test.

## Sign-off status

The design is one level, with no hardened partitions, so flat timing across
a hierarchy does not apply. No whole `signoff run` has been made, because
detailed routing did not finish (run r09), so `signoff/pending` does not
exist yet. The checks that need no routing were run on the placed database
as a stand-in: coverage, gatesim, size, equiv, rtl, structure and crossings
passed (rtl only after the synthesis change of R22), and `--early` passes in
CI. The project's own checks (`make scan-flush`, `make reset-x`,
`make check-floorplan`, `make check-vt`, `scripts/clock_report.tcl`,
`make handoff-check`) each have a bad-input target that was seen to fail.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `blt` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the SRAM simulation model and the two Murphi ordering models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | the project's own checks (floorplan and scan, SLVT share, clock report, scan flush, four-state reset, hand-off views) |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, ordering models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF
PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, all on the build machine, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur` and a C compiler.

## Running

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, bench, coverage and mutants, the flow through placement, the early sign-off on the placed database, the floorplan, scan and SLVT checks |
| `make place` | synthesis to the placed database in `build/blt/` (about 9 minutes on 8 threads) |
| `make bench` | the ten testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make final` | the back end to GDS, SPEF at SS and FF, the clock report and a layout picture |
| `make handoff` | the hand-off views in `build/blt/handoff` |
| `make scan-flush`, `make reset-x` | scan flush and four-state reset on the final netlist, each with a `-bad` target |
| `make signoff` | the whole design from its sources, the sign-off command and the project's checks (hours, outside CI) |

The test command is `bash .ci/run`.

## Open

Closed: the specification, interface and review table, the ordering models,
the reference model, the RTL at full size and its freeze, the testbench with
the workload figure, coverage and mutants in CI, the constraints, the flow
through global route with no overflow, the clock tree with split clock gates
and early bank branches, the scan flush and four-state reset checks, and the
hand-off view scripts.

Open: detailed routing does not finish within its 150-minute limit on 8
threads (run r09, 1,357 router markers after a 74-minute initial route), so
the ECO stage, fill, GDS, extraction, the final timing, IR drop, DRC, LVS,
the hand-off views of the routed block and a whole sign-off run have not been
made. `make signoff` has not completed from a clean checkout. Setup misses
by 16.5 ps at global route, and 25 slew violations remain on the
sequencer's prepared lane offsets.
