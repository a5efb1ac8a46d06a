# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering in two lanes, two
destination pixels a clock. It is built as one flat ASAP7 hard macro at
1.125 GHz, and is being closed at 1.25 GHz as a second speed grade.

Release 1.1 is commit 37bcfd9 and run r16, and it is **signed off**:
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of that commit gave
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable) in the functional and shift modes at SS, TT and FF,
with the power goal of at most 64 mW met at 54.1 mW, and every project check
passed. `signoff run signoff/blt.toml --release` on the same build gave
SIGNOFF PASS as well (29 checks, the recorded figures among them). Release
1.1 gates each bank's clock in the cycles without an access, drives every
output straight from a flop, and builds a clock tree of 1,331 cells in place
of 3,713. Release 1.0 was commit e46b9b4 and run r13, signed off at 79.9 mW.

Release 1.2, the 1.25 GHz grade (800 ps at SS, the same layout judged at
888.8 ps as a drop-in for release 1.1), is **not declared**. Run r18, a clean
build of commit ca7656e closed at 800 ps, gave SIGNOFF PASS for both
`signoff/blt_1250.toml` (+8.0 ps of setup, 57.3 mW at 1.25 GHz) and
`signoff/blt.toml` (+96.8 ps, 54.1 mW), also with `--release`, but failed
the drop-in bound on the register insertion (326.9 ps at SS against release
1.1's 358.7 ps), because repair had swapped clock buffers to SLVT. The fix
(clock buffers held out of repair) was built in run r19 (commit 131c7e4),
which stopped at the fill stage on supply pins that the do-not-touch flag had
left unconnected. That is fixed in commit 32d374b and was checked on r19's
database at the fill stage only. No build of the current main has been
signed off: the figures below are release 1.1's, from run r16.

![Routed blt, run r16](runs/images/final_r16.png)

Final routed database of run r16 (built in a clean clone, commit 37bcfd9):
the eight banks in two mirrored double columns on the west and east edges,
the logic between them, and the monitor keep-out at 40% of the die's width
and 55% of its height, which only signals on M6 and M7 and the supply grid
above M5 cross.

## Targets and results

Figures come from run r16, `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of commit 37bcfd9 (run record r16). Sign-off extracts its own
parasitics, and its figures are recorded in `runs/signoff.csv`. The column
for release 1.0 gives run r13's figure where it changed.

| Target | Specification | Measured (release 1.1, run r16) | Release 1.0 (run r13) | Source | Status |
|---|---|---|---|---|---|
| Power | at most 64 mW at the workload (release 1.1 goal) | 54.1 mW at TT: banks 29.7 mW (4.4 mW of it the macros' clock energy), clock network 6.8, combinational 11.6, flops 6.1, leakage 1.1 | 79.9 mW (banks 49.6, clock network 12.5) | sign-off `power`, `goals` | met |
| Core clock | 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | setup +28.7 ps at SS; hold +15.7 ps at SS, +9.8 ps at TT, +4.45 ps at FF, in both modes | setup +13.7, hold at FF +2.95 | sign-off `slack`, 36 of 36 items | met |
| SRAM clock | at least 45 ps ahead of the register mean at FF (R11) | 51.1 to 64.1 ps at FF, 78.0 to 106.1 ps at SS | 55.8 to 67.5 at FF | `make clock-final`, extracted | met |
| Bank clock gates | gate enabled in every cycle with `ce_in` high | assertion held in every bench run; gated clock pins toggle on 17.6% to 18.4% of clock edges in sign-off's power run | no gates | `blt_sram` assertion, `make gate-check-bad`, `make bank-clock-activity` | met |
| Clock skew | registers on port paths within 5% of the period | 22.7 ps (limit 44.4); all registers 49.0 ps at SS, 36.2 at FF | 35.4; 63.7 and 39.3 | sign-off `clocks`, `scripts/clock_report.tcl` | met |
| Clock slew | 60 ps at a register clock pin at TT | 31.3 ps; 46.4 ps before routing | 19.0 | sign-off `clocks`, `scripts/clock_slew.tcl` in the tree stage | met |
| Clock tree | one buffer at `clk`, no dummy loads, fewer buffers | 1,331 cells (379 buffers, 952 ICGx4), `clk` 2.88 fF in the SS model | 3,713 cells (2,410 buffers, 617 dummy loads, 686 ICGx2), 14.39 fF | `make clock-final` | met |
| Insertion delay | none stated | register mean 358.7 ps at SS, 273.6 ps at TT, 225.0 ps at FF | 331.8, 248.3, 201.9 | sign-off `clocks` | reported |
| Registered outputs | every output leaves a flop | 233 outputs from flops through buffers or inverters only, 2 tied low, 0 from other logic | `st_*` from the FIFO's read mux | `make output-drivers` | met |
| Cells with no load | none | 0 in the placed and the final database | 40 inverters, 618 dummy loads | `make dangling-place`, `make dangling-final` | met |
| Electrical | Liberty's 320 ps slew | no pin over | | sign-off `electrical`, 13 of 13 items | met |
| Scan shift | 200 MHz, 16 chains | 16 chains of 525 or 526 flops (8,403 flops); flush, four-state reset and shift-mode timing of every scan input pass on the final netlist, and each check fails on its bad input | 8,263 flops | `make scan-flush`, `make reset-x`, `make shift-timing` | met |
| Size | about 50,000 cells, LANES 2 to 4 | 52,199 cells after synthesis at LANES = 2 (77,052 at 4 in r01); 56,577 placed cells | 51,637; 59,646 | sign-off `size`, `placement` | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 5.9% (3,311 SLVT, 50,925 LVT, 2,341 RVT) | 5.9% | `make final-vt` | met |
| Outline | 1.2:1, 46% starting utilization | die 221.616 x 184.680 um (1.2000:1, 40,928 um2), core 217.296 x 178.200 um, 46.05% at floorplan, 49.7% final | 51.3% final | `make final-floorplan`, sign-off `placement` | met |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55% of the die; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages centered at 88.646, 101.574 um; the abstract is open there on M1 to M5 | | `make final-floorplan`, `make handoff-check` | met |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | | `make final-floorplan` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | | sign-off `routing` | met |
| Routing | no router marker | 0 markers; the ECO stage's two route passes leave none between nets by the router's checker | | sign-off `routing`, 5 of 5 items | met |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 judged markers; LVS by trace passes | | sign-off `drc`, `lvs` | met |
| Static IR drop | 3% per rail, 3 mW per SRAM | 0.93% (6.5 mV), fed over the block's M9 pins | 1.03% | sign-off `ir` | met |
| Sustained workload | at least 875 permille of peak | 998 permille; a backend fill beside blits of other attachments 993 | | sign-off `bench`, `goals` | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 18 of 20 (90.0%); survivors in run record r16 | 28 of 30 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.40% of branches | | sign-off `coverage`, in CI | met |
| Equivalence, RTL proof, structure, crossings, gatesim | sign-off checks | pass on the final netlist | | sign-off | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: 28 checks pass, 6 not applicable; 29 with `--release` | | run r16 | met |

## RTL changes after the freeze

The RTL was frozen at commit 7e5c28c. Since then it has changed for reasons
from a review, a failing test or a report, each in doc/design_review.rst or a
run record: the review's faults D1 and D2 (a command waits only for older
commands and backend writes on its own locations, each unit starts its
oldest startable command, and a dropped backend write hands the writer's
turn back), 27 registers with a constant input removed (R26), and the
command, load and store beat buffers rebuilt as pointer FIFOs, so that a
late port handshake no longer reaches every data bit or a clock gate's
enable (run r12). The outline was recomputed on the die rather than the
core (run r11). Release 1.1 added a clock gate to each bank wrapper with an
enable register per bank in the arbiter, loaded a cycle ahead from the
next-state requests (review cases P1 to P3), and a head register on the store
beat FIFO, counted in the store's reservation (P4). The reason is the sign-off
power report of release 1.0, where the banks' clock energy was 24.3 mW.

## Sign-off status

`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 37bcfd9
(run r16) rebuilt the design from its sources to GDS on 8 threads in about
1 hour 50 minutes and ran the whole sign-off in both modes at SS, TT and FF:
SIGNOFF PASS, 28 checks passed. Not applicable: `antenna` (ASAP7 has no
antenna rules), `frozen`, `rebuilt`, `faults` and `levels` (one level, no
hardened partitions), and `record`, which this run wrote. The release run
that followed (`signoff run signoff/blt.toml --release`) passed 29 checks,
`record` against these figures among them, with `signoff/pending` empty.

The first build of release 1.1 (run r15, commit aba4838) stopped in the ECO
stage: its eight route and check passes never cleared the last markers, two
pairs of nets taking turns at a held wire's corner, which the router does not
check against special wires. The ECO route now copies the held M2 and M3
shapes near the nets it routes into obstructions, which the router does
check (run record e04). On r15's database that stage routed 210 nets and
then 20 with no marker left, and run r16 did the same.

The project's own checks on the final database pass: scan flush,
four-state reset, shift-mode timing of all 8,403 scan inputs, the floorplan
and keep-out, SLVT share, bank clock offset, the hand-off views, registered
outputs, cells with no load, the bank clock activity in sign-off's power run
and the late-enable case of the bank gate assertion, and each has a
bad-input target that was seen to fail.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `blt` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/bench/` | a directed testbench beside the main one (mutant 107 of run r16), which counts for coverage and mutants but not at a release |
| `model/` | the SRAM simulation model and the two Murphi ordering models |
| `constraints/` | SDC for the functional and scan shift modes; the functional period is the variable `BLT_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, their settings, and release 1.1's outline and pin boxes (`release_1_1_pins.tsv`) |
| `scripts/` | the project's own checks (floorplan, outline and pins, scan, SLVT share, clock report, clock slew, scan flush, four-state reset, shift timing, hand-off views, abstract footprint, output drivers, cells with no load, bank clock activity, router markers), setup by pipeline stage, and the generators of the integration tables |
| `tests/cases/` | bad inputs of the project's checks |
| `signoff/` | the two sign-off configurations, their shared part and the specification's limits |
| `doc/` | specification, interface, design review, ordering models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF
PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, all on the build machine, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur` and a C compiler.

## Running

The flow closes at the period `BLT_PERIOD_PS` (800 ps by default, set in the
Makefile). A build made at another period must start again from synthesis.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, bench, coverage and mutants, the flow through placement, the early sign-off of both grades on the placed database, the floorplan, outline and pin, scan, SLVT, cells-with-no-load and registered-output checks, the bank gate assertion's late-enable case and the router marker measurement's bad input, each check with its bad input |
| `make place` | synthesis to the placed database in `build/blt/` (about 5 minutes on 8 threads) |
| `make bench` | the fifteen testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make final` | the back end to GDS with the ECO stage, SPEF at SS and FF, the clock report and a layout picture (about 1 hour 15 minutes on 8 threads in run r18); `ECO=0` leaves the ECO stage out |
| `make eco` | the ECO stage alone, with its result extracted and timed at SS and FF |
| `make handoff` | the hand-off views in `build/blt/handoff` (GDS, LEF, SS and FF Liberty, netlist with and without fill and taps, SS and FF SPEF, SDC at 800 ps) |
| `make handoff-check` | reads every view back, including OpenSTA timing at SS and FF; `handoff-check-bad`, `-hole-bad` and `-empty-bad` must see it fail |
| `make lef-footprint` | the abstract's size and signal pin boxes against release 1.1's, with a `-bad` target |
| `make pin-table RUN=NAME`, `make keepout-table RUN=NAME` | the pin, bank and monitor hole tables in `doc/generated` from the final database of run NAME |
| `make pin-reference RUN=NAME` | writes `flow/release_1_1_pins.tsv` from a final database (it was written from run r16) |
| `make scan-flush`, `make reset-x` | scan flush and four-state reset on the final netlist, each with a `-bad` target |
| `make shift-timing` | every scan input and scan output timed in sign-off's shift mode at SS and FF, with a `-bad` target |
| `make clock-final` | skew, insertion delay, bank clock offsets at SS and FF and the clock tree's cells on the final database; fails on a bank under 45 ps at FF or an insertion more than 10 ps from release 1.1's, with a `-bad` target |
| `make output-drivers`, `make dangling-place`, `make dangling-final` | outputs not driven straight by a flop, and cells that reach nothing through any chain of cells, each with a `-bad` target |
| `make gate-check-bad` | the bench on a copy whose bank clock enables come a cycle late, which the bank gate assertion must stop |
| `make bank-clock-activity` | each bank clock pin's toggle rate and the macros' clock power in sign-off's power run, with a `-bad` target |
| `make route-markers`, `make route-markers-final` | the router checker's markers on the routed or the final database, held to the drawn metal with the cells' pins and obstructions (run records e03 and e05); fails on a marker that the metal breaks or that is not settled; `route-markers-bad` must see it fail |
| `make signoff` | the whole design from its sources, sign-off of both grades with `SIGNOFF_FLAGS`, the project's checks, then `--release` for both grades (about 2 hours 20 minutes in run r18, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The test command is `bash .ci/run`.

## Open

Closed: the review's cases D1 to D3 and P1 to P4 with their tests, the
outline at 1.2:1 on the die, the tie cells, the clock-pin slew, the bank
clock offset (R11), the power goal of release 1.1 (54.1 mW against 64), the
registered outputs, the ECO route's corner spacing against held wires (run
record e04), SIGNOFF PASS from a clean clone of one commit (run r16), the
hand-off views, and the pin, bank and keep-out tables generated from run r16.
For release 1.2: the period as a mode variable and the second configuration
`blt_1250`, the outline and pin boxes fixed at release 1.1's with the
floorplan check, the abstract check and their bad inputs (S1), setup by
pipeline stage at global route (run r17), the bank trim, the insertion bound
in `make clock-final` with its bad input (S4), the corner marker on
`net3592` settled as the net's own metal (run record e05, with
`make route-markers` now a pass or fail check), the cell-with-no-load check
following chains, and the three surviving mutants analysed (run record b03;
a directed bench catches mutant 107).

Open:

- Release 1.2 is not signed off, and `signoff/pending` lists its two
  misses with their figures (run r18's insertion delay, and no signed-off
  build of main). Run r18's layout picture and report excerpts are in its
  run record (`runs/images/final_r18.png`). The next step is `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of main, which rebuilds with the
  clock buffers held out of repair and judges both grades, the insertion
  bound and the abstract footprint. In run r18 setup at 800 ps was +8.0 ps,
  hold at FF +5.0 ps and the port register skew 39.1 ps against the 40 ps
  that 5% of 800 ps allows, and run r19 read +4.3 ps after the ECO's repair
  in the flow's own timing. The 1.25 GHz figures, the insertion delay and the
  S2 and S3 rows of the design review are therefore not yet shown on a
  signed-off build.
- Run r18's sign-off counted `lock` as not applicable, because its clone lay
  outside the project's folder.
- Mutants 24 and 94 still survive with the main testbench, and no input
  sequence was found for them (run record b03). The directed bench counts for
  coverage and mutants but not at a release.
- The ECO passes end in two on every database tried, but nothing proves that
  they always end.
- `cpl_ready` reaches the token FIFO's 14-bit data select, and `pb_valid` and
  `cmd_valid` reach their FIFOs' data through 10 and 7 cells. These were
  within timing at sign-off in run r18 at 800 ps and were left as they are.
- The directed testbench repeats the main testbench's port declarations,
  since the locked bench cannot be shared.
