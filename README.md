# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering in two lanes, two
destination pixels a clock. It is built as one flat ASAP7 hard macro at
1.125 GHz. The design is routed to GDS and has had a whole sign-off run,
which it does not yet pass: SIGNOFF FAIL on one clock pin's slew and two
register inputs' slew, with every other check passed (run r10).

![Routed blt, run r10](runs/images/final_r10.png)

Final routed database of run r10 (scripts of commit c060918): the eight
banks in two mirrored double columns on the west and east edges, the logic
between them, and the monitor keep-out left of centre, which only signals on
M6 and M7 and the supply grid above M5 cross.

## Targets and results

Figures come from run r10: the flow from a fresh synthesis to GDS on the
scripts of commits 12396a1 to c060918 (the RTL of commit 168bb9e), and the
whole sign-off run on its final database (`signoff run signoff/blt.toml
--record`, recorded in `runs/signoff.csv`). Sign-off extracts its own
parasitics; "flow" figures come from the flow's own reports.

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock | 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | setup +7.6 ps at SS; hold +6.8 ps at SS, +3.8 ps at TT, +0.24 ps at FF, in both modes | sign-off `slack`, 36 of 36 items | met |
| SRAM clock | at least 45 ps ahead of the register mean at FF (R11) | 40.3 to 62.9 ps at FF, 66.9 to 106.5 ps at SS; banks 0 and 4 at 44.2 and 40.3 ps | `scripts/clock_report.tcl` (`make clock-final`), extracted | open: banks 0 and 4; hold at every bank pin met in sign-off |
| Clock skew | registers on port paths within 5% of the period | 30.3 ps at SS, 25.4 at TT, 22.5 at FF (limit 44.4); all registers 54.6 ps at SS, 45.9 at FF | sign-off `clocks`, `scripts/clock_report.tcl` | met |
| Clock slew | 60 ps at a register clock pin at TT (sign-off) | 121.1 ps at one pin, `u_blit.u_filter_west.product_valid` | sign-off `clocks` | open: one pin |
| Electrical | Liberty's 320 ps slew | 2 pins at 327 ps at SS, 4 at FF up to 349 ps, all on one tie net | sign-off `electrical` | open |
| Insertion delay | none stated | register mean 329.5 ps at SS, 248.7 ps at TT, 203.0 ps at FF | sign-off `clocks` figures, `scripts/clock_report.tcl` | reported |
| Scan shift | 200 MHz, 16 chains | 16 chains of 527 or 528 flops; flush and four-state reset pass on the final netlist, and both checks fail on their bad inputs | `make scan-flush`, `make reset-x` and their `-bad` targets | met |
| Size | about 50,000 cells, LANES 2 to 4 | 53,401 cells after synthesis at LANES = 2 (77,052 at 4); 60,872 placed cells in the final database | runs r01, r10 | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 5.7% of final cells (3,482 SLVT, 54,192 LVT, 3,198 RVT) | `make final-vt` | met |
| Outline | 1.2:1, 46% starting utilization | core 216.000 x 180.360 um (1.198:1), 45.95% at floorplan, 51.3% final | `make final-floorplan`, sign-off `placement` | frozen at RTL freeze |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55%; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages, no cell or supply shape inside | `make final-floorplan`, `make handoff-check` | met |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | `make final-floorplan` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7; 0 router markers | sign-off `routing` | met |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.15% (8.0 mV), fed over the block's M9 pins | sign-off `ir` | met |
| Power | reported | 79.1 mW at the workload, 49.7 mW of it in the banks | sign-off `power` | reported |
| DRC, LVS | kit deck clean; pins on their nets | 0 judged markers (88 of 437 windows drawn); LVS by trace, no device extraction | sign-off `drc`, `lvs` | met |
| Sustained workload | at least 875 permille of peak | 998 permille | sign-off `bench`, `goals` | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%) and 18 of 20 (90.0%); the four survivors are in run record b01 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 99.82% of lines, 99.34% of branches | sign-off `coverage`, in CI | met |
| Equivalence, RTL proof, structure, crossings, gatesim | sign-off checks | pass on the final netlist | sign-off | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: 26 checks pass, `clocks` and `electrical` fail, each on one net | run r10 | open |

## RTL freeze

The RTL is frozen at commit 7e5c28c. The RTL files have not changed since
commit 168bb9e, and no run since then has called for a change: the misses
that remain lie in the clock tree and the tie cells, not in the logic. The
outline that the freeze fixes, measured on the floorplan by
`make check-floorplan` and the database (runs r09 and r10 give the same):

| Figure | Value |
|---|---|
| Die | 220.320 x 186.840 um, 41,164.6 um2 |
| Core | 216.000 x 180.360 um, 38,957.8 um2 (1.198:1) |
| Starting utilization | 45.95% (synthesized cells and banks over the core) |

The die is 1.179:1, because the rows leave 2.16 um at the west and east
edges and 3.24 um at the south and north. After freeze an RTL change needs
a reason from a report, a review or a failing test.

## Sign-off status

The whole `signoff run signoff/blt.toml` ran on the routed, scanned GDS of
run r10 in both modes (func and shift) at SS, TT and FF: SIGNOFF FAIL, with
26 checks passed and two failed, both listed in `signoff/pending`:

- `clocks`: one register clock pin, `u_blit.u_filter_west.product_valid`,
  hangs straight on an upper tree net 60 um from its buffer and sees
  121.1 ps of slew at TT against 60 ps.
- `electrical`: synthesis gives every constant-zero register input one low
  tie cell; two of its 25 loads see 327 ps of slew at SS (349 ps at FF)
  against 320 ps. The ECO stage splits the tie net and gives the register
  its own clock buffer (`make final ECO=1`). In run e01 it routed only the
  nets it changed and cleared both slews on the flow's own parasitics (12.5
  ps at that clock pin at TT, no pin over 320 ps), but sign-off has not run
  on its result, and the default flow still skips it.

Not applicable in this run: `antenna` (ASAP7 has no antenna rules),
`frozen`, `rebuilt`, `faults` (none configured), `levels` (the design is one
level, with no hardened partitions, so flat timing across a hierarchy does
not apply), and `record`, which wrote `runs/signoff.csv` (generated by
`make signoff SIGNOFF_FLAGS=--record`) for later runs to be held to.

The same `make signoff` from a fresh clone, started at commit ee7d940 and
finished at d825562 (run record r10), rebuilt the same layout. Its DEF equals
run r10's apart from the header date, and its netlist is identical. With the
rows of `signoff/pending` its verdict was SIGNOFF OPEN: 27 checks passed,
among them `record` against `runs/signoff.csv`, and `clocks` and
`electrical` were open. `make signoff` exits non-zero there, because
`make clock-final` fails on the R11 row.

The project's own checks on the final database: scan flush and four-state
reset pass on the final netlist, `make final-floorplan`, `make final-vt` and
`make handoff-check` pass, and each has a bad-input target that was seen to
fail. `make clock-final` fails on banks 0 and 4 (R11), listed as a project
row in `signoff/pending`.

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
| `make place` | synthesis to the placed database in `build/blt/` (about 4 minutes on 8 threads, run r10) |
| `make bench` | the ten testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make final` | the back end to GDS, SPEF at SS and FF, the clock report and a layout picture (about 2 hours on 8 threads, most of it detailed route); `ECO=1` adds the ECO stage |
| `make eco` | the ECO stage on the routed database, then its extraction and timing report (about 25 minutes on 4 threads, run e01) |
| `make handoff` | the hand-off views in `build/blt/handoff` |
| `make scan-flush`, `make reset-x` | scan flush and four-state reset on the final netlist, each with a `-bad` target |
| `make clock-final` | skew, insertion delay and bank clock offsets at SS and FF on the final database; fails on a bank under 45 ps at FF |
| `make signoff` | the whole design from its sources, the sign-off command and the project's checks, including `make clock-final` (about 3 hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The test command is `bash .ci/run`.

## Open

Closed: the specification, interface and review table, the ordering models,
the reference model, the RTL at full size and its freeze, the testbench with
the workload figure, coverage and mutants in CI, the constraints, the flow
from synthesis to GDS with no router marker, the clock tree with split clock
gates and early bank branches, scan, the hand-off views, and a whole
sign-off run on the routed GDS (run r10), whose setup, hold, IR drop, DRC,
LVS, equivalence and RTL proof pass.

Open:

- Sign-off fails on two items (`signoff/pending`): the clock slew at
  `u_blit.u_filter_west.product_valid` and the slew on the low tie net.
  The ECO stage clears both on the flow's parasitics (run e01). Fill, the
  final views and sign-off have not yet run with `ECO=1`.
- Banks 0 and 4 come 44.2 and 40.3 ps ahead of the register mean at FF,
  under the 45 ps of R11; sign-off's hold at their pins is met.
- Hold slack at FF is +0.24 ps, with no margin left for a later change.
- The tie cells should be split at placement rather than by the ECO, and the
  net renaming of the final stage belongs in the scan stitching stage; both
  change placement, so they wait for the next full run.
