# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering in two lanes, two
destination pixels a clock. It is built as one flat ASAP7 hard macro in two
speed grades from one layout: 1.25 GHz (800 ps at SS) and 1.125 GHz
(888.8 ps at SS).

Release 1.3 is release 1.2's layout with the command context field: header
bits [43:40] carry the issuing context's number and leave the reserved-zero
test, and bits [39:16] stay reserved (doc/interface.rst, section Command
packets). The RTL stays at release 1.2, and the change is a metal-only ECO
on release 1.2's final database (`eco/`, run record e06). Four input pins of
one AND4 of the decoder's zero test moved to other nets of the test, eight
nets were routed again on M1 to M4, and no cell was added, moved, resized or
removed. Release 1.3 is commit be721f1 and run r23, and it is **signed off**
in both grades: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
that commit rebuilt release 1.2, applied the ECO and gave SIGNOFF PASS for
the ECO'd database as `signoff/blt_eco_1250.toml` (800 ps, +5.3 ps of setup,
57.3 mW at 1.25 GHz) and `signoff/blt_eco.toml` (888.8 ps, +94.1 ps,
54.1 mW at 1.125 GHz), 29 checks each with `frozen` held to the rebuilt
release 1.2 database, and for release 1.2 as rebuilt (`blt` and
`blt_1250`) with run r20's figures. Every project check passed on both
databases, and `signoff run --release` passed for all four configurations
(run record r23).

Release 1.2 is commit a9556e6 and run r20, and it is **signed off** in both
grades: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of that commit
built the design once at 800 ps and gave SIGNOFF PASS for
`signoff/blt_1250.toml` (800 ps, +5.3 ps of setup, 57.3 mW at 1.25 GHz) and
for `signoff/blt.toml` (888.8 ps, +94.1 ps, 54.1 mW at 1.125 GHz), 28 checks
each (frozen, antenna, rebuilt, levels, faults and record not applicable), in
the functional and shift modes at SS, TT and FF. Every project check passed,
among them the drop-in bounds against release 1.1 (die, core, pin boxes,
abstract footprint, and the register insertion 8.3 ps below release 1.1's at
SS and 6.4 ps below at FF). `signoff run --release` for both configurations on
the same build gave SIGNOFF PASS as well. Release 1.2 replaces release 1.1's
macro in place; what changed for the GPU core is listed in the integration
notes (doc/integration.rst, section Speed grades).

Release 1.1 was commit 37bcfd9 and run r16, signed off at 888.8 ps at
54.1 mW with bank clock gates, registered outputs and a clock tree of 1,331
cells. Release 1.0 was commit e46b9b4 and run r13, signed off at 79.9 mW.

![Routed blt, release 1.3, run r23](runs/images/final_r23_eco.png)

Final database of release 1.3 from run r23 (built in a clean clone, commit
be721f1), which looks the same as release 1.2's at this scale: the eight banks in two mirrored double columns on the west and east edges,
the logic between them, and the monitor keep-out at 40% of the die's width
and 55% of its height, which only signals on M6 and M7 and the supply grid
above M5 cross.

## Targets and results

Figures for release 1.2 come from run r20, `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit a9556e6 (run record r20),
those for release 1.3 from run r23, the same command in a clean clone of
commit be721f1 (run records r23 and e06), and those for release 1.1
from run r16 (commit 37bcfd9). Sign-off extracts its own parasitics, and its
figures are recorded in `runs/signoff.csv` under the names `blt_1250` and
`blt`, and `blt_eco_1250` and `blt_eco` for release 1.3. Where a figure does not depend on the period, the
1.125 GHz column says "same".

| Target | Specification | Release 1.2 at 1.25 GHz (run r20) | Release 1.2 at 1.125 GHz (run r20) | Release 1.3, both grades (run r23) | Release 1.1 (run r16) | Source | Status |
|---|---|---|---|---|---|---|---|
| Power | at most 64 mW at the workload | 57.3 mW at TT: banks 30.2 mW, clock network 7.4, combinational 13.1, flops 6.7, leakage 1.1 | 54.1 mW: banks 29.7, clock network 6.7, combinational 11.8, flops 6.1, leakage 1.1 | 54.1 mW at 1.125 GHz, 57.3 mW at 1.25 GHz, as release 1.2 | 54.1 mW: banks 29.7, clock network 6.8, combinational 11.6, flops 6.1, leakage 1.1 | sign-off `power`, `goals` | met |
| Core clock | 800 ps or 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | setup +5.3 ps at SS; hold +10.2 ps at SS, +7.8 ps at TT, +4.99 ps at FF, in both modes | setup +94.1 ps; hold the same | setup +94.1 ps at 888.8 ps, +5.3 ps at 800 ps; hold as release 1.2 | setup +28.7 ps (at 800 ps: -60.1); hold +15.7, +9.8, +4.45 ps | sign-off `slack`, 36 of 36 items | met |
| SRAM clock | at least 45 ps ahead of the register mean at FF (R11) | 51.7 to 61.0 ps at FF, 75.4 to 94.9 ps at SS | same | as release 1.2 | 51.1 to 64.1 at FF, 78.0 to 106.1 at SS | `make clock-final`, extracted | met |
| Bank clock gates | gate enabled in every cycle with `ce_in` high | assertion held in every bench run | gated clock pins toggle on 17.6% to 18.4% of clock edges in sign-off's power run | as release 1.2 | 17.6% to 18.4% | `blt_sram` assertion, `make gate-check-bad`, `make bank-clock-activity` | met |
| Clock skew | registers on port paths within 5% of the period | 37.4 ps at SS (limit 40.0); all registers 67.8 ps at SS, 54.4 at FF | 37.4 ps (limit 44.4) | 37.4 ps at SS | 22.7 ps (limit 44.4); 49.0 and 36.2 | sign-off `clocks`, `make clock-final` | met |
| Clock slew | 60 ps at a register clock pin at TT | 32.0 ps; 46.3 ps before routing | same | as release 1.2 (clock tree unchanged) | 31.3; 46.4 | sign-off `clocks`, `scripts/clock_slew.tcl` in the tree stage | met |
| Clock tree | one buffer at `clk`, no dummy loads, fewer buffers | 1,311 cells (368 buffers, 943 ICGx4), `clk` 2.74 fF in the SS model | same | unchanged (`frozen`: clock_tree) | 1,331 cells (379 buffers, 952 ICGx4), 2.88 fF | `make clock-final`, hand-off model | met |
| Insertion delay | within 10 ps of release 1.1's at SS and FF (drop-in) | register mean 350.4 ps at SS, 266.5 at TT, 218.6 at FF (-8.3 and -6.4 ps) | same | as release 1.2 | 358.7, 273.6, 225.0 | sign-off `clocks`, `make clock-final` | met |
| Registered outputs | every output leaves a flop | 233 outputs from flops through buffers or inverters only, 2 tied low, 0 from other logic | same | as release 1.2 | 233 from flops, 2 tied low | `make output-drivers` | met |
| Cells with no load | none, through any chain of cells | 0 in the final database (57,368 cells) | same | 0 in the ECO'd database | 0 | `make dangling-final` | met |
| Electrical | Liberty's 320 ps slew | no pin over | same | no pin over | no pin over | sign-off `electrical`, 13 of 13 items | met |
| Scan shift | 200 MHz, 16 chains | 16 chains of 525 or 526 flops (8,403 flops); flush, four-state reset and shift-mode timing of every scan input pass on the final netlist | same | the same chains; flush, four-state reset and shift timing pass on the ECO'd netlist | the same chains | `make scan-flush`, `make reset-x`, `make shift-timing` | met |
| Size | about 50,000 cells, LANES 2 to 4 | 52,199 cells after synthesis at LANES = 2; 57,362 placed cells | same | 57,362 placed cells, none added, moved, resized or removed; the patched RTL synthesizes to 52,419 cells, for equivalence only | 52,199; 56,577 | sign-off `size`, `placement` | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 8.3% (4,771 SLVT, 50,242 LVT, 2,349 RVT) | same | as release 1.2 | 5.9% | `make final-vt` | met |
| Outline | release 1.1's die and core (1.2:1) | die 221.616 x 184.680 um, core 217.296 x 178.200 um, 46.05% at floorplan, 49.9% final | same | as release 1.2 | the same outline, 49.7% final | `make final-floorplan`, `make lef-footprint`, sign-off `placement` | met |
| Pins | release 1.1's pin boxes | all 612 boxes equal release 1.1's | same | as release 1.2; the LEF is the same file | the reference | `make final-floorplan` (`pin_positions`), `make lef-footprint` | met |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55% of the die; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages centered at 88.646, 101.574 um; the abstract is open there on M1 to M5 | same | as release 1.2 | the same | `make final-floorplan`, `make handoff-check` | met |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | same | as release 1.2 | the same | `make final-floorplan` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | same | 8 nets routed again on M1 to M4; V4 and M5 to M9 unchanged (`frozen`) | the same | sign-off `routing` | met |
| Metal-only ECO | release 1.3 on release 1.2's final database, no cell added or moved | not applicable | not applicable | 0 cells added, moved, resized or removed; 4 pins reconnected, 8 nets rerouted; masks M1 to M4 and V1 to V3 change | not applicable | sign-off `frozen` and `goals` | met |
| Routing | no router marker | 0 violations; 625 checker markers on the routed database, each measured against the drawn metal and the rules, none a fault | same | 0 violations; 612 checker markers on the final database (616 on release 1.2's), none a fault, and none on the 8 rerouted nets | 0 | sign-off `routing`, `make route-markers`, `make route-markers-final` | met |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 judged markers; LVS by trace passes | same | as release 1.2 | the same | sign-off `drc`, `lvs` | met |
| Static IR drop | 3% per rail, 3 mW per SRAM | 0.97% (6.8 mV), fed over the block's M9 pins | 0.89% (6.2 mV) | 0.89% at 1.125 GHz, 0.97% at 1.25 GHz | 0.93% | sign-off `ir` | met |
| Sustained workload | at least 875 permille of peak | 998 permille; a backend fill beside blits of other attachments 993 | same | 998 permille, 993 beside blits | the same | sign-off `bench`, `goals` | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 19 of 20 (95.0%) with the directed bench; 29 of 30 and 18 of 20 (90.0%) at a release, where an extra bench does not count | same | on the patched RTL, 30 of 30 and 20 of 20 with both directed benches (release 1.2's RTL the same, run record b04); 29 of 30 (96.7%) and 18 of 20 (90.0%) at a release | 29 of 30 and 18 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.40% of branches | same | 99.83% of lines and 99.40% of branches on the patched RTL by the main bench; 100% and 99.60% with the directed benches | the same | sign-off `coverage`, in CI | met |
| Equivalence, RTL proof, structure, crossings, gatesim | sign-off checks | pass on the final netlist | same | pass against the patched RTL and its synthesis, with the patched bench | pass | sign-off | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 28 checks pass, 6 not applicable; also with `--release` | SIGNOFF PASS, the same | SIGNOFF PASS for `blt_eco` and `blt_eco_1250`, 29 checks each with `frozen`; `--release` passed, 30 checks | SIGNOFF PASS | runs r23, r20 and r16 | met |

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
Release 1.2 changed no RTL: setup by pipeline stage at global route (run
r17) showed that repair, SLVT by slack and the bank clock trim close 800 ps.
Release 1.3 changes no file in `rtl/` either. Its one-line decoder change
(`eco/blt_decoder.patch`, the reserved test on [39:16]) and the matching
model and testbench changes are patches that `make eco-sources` applies to a
copy in `build/eco`, and the layout gets the change by the ECO.

## Sign-off status

`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit be721f1
(run r23) rebuilt release 1.2 on 8 threads in 87 minutes of stage time, to
the same final netlist as runs r20 to r22, applied the ECO in 8 minutes and
ran sign-off of all four configurations on the two databases: SIGNOFF PASS
for `blt` and `blt_1250` with 28 checks and for `blt_eco` and
`blt_eco_1250` with 29, `frozen` among them (no cell added, moved, resized
or removed, 8 nets rerouted, V4 and M5 to M9 unchanged). The rows it wrote
to `runs/signoff.csv` equal run r22's. The project's checks passed on both
databases, each bad input failing as it must, and the four release runs
gave SIGNOFF PASS, 29 checks for `blt` and `blt_1250` and 30 for `blt_eco`
and `blt_eco_1250`. On the same build, `make eco-cross` and `make
route-markers-final` on both final databases passed as well (run record
r23).

Run r22 rebuilt release 1.2 in the working checkout with `make final
handoff` (the flow files of commit 61e92b7), applied the ECO with `make
eco-final` and ran sign-off of all four configurations with `--record`:
SIGNOFF PASS for `blt` and `blt_1250` with run r20's figures, and for
`blt_eco` and `blt_eco_1250` with 29 checks each, `frozen` among them (no
cell added, moved, resized or removed, 8 nets rerouted, V4 and M5 to M9
unchanged). The project's checks passed on both databases, and
`make eco-cross` showed each bench failing on the other release's netlists
in its errors run alone (run record e06). `signoff run --release` then
passed for all four configurations with the configurations of commit
eabed65: 29 checks for `blt` and `blt_1250`, and 30 for `blt_eco` and
`blt_eco_1250`, `record` against this run's rows and `lock` among them.

`make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit a9556e6
(run r20) rebuilt the design from its sources to GDS on 8 threads in about
77 minutes of stage time, then ran sign-off of `blt` (888.8 ps) and
`blt_1250` (800 ps) on that one build in both modes at SS, TT and FF:
SIGNOFF PASS for both, 28 checks passed each. Not applicable: `antenna`
(ASAP7 has no antenna rules), `frozen`, `rebuilt`, `faults` and `levels` (one
level, no hardened partitions), and `record`, which this run wrote. The
release runs that followed (`signoff run --release` for both configurations)
passed 29 checks each, `record` against these figures and `lock` against the
locked limits among them. The commit's `signoff/pending` still held the two
rows that listed release 1.2 as open; this run closed them, and they were
removed after it. At a release the directed bench does not count, and the
control mutants stood at 18 of 20 (90%).

Run r21, the same command in a clean clone of commit f44dfeb (release 1.2
with the project's checks refactored and the documents of this release),
rebuilt the same final netlist byte for byte and the same parasitics, and
gave the same sign-off figures for both configurations; every project
check passed, and both release runs gave SIGNOFF PASS (run record r21).

The first full build at 800 ps (run r18, commit ca7656e) passed sign-off in
both grades but missed the insertion bound by 31.8 ps, because repair after
the tree had swapped clock buffers to SLVT. The flow now holds every clock
buffer out of repair and clears the hold after each repair (run r19 stopped
at fill on the held cells' open supply pins); run r20 is the build with
both.

The project's own checks on the final database pass: scan flush,
four-state reset, shift-mode timing of all 8,403 scan inputs, the floorplan,
outline, pin boxes and keep-out, the abstract's footprint, SLVT share, bank
clock offset and insertion bound, the hand-off views, registered outputs,
cells with no load, the bank clock activity in sign-off's power run and the
late-enable case of the bank gate assertion, and each has a bad-input target
that was seen to fail. `make route-markers` on run r20's routed database
found every one of the router checker's 625 markers inside a net's own metal
or at or above the rule.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `blt` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `tests/bench/` | two directed testbenches beside the main one (mutant 107 of run r16, mutants 24 and 94), which count for coverage and mutants but not at a release |
| `eco/` | release 1.3: the decoder, model and testbench changes as patches, and the ECO script on release 1.2's final database |
| `model/` | the SRAM simulation model and the two Murphi ordering models |
| `constraints/` | SDC for the functional and scan shift modes; the functional period is the variable `BLT_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, their settings, and release 1.1's outline and pin boxes (`release_1_1_pins.tsv`) |
| `scripts/` | the project's own checks (floorplan, outline and pins, scan, SLVT share, clock report, clock slew, scan flush, four-state reset, shift timing, hand-off views, abstract footprint, output drivers, cells with no load, bank clock activity, router markers), setup by pipeline stage, and the generators of the integration tables |
| `tests/cases/` | bad inputs of the project's checks |
| `signoff/` | the four sign-off configurations (release 1.2 and the ECO'd release 1.3, each in two grades), their shared part and the specification's limits |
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
| `bash .ci/run` | the landing checks: lock, bench, coverage and mutants, the patched bench of release 1.3 on the patched sources, the flow through placement, the early sign-off of both grades on the placed database, the floorplan, outline and pin, scan, SLVT, cells-with-no-load and registered-output checks, the bank gate assertion's late-enable case and the router marker measurement's bad input, each check with its bad input |
| `make place` | synthesis to the placed database in `build/blt/` (about 4 minutes of stage time on 8 threads in run r20) |
| `make bench` | the fifteen testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make final` | the back end to GDS with the ECO stage, SPEF at SS and FF, the clock report and a layout picture (about 1 hour 17 minutes on 8 threads in run r20); `ECO=0` leaves the ECO stage out |
| `make final-stages` | setup by pipeline stage on the final database at SS, extracted, at 800 and 888.8 ps (a report) |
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
| `make eco-sources`, `make eco-synth` | the patched copy of the sources in `build/eco`, and its synthesis in `build/blt_eco`, which sign-off's `equiv` compares with |
| `make eco-final` | the ECO on `build/blt/6_final.odb` (`eco/context_field.tcl`, then the flow's route passes), then the final views and hand-off views in `build/blt_eco` (about 10 minutes in run r22) |
| `make eco-checks` | the project's final checks on the ECO'd database |
| `make eco-cross` | each bench at gate level on the other release's netlists; each must fail in its errors run alone, at its expected case |
| `make signoff` | the whole design from its sources and the ECO, sign-off of `blt`, `blt_1250`, `blt_eco` and `blt_eco_1250` with `SIGNOFF_FLAGS`, the project's checks on both databases, then `--release` for all four (outside CI; 4 hours 23 minutes on 8 threads in run r23); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The test command is `bash .ci/run`.

## Open

Closed: the review's cases D1 to D3, P1 to P4 and S1 to S4 with their tests
or runs, the outline at 1.2:1 on the die, the tie cells, the clock-pin slew,
the bank clock offset (R11), the power goal (57.3 mW at 1.25 GHz and 54.1 mW
at 1.125 GHz against 64), the registered outputs, the ECO route's corner
spacing against held wires (run record e04), SIGNOFF PASS of both grades
from a clean clone of one commit (run r20), the hand-off views, the pin, bank
and keep-out tables generated from run r20, the drop-in bounds of release 1.2
(outline and pin boxes, abstract footprint, insertion delay), setup by
pipeline stage at global route (run r17) and on the final database, the
corner marker on `net3592` settled as the net's own metal (run record e05)
with `make route-markers` a pass or fail check, the cell-with-no-load check
following chains, and the three surviving mutants of release 1.1 analysed
(run record b03; a directed bench catches mutant 107). For release 1.3: the
review's cases E1 to E5 with their tests or runs, the metal-only ECO held by
`frozen` to no cell changed, SIGNOFF PASS and `--release` for all four
configurations with the project's checks on both databases from one `make
signoff` in a clean clone of one commit (run r23), the cross runs of both
benches, the router markers of the ECO'd final database, and mutants 24 and
94 caught by a directed bench (run record b04).

Open:

- `make signoff` does not run `make eco-cross` or `make
  route-markers-final`. In run r23 they ran by hand on the run's databases.
- Mutants 24 and 94 are caught by the directed bench `blt_grant_tb` (run
  record b04), but an extra bench does not count at a release, where the
  main testbench alone leaves them as survivors (96.7% and 90.0%, above the
  85% and 70% bars). The bench reaches its conditions by cycle placement
  found with a probe copy, and a timing change in the arbiter or sequencer
  could move them out of reach.
- The ECO script covers the metal-only case. The fallback with new cells
  (fillers removed and placed again near the decoder) is not scripted: the
  script stops if a load of bits [43:40] is anything but the zero test, the
  check or a capture.
- At 800 ps the worst setup path is a port path, `st_ready` into the store
  head's clock gate enable, at +5.3 ps, and the port register skew is
  37.4 ps against the 40 ps that 5% of 800 ps allows. A later change that
  moves the tree or the store's gate has little room at the faster grade.
- The ECO passes end in two on every database tried, but nothing proves that
  they always end.
- `cpl_ready` reaches the token FIFO's 14-bit data select, and `pb_valid` and
  `cmd_valid` reach their FIFOs' data through 10 and 7 cells. These were
  within timing at sign-off in run r20 at 800 ps and were left as they are.
- The directed testbenches' shared harness repeats the main testbench's
  port declarations, since the locked bench cannot be shared. The two
  directed benches also still repeat their monitor block and command
  helpers (about 50 lines), which the shared include does not hold.
