# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering in two lanes, two
destination pixels a clock. It is built as one flat ASAP7 hard macro at
1.125 GHz. The design is not signed off yet.

![Placed blt, run r05](runs/images/place_r05.png)

Placed database of run r05 (commit 168bb9e): the eight banks in two mirrored
double columns on the west and east edges, the monitor keep-out (dark red)
left of centre, and the logic between the columns.

## Targets and results

Figures come from commit 168bb9e unless a row says otherwise. Timing up to
placement uses ideal clocks.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | WNS -1.5 ps, TNS -0.009 ns at placement (ideal clocks); 137 ps of slack into the banks | run r05 | open: no clock tree or routing yet |
| Scan shift | 200 MHz, 16 chains | 16 chains of 511 or 512 flops, stitched by location | run r05, `make check-floorplan` | open: shift timing and flush not run |
| Size | about 50,000 cells, LANES 2 to 4 | 52,253 cells at LANES = 2 (77,052 at 4) | runs r01, r05 | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 3.8% of placed cells | `make check-vt`, run r05 | met at placement |
| Outline | 1.2:1, 46% starting utilization | core 215.35 x 180.36 um (1.194:1), 45.8% | `make check-floorplan`, run r05 | met at floorplan, not frozen |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55%; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages, no cell inside | `make check-floorplan` | met at placement |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | `make check-floorplan` | met at placement |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | `make check-floorplan` | met at placement |
| Static IR drop | 3% per rail, 3 mW per SRAM | not run | | open |
| Sustained workload | at least 875 permille of peak | 998 permille | `signoff --only bench` | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` | met; the four survivors are in run record b01 |
| Coverage | 90% of lines and branches | 99.82% of lines, 99.34% of branches | `signoff --only coverage` | met on RTL, not yet in CI |
| Sign-off | SIGNOFF PASS at every level | not run on a layout | | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `blt` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the SRAM simulation model and the two Murphi ordering models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | the project's own checks (floorplan and scan, SLVT share) |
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
| `bash .ci/run` | the landing checks: lock, bench and mutants, the flow through placement, the early sign-off on the placed database, the floorplan, scan and SLVT checks |
| `make place` | synthesis to the placed database in `build/blt/` (about 9 minutes on 8 threads) |
| `make bench` | the ten testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make model` | the Murphi ordering models (outside CI) |

The test command is `bash .ci/run`.

## Open

Closed: the specification, interface and review table, the ordering models,
the reference model, the RTL at full size, the testbench with the workload
figure, mutants in CI, the constraints, and the flow through a scan-stitched
placement on the designed floorplan with setup within 5% of the period.

Open: the clock tree, routing, GDS and a whole sign-off run have not been
made on the current RTL, so timing with a real clock tree, hold, IR drop, DRC
and LVS are open, and so are the scan shift simulation, the four-state reset
simulation, coverage in CI, `make signoff` and the hand-off views. Back-end
stage scripts exist but have only been tried on an older placed database. The
design is one level, so flat timing across a hierarchy does not apply. The
outline is not frozen until RTL freeze, which has not been declared.
