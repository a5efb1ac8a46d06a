# blt: tile blit engine

`blt` is the blit and format-convert engine of a mobile GPU core's tile
buffer. It holds eight 32 x 32 tile slots in eight single-port SRAM banks
(`fakeram_256x128`), loads and stores tiles over two 128-bit memory ports,
takes pixel backend writes, and magnifies (1x to 4x), flips and converts one
color attachment into another with bilinear filtering. The delivered block
has two lanes (LANES = 2), two destination pixels a clock; four lanes is a
build option of the RTL. It is built as one flat ASAP7 hard macro in two
speed grades from one layout: 1.25 GHz (800 ps at SS) and 1.125 GHz
(888.8 ps at SS).

Release 1.4 is a new layout of the RTL with two repairs and release 1.3's
command context field built in. After a reset the load engine now tells the
answer to its own flush from those of up to six earlier flushes that the
memory interface still owes: the flush tag steps through 1 to 7 across
resets and every LOAD uses tag 0 (doc/interface.rst, section Load and store
ports; review case F1). At four lanes the write queue may write a second
word beside its head, so that four lanes reach four pixels a clock in every
destination format (case F2); two-lane logic is unchanged. Release 1.4 is
commit 3440bae and run r25, and it is **signed off** in both grades:
`make signoff SIGNOFF_FLAGS=--record` in a clean clone gave SIGNOFF PASS for
`signoff/blt_1250.toml` (800 ps, +0.003 ps of setup, 57.5 mW at 1.25 GHz)
and `signoff/blt.toml` (888.8 ps, +88.8 ps, 54.3 mW at 1.125 GHz), 28 checks
each, every project check passed, and `signoff run --release` passed for
both (run record r25). As in every release, the paths, clocks and power at
the banks rest on the bank macro's typical-only Liberty view under a flat
10% derate, so those figures are estimates (see Targets and results).

Earlier releases: release 1.3 was commit be721f1 and run r23, release 1.2's
layout with the context field added by a metal-only ECO; its patches and ECO
script stay in `eco/` and run with `make signoff` at that commit, together
with `signoff/blt_eco.toml` and `signoff/blt_eco_1250.toml`, which this
release does not use. Release 1.2 was commit a9556e6 and run r20 (the
1.25 GHz grade), release 1.1 commit 37bcfd9 and run r16, release 1.0 commit
e46b9b4 and run r13.

![Routed blt, release 1.4, run r25](runs/images/final_r25.png)

Final database of release 1.4 from run r25: the eight banks in two mirrored
double columns on the west and east edges, the logic between them, and the
monitor keep-out at 40% of the die's width and 55% of its height, which only
signals on M6 and M7 and the supply grid above M5 cross.

## Targets and results

Figures for release 1.4 come from run r25 (run record r25), those for release
1.3 from run r23 (commit be721f1), which equal release 1.2's of run r20 but
where the ECO changed them. Sign-off extracts its own parasitics, and its
figures are recorded in `runs/signoff.csv` under `blt_1250` and `blt`
(release 1.4) and `blt_eco_1250` and `blt_eco` (release 1.3). Where a figure
does not depend on the period, the 1.125 GHz column says "same".

The bank macro has a typical-only Liberty view, which the constraints derate
by 10% at every corner (specification, section Clocking). Every figure that
rests on it is an estimate: setup and hold of paths to and from the banks in
the Core clock row, the bank clock offsets, the banks' share of the power and
the static IR drop, which follows from that power. Their status reads "met,
estimate", and the sign-off of those items holds for the bank model as given.

| Target | Specification | Release 1.4 at 1.25 GHz (run r25) | Release 1.4 at 1.125 GHz (run r25) | Release 1.3, both grades (run r23) | Source | Status |
|---|---|---|---|---|---|---|
| Power | at most 64 mW at the workload | 57.5 mW at TT: banks 30.2 mW, clock network 7.4, combinational 13.2, flops 6.8, leakage 1.1 | 54.3 mW: banks 29.6, clock network 6.7, combinational 11.9, flops 6.1, leakage 1.1 | 57.3 mW at 1.25 GHz, 54.1 mW at 1.125 GHz | sign-off `power`, `goals` | met, estimate at the banks |
| Core clock | 800 ps or 888.8 ps at SS (0.63 V, 100 C), setup 25 ps, hold 8 ps, hold also at FF | setup +0.003 ps at SS (`u_group_pipe.select_2[8]` to `u_gather_east.taps[87]`); hold +11.5 ps at SS, +8.4 ps at TT, +4.55 ps at FF, in both modes | setup +88.8 ps; hold the same | setup +5.3 ps at 800 ps, +94.1 ps at 888.8 ps; hold +4.99 ps at FF | sign-off `slack`, 36 of 36 items | met, estimate on bank paths |
| SRAM clock | at least 45 ps ahead of the register mean at FF (R11) | 50.8 to 78.4 ps at FF, 73.6 to 126.8 ps at SS | same | 51.7 to 61.0 at FF | `make clock-final`, extracted | met, estimate |
| Bank clock gates | gate enabled in every cycle with `ce_in` high | assertion held in every bench run | gated clock pins toggle on 17.6% to 18.4% of clock edges in sign-off's power run | the same | `blt_sram` assertion, `make gate-check-bad`, `make bank-clock-activity` | met |
| Clock skew | registers on port paths within 5% of the period | 33.2 ps at SS (limit 40.0); all registers 60.6 ps at SS, 45.9 at FF | 33.2 ps (limit 44.4) | 37.4 ps at SS | sign-off `clocks`, `make clock-final` | met |
| Clock slew | 60 ps at a register clock pin at TT | 32.4 ps; 47.9 ps before routing | same | 32.0 ps | sign-off `clocks`, `scripts/clock_slew.tcl` in the tree stage | met |
| Clock tree | one buffer at `clk`, no dummy loads, fewer buffers | 1,316 cells (371 buffers, the port buffer and the first root delay buffer in RVT, and 945 ICGx4), `clk` 2.67 fF in the SS model | same | 1,311 cells, 2.74 fF | `make clock-final`, hand-off model | met |
| Insertion delay | within 10 ps of release 1.1's at SS and FF (drop-in) | register mean 357.3 ps at SS, 268.5 at TT, 217.5 at FF (-1.4 and -7.5 ps from release 1.1's 358.7 and 225.0) | same | 350.4, 266.5, 218.6 | sign-off `clocks`, `make clock-final` | met |
| Registered outputs | every output leaves a flop | 233 outputs from flops through buffers or inverters only, 2 tied low, 0 from other logic | same | the same | `make output-drivers` | met |
| Cells with no load | none, through any chain of cells | 0 in the final database (57,986 cells checked) | same | 0 | `make dangling-final` | met |
| Electrical | Liberty's 320 ps slew | no pin over (worst 312.9 ps at SS) | same | no pin over | sign-off `electrical`, 13 of 13 items | met |
| Scan shift | 200 MHz, 16 chains | 16 chains of 525 or 526 flops (8,403 flops); flush, four-state reset and shift-mode timing of every scan input pass on the final netlist | same | the same chains | `make scan-flush`, `make reset-x`, `make shift-timing` | met |
| Size | about 50,000 cells, LANES 2 to 4 | 52,652 cells after synthesis at LANES = 2; 57,980 placed cells | same | 52,199 (release 1.2's RTL); 57,362 placed | sign-off `size`, `placement` | closed: LANES = 2 |
| Vt | SLVT at most 32% of cells | 8.0% (4,638 SLVT, 51,192 LVT, 2,150 RVT) | same | 8.3% | `make final-vt` | met |
| Outline | release 1.1's die and core (1.2:1) | die 221.616 x 184.680 um, core 217.296 x 178.200 um, 46.09% at floorplan, 49.96% final | same | the same outline, 49.9% final | `make final-floorplan`, `make lef-footprint`, sign-off `placement` | met |
| Pins | release 1.1's pin boxes | all 612 boxes equal release 1.1's | same | the same | `make final-floorplan` (`pin_positions`), `make lef-footprint` | met |
| Keep-out | 20 x 20 um hole, 2 um halo, at 40% / 55% of the die; no cells, no M1 to M5 | hard blockage and M1 to M5 blockages centered at 88.646, 101.574 um; the abstract is open there on M1 to M5 | same | the same | `make final-floorplan`, `make handoff-check` | met |
| Edges | cmd, cpl, pb west; ld, st east | pins on their edges | same | the same | `make final-floorplan` | met |
| Layers | signals M1 to M7, M8 and M9 power | no signal above M7 | same | the same | sign-off `routing` | met |
| Routing | no router marker | 0 violations; 617 checker markers on the final database, each measured against the drawn metal and the rules, none a fault | same | 0 violations; 612 checker markers, none a fault | sign-off `routing`, `make route-markers-final` | met |
| DRC, LVS | kit deck clean; pins on their nets | DRC 0 judged markers; LVS by trace passes | same | the same | sign-off `drc`, `lvs` | met |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.01% (7.05 mV), fed over the block's M9 pins | 0.91% (6.35 mV) | 0.97% and 0.89% | sign-off `ir` | met, estimate |
| Sustained workload | at least 875 permille of peak | 998 permille; a backend fill beside blits of other attachments 993 | same | 998, 993 | sign-off `bench`, `goals` | met |
| Blit rate | LANES destination pixels a clock | 512 cycles a 32 x 32 tile at two lanes; 255.4 to 257.4 cycles at four lanes over the rate bench's cases (305 before the repair) | same | 512 at two lanes, up to 305 at four | `make rate-bench`, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 with the directed benches; 29 of 30 (96.7%) and 18 of 20 (90.0%) by the main bench alone, which binds at a release | same | the same | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | 100% of lines and 99.61% of branches with the directed benches; 99.8% and 99.4% by the main bench alone | same | 100% and 99.60% | sign-off `coverage`, in CI | met |
| Equivalence, RTL proof, structure, crossings, gatesim | sign-off checks | pass on the final netlist | same | pass | sign-off | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 28 checks pass, 6 not applicable; also with `--release`, 29 checks | SIGNOFF PASS, the same | SIGNOFF PASS for `blt_eco` and `blt_eco_1250` | runs r25 and r23 | met |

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
Release 1.2 changed no RTL. Release 1.3's decoder change (the reserved test
on [39:16]) was a metal-only ECO, and release 1.4 has it in `rtl/`. Release
1.4 also changes the load engine's flush (F1) and, at four lanes only, the
write queue and arbiter (F2).

## Sign-off status

`make signoff SIGNOFF_FLAGS=--record` in a clean clone (run r25) built the
design at commit 1ea08ce through the hand-off views in 68 minutes of stage
time on 8 threads. Its clock report put the register insertion 14.0 ps below
release 1.1's at SS, past the drop-in bound, so the run was stopped in its
first sign-off configuration. Commit 3440bae gives the clock port buffer and
the first root delay buffer their RVT twins in the final stage, and the same
command, run again in the same clone after `git pull`, rebuilt from the final
stage on (no input of the earlier stages had changed). It gave SIGNOFF PASS
for `blt` (888.8 ps, +88.8 ps of setup) and `blt_1250` (800 ps, +0.003 ps),
28 checks each, in the functional and shift modes at SS, TT and FF. Not
applicable: `antenna` (ASAP7 has no antenna rules), `frozen`, `rebuilt`,
`faults`, `levels` and `record`, which this run wrote. Every project check
passed, each bad input failing as it must, among them the drop-in bounds
against release 1.1 (die, core, pin boxes, abstract footprint, and the
register insertion 1.4 ps below release 1.1's at SS and 7.5 ps below at FF).
`signoff run --release` for both configurations on the same build then gave SIGNOFF PASS, 29 checks each, `record` (18 of 18 figures against this run's rows) and `lock` among them. The rows it wrote replace release 1.2's `blt` and `blt_1250` rows
in `runs/signoff.csv`; the `blt_eco` rows are release 1.3's. Commits after
3440bae change only documents and run records.

The bank macro's Liberty view is typical-only, so sign-off's figures for the
paths, clocks and power at the banks hold for that model with its 10% derate,
and are estimates in that sense (see Targets and results).

Release 1.3 (run r23) was `make signoff` in a clean clone of commit be721f1:
release 1.2 rebuilt, the context field ECO applied, and SIGNOFF PASS for all
four configurations with `--release` (run record r23). Release 1.2 (run r20)
and release 1.1 (run r16) are recorded in their run records.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, top `blt` |
| `tb/` | the self-checking top-level testbench and its reference model, and the four-state reset testbench of the gate-level check |
| `tests/bench/` | directed testbenches beside the main one, with a shared harness: mutants 107, 24 and 94 (these two count for coverage and mutants, but not at a release) and the blit rate at two and four lanes (`make rate-bench`) |
| `eco/` | release 1.3's context field ECO (patches and the ECO script), which runs at commit be721f1 and not in this release's build or CI |
| `model/` | the SRAM simulation model and the two Murphi ordering models |
| `constraints/` | SDC for the functional and scan shift modes; the functional period is the variable `BLT_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, their settings, and release 1.1's outline and pin boxes (`release_1_1_pins.tsv`) |
| `scripts/` | the project's own checks (floorplan, outline and pins, scan, SLVT share, clock report, clock slew, scan flush, four-state reset, shift timing, hand-off views, abstract footprint, output drivers, cells with no load, bank clock activity, router markers), the rate bench's build script, setup by pipeline stage, and the generators of the integration tables |
| `tests/cases/` | bad inputs of the project's checks |
| `signoff/` | the sign-off configurations of release 1.4 in two grades (`blt`, `blt_1250`) and of release 1.3 (`blt_eco`, `blt_eco_1250`, used at commit be721f1), their shared part and the specification's limits |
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
| `bash .ci/run` | the landing checks: lock, bench, coverage and mutants, the rate bench at two and four lanes, the flow through placement, the early sign-off of both grades on the placed database, the floorplan, outline and pin, scan, SLVT, cells-with-no-load and registered-output checks, the bank gate assertion's late-enable case and the router marker measurement's bad input, each check with its bad input |
| `make place` | synthesis to the placed database in `build/blt/` (about 5 minutes of stage time on 8 threads in run r25) |
| `make bench` | the fifteen testbench runs on the RTL through `signoff` |
| `make mutants` | the mutant runs |
| `make rate-bench` | the blit rate of independent blits at two and four lanes, and the sustained workload at 200 and 50 cycles of load latency (about 2 minutes) |
| `make model` | the Murphi ordering models (outside CI) |
| `make final` | the back end to GDS with the ECO stage, SPEF at SS and FF, the clock report and a layout picture (about 63 minutes of stage time on 8 threads in run r25); `ECO=0` leaves the ECO stage out |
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
| `make signoff` | the whole design from its sources, sign-off of `blt` and `blt_1250` with `SIGNOFF_FLAGS`, the project's checks, then `--release` for both (outside CI; 63 minutes from the final stage on, after a 68-minute build, on 8 threads in run r25); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The test command is `bash .ci/run`.

## Open

Closed for release 1.4: the review's cases F1 (the load flush after resets in
a row) and F2 (the four-lane rate) with their tests, which fail on release
1.3's RTL; the context field in the RTL itself; SIGNOFF PASS of both grades
and `--release` from one `make signoff` in a clean clone (run r25); the
drop-in bounds of release 1.1 on the new layout, the insertion with the RVT
clock root buffers; the pin, bank and keep-out tables generated from run r25;
and the directed benches' shared monitor, whose store check now matches a
store by its tile. Earlier releases closed the review's cases R1 to R26, D1
to D3, P1 to P4, S1 to S4, E1 to E5 and M1 (doc/design_review.rst).

Open:

- Setup at 800 ps is +0.003 ps (run r25), from the group pipeline's select
  register to an east gather tap register. The ECO stage repairs to a margin
  of 0 ps, so the 1.25 GHz grade has no room for any change to the layout. A
  setup margin in the ECO stage's repair is the next step and was not tried.
- Hold at FF is +4.55 ps on `ld_data` into the load beat buffer, and the
  worst slew is 312.9 ps against 320 at an ICG enable at SS.
- The flush tells the block's own answer from those of at most six earlier
  flushes still owed. A seventh carries the block's own tag; no tag of a
  fixed width avoids this, and the interface states the bound.
- Four lanes are a build option and are not laid out or timed. Two of the
  rate bench's cases take 257.4 cycles a tile, because a job's last word
  does not pass a queue head that the next job's reads hold back. The rate
  figure jitters by about 1.6 cycles over five tiles, and its margin to the
  258-cycle limit is 0.6 cycles in one case.
- `make signoff` does not run `make route-markers-final`; in run r25 it ran
  by hand on the final database.
- Mutants 24 and 94 are caught by the directed bench `blt_grant_tb`, but an
  extra bench does not count at a release, where the main testbench alone
  leaves them as survivors (96.7% and 90.0%, above the 85% and 70% bars).
  The bench reaches its conditions by cycle placement, and a timing change
  in the arbiter or sequencer could move them out of reach.
- The four-state reset check starts the flush tag, which has no reset by
  design, at a random known value, so it does not show that an unknown tag
  cannot reach a valid or ready output.
- The ECO passes of the flow end within three passes on every database so
  far, but nothing proves that they always end.
- `cpl_ready` reaches the token FIFO's 14-bit data select, and `pb_valid` and
  `cmd_valid` reach their FIFOs' data through 10 and 7 cells. They were
  within timing at sign-off and were left as they are.
- In the write queue, the selects of the oldest ring word and of the one after
  it repeat one pattern, and the directed benches' harness repeats the main
  testbench's port declarations and issuer. Both were left, the first because
  the layout is built from that text.
- Release 1.3's ECO (`eco/`, `scripts/eco_cross.py` and the `blt_eco`
  configurations) runs only at commit be721f1, where its Makefile targets
  are.
