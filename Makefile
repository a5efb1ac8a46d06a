# blt: tile blit engine

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Physical flow, synthesis to legal placement
#
# Every stage reads the previous stage's database from $(FLOW_DIR) and writes
# its own. OpenROAD runs on 8 threads (set in flow/config.tcl).
# ---------------------------------------------------------------------------

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/blt
export FLOW_DIR
# The functional period in ps that the flow closes at, read by flow/config.tcl
# and constraints/blt.sdc: the 1.25 GHz grade. Sign-off judges the one layout
# at 800 ps (signoff/blt_1250.toml) and at 888.8 ps (signoff/blt.toml), each
# configuration setting the variable in its modes. A build made at another
# period must start from synthesis.
BLT_PERIOD_PS ?= 800
export BLT_PERIOD_PS
STAGE_TIMEOUT ?= 30m

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SETTINGS := flow/config.tcl
CONSTRAINTS := constraints/blt.sdc constraints/blt_scan.sdc constraints/blt_flow.sdc
OPENROAD := QT_QPA_PLATFORM=offscreen timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit

# Runs one OpenROAD stage and notes its time: $(call stage,NAME)
define stage
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl -log $(FLOW_DIR)/$(1).log > /dev/null; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/$(1).log; exit $$status; fi
endef

$(FLOW_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/blt_clock_gate.sv flow/abc.script $(FLOW_SETTINGS)
	@mkdir -p $(FLOW_DIR)
	@rm -f $(FLOW_DIR)/runtimes.txt
	@start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" timeout $(STAGE_TIMEOUT) yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl > /dev/null; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/synth.log; exit $$status; fi

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/release_1_1_pins.tsv $(CONSTRAINTS) $(FLOW_SETTINGS)
	$(call stage,floorplan)

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_replace.tcl
	$(call stage,scan_replace)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl
	$(call stage,pdn)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl
	$(call stage,global_place)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/3_1_global_place.odb flow/scan_stitch.tcl
	$(call stage,scan_stitch)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan_stitch.odb flow/place.tcl
	$(call stage,place)

# Congestion estimate and layout picture, outside CI
$(FLOW_DIR)/reports/place.png: $(FLOW_DIR)/3_place.odb flow/place_report.tcl flow/image.tcl
	$(call stage,place_report)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad flow-ci clean-flow

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/place.png

# Floorplan and scan targets held against the placed database
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl -log $(FLOW_DIR)/check_floorplan.log

# The same check must reject a database in which one bank is flipped, the
# die is 2.16 um wider, the keep-out 4 um further east and one pin moved
define flip_bank
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if {[regexp {^g_bank\\?\[5\\?\]} [$$inst getName]]} {
    $$inst setPlacementStatus PLACED
    $$inst setOrient R0
    $$inst setPlacementStatus FIRM
  }
}
set dbu [$$block getDbUnitsPerMicron]
set die [$$block getDieArea]
$$block setDieArea [odb::new_Rect 0 0 [expr {[$$die xMax] + round(2.16 * $$dbu)}] [$$die yMax]]
foreach blockage [$$block getBlockages] {
  set box [$$blockage getBBox]
  if {![$$blockage isSoft]} {
    set shift [expr {round(4.0 * $$dbu)}]
    odb::dbBlockage_create $$block [expr {[$$box xMin] + $$shift}] [$$box yMin] [expr {[$$box xMax] + $$shift}] [$$box yMax]
    odb::dbBlockage_destroy $$blockage
  }
}
place_pin -pin_name cmd_last -layer M6 -location {0 150.016} -pin_size {0.384 0.032} -force_to_die_boundary
write_db $(FLOW_DIR)/check_flipped.odb
endef
export flip_bank

check-floorplan-bad: $(FLOW_DIR)/3_place.odb
	@echo "read_db $(FLOW_DIR)/3_place.odb" > $(FLOW_DIR)/flip_bank.tcl
	@echo "$$flip_bank" >> $(FLOW_DIR)/flip_bank.tcl
	@$(OPENROAD) $(FLOW_DIR)/flip_bank.tcl > /dev/null
	@if CHECK_DB=$(FLOW_DIR)/check_flipped.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    -log $(FLOW_DIR)/check_floorplan_bad.log > /dev/null; then \
	  echo "check_floorplan accepted a database with bank 5 flipped, a wider die, a moved keep-out and a moved pin"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log
	@for item in aspect keepout_placement bank outline_die pin_positions; do \
	  grep -q "^FAIL $$item" $(FLOW_DIR)/check_floorplan_bad.log \
	    || { echo "check_floorplan did not report $$item on the bad database"; exit 1; }; \
	done
	@echo "check_floorplan rejected the flipped bank, the die, the keep-out and the moved pin, as it must"

# CI: the flow through placement, then the floorplan check and its negative case
flow-ci: check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.log $(FLOW_DIR)/synth.v $(FLOW_DIR)/reports

# ---------------------------------------------------------------------------
# Physical flow, clock tree to GDS
#
# The same stage pattern on 4 threads, with each stage's peak memory noted
# beside its time. The stage's standard output goes to NAME.out line by line,
# so a long stage's progress can be read there; NAME.log is written in blocks.
# To run the stages on a copy of a placed database, put it in build/NAME and
# give make FLOW_DIR=build/NAME -o build/NAME/3_place.odb.
# ---------------------------------------------------------------------------

# Runs one OpenROAD script with a log of its own, with optional environment
# settings: $(call backend_stage,SCRIPT,LOG,SETTINGS). FLOW_DIR is passed
# on explicitly, because a private pattern value (the ECO's folder) is not
# exported to the recipe.
BACKEND_OPENROAD = QT_QPA_PLATFORM=offscreen timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit

define backend_stage
	@mkdir -p $(FLOW_DIR)
	@start=$$(date +%s); \
	$(3) FLOW_DIR=$(FLOW_DIR) /usr/bin/time -f "%M" -o $(FLOW_DIR)/$(2).memory env $(BACKEND_OPENROAD) $(1) -log $(FLOW_DIR)/$(2).log > $(FLOW_DIR)/$(2).out; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s $$(( $$(tail -1 $(FLOW_DIR)/$(2).memory) / 1024 )) MB" >> $(FLOW_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/$(2).log; exit $$status; fi
endef

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl $(FLOW_SETTINGS)
	$(call backend_stage,flow/cts.tcl,cts)

$(FLOW_DIR)/4_2_sram_clock.odb: $(FLOW_DIR)/4_1_tree.odb flow/sram_clock.tcl
	$(call backend_stage,flow/sram_clock.tcl,sram_clock)

# The stage fails when a register clock pin's slew is over the 60 ps that
# sign-off allows at TT; SS is reported beside it
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_2_sram_clock.odb flow/cts_repair.tcl scripts/clock_slew.tcl $(CONSTRAINTS)
	$(call backend_stage,flow/cts_repair.tcl,cts_repair)
	@CLOCK_DB=$@ CLOCK_CORNER=SS $(OPENROAD) scripts/clock_slew.tcl -log $(FLOW_DIR)/clock_slew_ss.log > /dev/null \
	  || { tail -8 $(FLOW_DIR)/clock_slew_ss.log; exit 1; }
	@CLOCK_DB=$@ CLOCK_CORNER=TT CLOCK_SLEW_LIMIT=60 $(OPENROAD) scripts/clock_slew.tcl -log $(FLOW_DIR)/clock_slew_tt.log > /dev/null \
	  || { tail -8 $(FLOW_DIR)/clock_slew_tt.log; exit 1; }
	@grep -h -A5 "^Register clock pins" $(FLOW_DIR)/clock_slew_ss.log $(FLOW_DIR)/clock_slew_tt.log

$(FLOW_DIR)/reports/clock_cts.rpt: $(FLOW_DIR)/4_cts.odb scripts/clock_report.tcl
	@CLOCK_DB=$(FLOW_DIR)/4_cts.odb CLOCK_REPORT=$@ $(OPENROAD) scripts/clock_report.tcl \
	  -log $(FLOW_DIR)/clock_cts.log > /dev/null || { tail -20 $(FLOW_DIR)/clock_cts.log; exit 1; }

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb flow/global_route.tcl
	$(call backend_stage,flow/global_route.tcl,global_route)

# Detailed routing, on 8 threads, is the longest stage
$(FLOW_DIR)/5_2_route.odb: private STAGE_TIMEOUT = 170m
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl
	$(call backend_stage,flow/detail_route.tcl,detail_route)

# Parasitics of the routed database, which the ECO stage times on
$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb flow/extract.tcl
	$(call backend_stage,flow/extract.tcl,extract_route,EXTRACT_DB=$< EXTRACT_SPEF=$@)

# Markers of the router's checker on the routed database, counted by rule,
# layer and the objects that they name (reports/route_markers.txt), then the
# drawn metal at each marker held to the technology LEF's spacing rules
# (reports/route_markers_drawn.txt), as in run record e03. MARKERS_GCELL=0.5
# checks again with the checker's own tiles moved. About 7 minutes and 7 GB
# on 4 threads.
MARKERS_GCELL ?=
MARKERS_NAME = route_markers$(if $(MARKERS_GCELL),_gcell$(MARKERS_GCELL))
MARKERS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MARKERS_CELL_LEFS = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: route-markers
route-markers: $(FLOW_DIR)/5_2_route.odb scripts/route_markers.tcl scripts/route_markers.py
	$(call backend_stage,scripts/route_markers.tcl,route_markers,MARKERS_DB=$< MARKERS_GCELL=$(MARKERS_GCELL))
	python3 scripts/route_markers.py $(FLOW_DIR)/reports/$(MARKERS_NAME).tsv $(FLOW_DIR)/reports/route_markers.def \
	  $(MARKERS_TECH_LEF) $(FLOW_DIR)/reports/$(MARKERS_NAME)_drawn.txt --cells $(MARKERS_CELL_LEFS) --check

# The same on the final database, after the ECO and the fill, in a folder of
# its own. About 7 minutes and 7 GB on 4 threads.
.PHONY: route-markers-final route-markers-bad
route-markers-final: $(FLOW_DIR)/6_final.odb scripts/route_markers.tcl scripts/route_markers.py
	$(call backend_stage,scripts/route_markers.tcl,route_markers_final,MARKERS_DB=$< MARKERS_DIR=$(FLOW_DIR)/reports/final_markers)
	python3 scripts/route_markers.py $(FLOW_DIR)/reports/final_markers/route_markers.tsv \
	  $(FLOW_DIR)/reports/final_markers/route_markers.def $(MARKERS_TECH_LEF) \
	  $(FLOW_DIR)/reports/final_markers/route_markers_drawn.txt --cells $(MARKERS_CELL_LEFS) --check

# A net's via enclosure 8 nm across and 18 nm below the corner of its own cell
# pin (19.7 nm against the 20 nm corner rule on M2), beside the same corner
# with the wire running on past it, as on release 1.1's net3592
route-markers-bad:
	@mkdir -p $(FLOW_DIR)/reports
	@if python3 scripts/route_markers.py tests/cases/route_markers_corner_bad.tsv tests/cases/route_markers_corner_bad.def \
	    $(MARKERS_TECH_LEF) $(FLOW_DIR)/reports/route_markers_bad.txt --cells $(MARKERS_CELL_LEFS) --check \
	    > $(FLOW_DIR)/route_markers_bad.log; then \
	  echo "route_markers accepted a corner 19.7 nm from the net's own pin"; exit 1; fi
	@grep "^FAIL route_markers: Corner Spacing M2 (1.2030, 0.4680) .* net:bad_corner: own pieces below the rule" \
	    $(FLOW_DIR)/route_markers_bad.log \
	  || { echo "route_markers did not report the corner of bad_corner"; exit 1; }
	@if grep -q "^FAIL route_markers: .*good_corner" $(FLOW_DIR)/route_markers_bad.log; then \
	  echo "route_markers rejected the corner of good_corner, whose wire runs on past it"; exit 1; fi
	@echo "route_markers rejected the corner 19.7 nm from the net's own pin, as it must"

# The ECO stage, on the routed database: tie split, clock pin buffers and
# repair, then a route of the changed nets alone, with every other wire held
# (run e01). Held M2 and M3 shapes near the routed nets are copied into
# obstructions for the route, so that the router checks corner spacing against
# them (run e04). After each route pass the router's checker runs in a session
# of its own on the tiles that the routed nets touch. Nets in the router's
# markers and in the checker's markers between two nets lose their wires and
# are routed in the next pass, up to ECO_PASSES passes, and the check after
# the last pass fails on any marker. On run r13's database the stage now
# needs two passes with nets to route, where it needed six (run e04). A pass
# with nothing to route takes a few seconds.
# ECO=0 takes the routed database to fill unchanged; ECO=1 (the default) puts
# the ECO stage between them.
ECO ?= 1
ECO_PASSES = 8
FILL_INPUT = $(if $(filter 1,$(ECO)),$(FLOW_DIR)/5_3_eco.odb,$(FLOW_DIR)/5_2_route.odb)

$(FLOW_DIR)/5_3_1_eco_repair.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef flow/eco.tcl $(CONSTRAINTS)
	$(call backend_stage,flow/eco.tcl,eco)

# $(call eco_pass,N,INPUT,OUTPUT,AGAIN,STEM,LOG): route pass N from INPUT,
# written to STEM_route_N.odb, then its check, which writes OUTPUT; their logs
# are LOG_route_N and LOG_check_N
define eco_pass
$(5)_route_$(1).odb: private STAGE_TIMEOUT = 60m
$(5)_route_$(1).odb: $(2) flow/eco_route.tcl
	$$(call backend_stage,flow/eco_route.tcl,$(6)_route_$(1),ECO_ROUTE_INPUT=$$< ECO_ROUTE_OUTPUT=$$@)

$(3): $(5)_route_$(1).odb flow/eco_check.tcl
	$$(call backend_stage,flow/eco_check.tcl,$(6)_check_$(1),ECO_CHECK_INPUT=$$< ECO_CHECK_OUTPUT=$$@ ECO_ROUTE_AGAIN=$(4))
endef
$(eval $(call eco_pass,1,$(FLOW_DIR)/5_3_1_eco_repair.odb,$(FLOW_DIR)/5_3_3_eco_check_1.odb,1,$(FLOW_DIR)/5_3_2_eco,eco))
$(foreach pass,$(wordlist 2,$(ECO_PASSES),1 2 3 4 5 6 7 8 9),$(eval $(call eco_pass,$(pass),$(FLOW_DIR)/5_3_3_eco_check_$(shell expr $(pass) - 1).odb,$(if $(filter $(pass),$(ECO_PASSES)),$(FLOW_DIR)/5_3_eco.odb,$(FLOW_DIR)/5_3_3_eco_check_$(pass).odb),$(if $(filter $(pass),$(ECO_PASSES)),0,1),$(FLOW_DIR)/5_3_2_eco,eco)))

# Timing of the ECO's result on its own extracted parasitics
$(FLOW_DIR)/5_3_eco.spef: $(FLOW_DIR)/5_3_eco.odb flow/extract.tcl
	$(call backend_stage,flow/extract.tcl,extract_eco,EXTRACT_DB=$< EXTRACT_SPEF=$@)

$(FLOW_DIR)/reports/eco_after.rpt: $(FLOW_DIR)/5_3_eco.spef flow/eco_timing.tcl $(CONSTRAINTS)
	$(call backend_stage,flow/eco_timing.tcl,eco_timing)

.PHONY: eco
eco: $(FLOW_DIR)/reports/eco_after.rpt

$(FLOW_DIR)/5_4_fill.odb: $(FILL_INPUT) flow/fill.tcl flow/fillers.tcl
	$(call backend_stage,flow/fill.tcl,fill,FILL_INPUT=$(FILL_INPUT))

# Database, DEF, netlist and GDS in one session
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_4_fill.odb flow/final.tcl flow/fillers.tcl
	$(call backend_stage,flow/final.tcl,final)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb

# SPEF and timing report of each corner, one session a corner
$(FLOW_DIR)/6_final.%.spef: $(FLOW_DIR)/6_final.odb
	$(call backend_stage,flow/final.tcl,final_$*,CORNER=$*)

# The final clock report is written even when a bank misses its offset, so
# that make final goes on; clock-final runs the same check and fails on a miss
$(FLOW_DIR)/reports/clock_final.rpt: $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef scripts/clock_report.tcl
	@CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_REPORT=$@ $(OPENROAD) scripts/clock_report.tcl \
	  -log $(FLOW_DIR)/clock_final.log > /dev/null || tail -20 $(FLOW_DIR)/clock_final.log; \
	test -s $@

# The same check must fail against a release 1.1 insertion 20 ps lower at SS
.PHONY: clock-final clock-final-bad pin-reference
clock-final-bad: $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef
	@reference=$$(awk '/^set release_insertion /{gsub(/[{}]/, ""); printf "slow %.1f fast %s", $$4 - 20, $$6}' flow/config.tcl); \
	if CLOCK_INSERTION_REFERENCE="$$reference" CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_REPORT=$(FLOW_DIR)/reports/clock_final_bad.rpt \
	    $(OPENROAD) scripts/clock_report.tcl -log $(FLOW_DIR)/clock_final_bad.log > /dev/null; then \
	  echo "clock_report accepted an insertion 20 ps from its reference ($$reference)"; exit 1; \
	fi
	@grep "insertion at slow: .*FAIL" $(FLOW_DIR)/reports/clock_final_bad.rpt
	@echo "clock_report rejected the insertion against a moved reference, as it must"

# Release 1.1's outline and pin boxes, which the floorplan places and its
# check holds every build to (make pin-reference RUN=r16 FLOW_DIR=...)
pin-reference: $(FLOW_DIR)/6_final.odb scripts/pin_reference.tcl scripts/layout_shapes.tcl
	@test -n "$(RUN)" || { echo "pin-reference: name the run, as in RUN=r16" >&2; exit 1; }
	CHECK_DB=$< RUN=$(RUN) PIN_REFERENCE=flow/release_1_1_pins.tsv $(OPENROAD) scripts/pin_reference.tcl

clock-final: $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef
	@CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_REPORT=$(FLOW_DIR)/reports/clock_final_check.rpt $(OPENROAD) \
	  scripts/clock_report.tcl -log $(FLOW_DIR)/clock_final_check.log > /dev/null \
	  || { tail -20 $(FLOW_DIR)/clock_final_check.log; exit 1; }

# Layout picture of the final database
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb flow/final_image.tcl flow/image.tcl
	$(call backend_stage,flow/final_image.tcl,final_image)

.PHONY: cts route final gds

cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/clock_cts.rpt
route: $(FLOW_DIR)/5_4_fill.odb
final: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef $(FLOW_DIR)/reports/clock_final.rpt \
  $(FLOW_DIR)/reports/final.png
gds: $(FLOW_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

.PHONY: bench mutants model early

# The testbench on the RTL, through the sign-off command
bench:
	signoff run signoff/blt.toml --only lock,design,bench -j 6 --out build/signoff_bench

mutants:
	signoff run signoff/blt.toml --only mutants -j 6 --out build/signoff_mutants

# Blit rate of independent blits at two and four lanes, outside sign-off
.PHONY: rate-bench
rate-bench:
	scripts/rate_bench.sh 2 build/rate_bench/lanes2
	scripts/rate_bench.sh 4 build/rate_bench/lanes4

# The bank clock gate assertion must stop the bench when the gate's enable
# comes a cycle late. The copy gets a second register on bank_clock_enable
# and the target passes only if the workload run fails on that assertion.
GATE_BAD_DIR = build/gate_check_bad
LATE_ENABLE = s/^\( *\)assign bank_clock_enable\[bank\] = enable_copy;/\1logic enable_late;\n\1always_ff @(posedge clk) enable_late <= enable_copy;\n\1assign bank_clock_enable[bank] = enable_late;/

.PHONY: gate-check-bad
gate-check-bad:
	@rm -rf $(GATE_BAD_DIR)
	@mkdir -p $(GATE_BAD_DIR)/project
	@tar --exclude=./build --exclude=./.git -cf - . | tar -C $(GATE_BAD_DIR)/project -xf -
	@sed -i '$(LATE_ENABLE)' $(GATE_BAD_DIR)/project/rtl/blt_arbiter.sv
	@test $$(grep -c "enable_late" $(GATE_BAD_DIR)/project/rtl/blt_arbiter.sv) -eq 3 \
	  || { echo "gate-check-bad: the bank enable register was not found in rtl/blt_arbiter.sv"; exit 1; }
	@if (cd $(GATE_BAD_DIR)/project && signoff run signoff/blt.toml --only bench -j 6 \
	    --out $(abspath $(GATE_BAD_DIR))/signoff) > $(GATE_BAD_DIR)/signoff.log 2>&1; then \
	  echo "the bench passed with the bank clock enable a cycle late"; exit 1; \
	fi
	@grep "fail run/test=workload: .*bank clock gate off during an access" $(GATE_BAD_DIR)/signoff.log \
	  || { grep "fail run/" $(GATE_BAD_DIR)/signoff.log; echo "the bench failed, but not on the bank clock gate assertion"; exit 1; }
	@echo "the bench rejected the late bank clock enable, as it must"

# Constraints and taps on the placed database
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/blt.toml --early $(FLOW_DIR)/3_place.odb -j 8

# The whole sign-off, outside CI: the design rebuilt from its sources to GDS
# and the hand-off views, the sign-off command, then the project's own checks
# on the final database. Every step runs even after a failure, and the target
# fails if any step did.
SIGNOFF_OUT ?= build/signoff/blt
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that later
# runs are held to
SIGNOFF_FLAGS ?=
FINAL_CHECKS = scan-flush scan-flush-bad reset-x reset-x-bad final-floorplan final-vt clock-final clock-final-bad shift-timing shift-timing-bad handoff-check handoff-check-bad handoff-check-hole-bad handoff-check-empty-bad lef-footprint lef-footprint-bad \
  output-drivers output-drivers-bad dangling-final dangling-bad gate-check-bad bank-clock-activity bank-clock-activity-bad

# The banks' clock pins in sign-off's power run. The activity comes from the
# workload run on the final netlist, and each gated bank clock must toggle in
# at most 34% of the clock's cycles, the gate duty up to which the power goal
# holds. The bad case drops one bank's clock pin from a copy of the activity.
.PHONY: bank-clock-activity bank-clock-activity-bad
bank-clock-activity:
	python3 scripts/bank_clock_activity.py $(SIGNOFF_OUT) --max-edges 0.34

bank-clock-activity-bad:
	@rm -rf $(FLOW_DIR)/activity_bad && mkdir -p $(FLOW_DIR)/activity_bad/activity
	@cp -r $(SIGNOFF_OUT)/power $(FLOW_DIR)/activity_bad/
	@grep -v 'g_bank\\\[5\\\]\.u_sram\.u_macro\.clk' $(SIGNOFF_OUT)/activity/activity.tcl \
	  > $(FLOW_DIR)/activity_bad/activity/activity.tcl
	@if python3 scripts/bank_clock_activity.py $(FLOW_DIR)/activity_bad > $(FLOW_DIR)/activity_bad.log; then \
	  echo "bank_clock_activity accepted a run without bank 5's clock pin"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_DIR)/activity_bad.log
	@echo "bank_clock_activity rejected the missing clock pin, as it must"

# The one layout is judged by blt (888.8 ps) and blt_1250 (800 ps). The two
# runs go one after the other, since each renews its own rows of
# runs/signoff.csv with --record. The project's checks follow, and the
# release runs come last, side by side, since they record nothing.
SIGNOFF_RELEASE_OUT ?= build/signoff_release
SIGNOFF_NAMES = blt blt_1250
.PHONY: signoff final-floorplan final-vt
signoff: final handoff
	@status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -j 8 --out build/signoff/$$name $(SIGNOFF_FLAGS) \
	    || { echo "make signoff: sign-off of $$name FAILED"; status=1; }; \
	done; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) -s $$check || { echo "make signoff: $$check FAILED"; status=1; }; \
	done; \
	mkdir -p $(SIGNOFF_RELEASE_OUT); \
	jobs=""; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml --release -j 7 --out $(SIGNOFF_RELEASE_OUT)/$$name > $(SIGNOFF_RELEASE_OUT)/$$name.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || { echo "make signoff: a release run FAILED"; status=1; }; done; \
	for name in $(SIGNOFF_NAMES); do tail -n 1 $(SIGNOFF_RELEASE_OUT)/$$name.log; done; \
	exit $$status

final-floorplan: $(FLOW_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl -log $(FLOW_DIR)/check_floorplan_final.log

final-vt: $(FLOW_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/vt_share.tcl

# Setup by pipeline stage on the final database at SS, extracted, at both
# grades' periods (a report: sign-off judges the slack)
.PHONY: final-stages
final-stages: $(FLOW_DIR)/6_final.slow.spef
	@mkdir -p $(FLOW_DIR)/reports
	for period in 800 888.8; do \
	  BLT_PERIOD_PS=$$period STAGE_REPORT=$(FLOW_DIR)/reports/final_stages_$$period.rpt \
	    $(OPENROAD) scripts/final_stages.tcl -log $(FLOW_DIR)/final_stages_$$period.log || exit 1; \
	done

# Every scan input and scan output timed for setup and hold in sign-off's
# shift mode at SS and FF, each path starting where the chain list says
.PHONY: shift-timing shift-timing-bad
shift-timing: $(NETLIST)
	python3 scripts/shift_timing.py $(SIGNOFF_OUT) $(NETLIST) --chains $(SCAN_CHAINS)

# The same check on a copy of the FF timing without one scan input's hold row
SHIFT_BAD_DIR = $(FLOW_DIR)/shift_timing_bad
shift-timing-bad: $(NETLIST)
	@rm -rf $(SHIFT_BAD_DIR)
	@mkdir -p $(SHIFT_BAD_DIR)/timing/shift/SS $(SHIFT_BAD_DIR)/timing/shift/FF
	@ln -s $(abspath $(SIGNOFF_OUT))/timing/shift/SS/sta.tsv $(SHIFT_BAD_DIR)/timing/shift/SS/sta.tsv
	@awk -F'\t' -v removed=$(SHIFT_BAD_DIR)/removed.txt \
	  '!done && $$1 == "slack" && $$2 == "min" && $$6 ~ /\/SI$$/ {done = 1; print $$6 > removed; next} {print}' \
	  $(SIGNOFF_OUT)/timing/shift/FF/sta.tsv > $(SHIFT_BAD_DIR)/timing/shift/FF/sta.tsv
	@test -s $(SHIFT_BAD_DIR)/removed.txt
	@if python3 scripts/shift_timing.py $(SHIFT_BAD_DIR) $(NETLIST) --chains $(SCAN_CHAINS) \
	    > $(SHIFT_BAD_DIR)/shift_timing.log; then \
	  echo "shift_timing accepted a scan input without its hold check"; exit 1; \
	fi
	@grep -F "FAIL shift_timing: FF: $$(cat $(SHIFT_BAD_DIR)/removed.txt): no hold check" $(SHIFT_BAD_DIR)/shift_timing.log
	@echo "shift_timing rejected the scan input without its hold check, as it must"

# Ordering models, outside CI (Debian package rumur)
MODEL_DIR := build/model
MODELS := ordering pipeline

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(MODELS); do \
	  rumur --deadlock-detection stuck --threads 2 -o $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  if timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: $$(grep "rules fired in" $(MODEL_DIR)/$$name.log | sed "s/^[[:space:]]*//")"; \
	  else grep -v "states explored" $(MODEL_DIR)/$$name.log | tail -40 >&2; \
	    echo "model $$name: FAILED, see $(MODEL_DIR)/$$name.log" >&2; exit 1; fi; \
	done

# SLVT share of the placed cells, and the same check seen to fail on a limit of 0%
.PHONY: check-vt check-vt-bad
check-vt: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/vt_share.tcl

check-vt-bad: $(FLOW_DIR)/3_place.odb
	@if SLVT_LIMIT=0 $(OPENROAD) scripts/vt_share.tcl; then \
	  echo "vt_share accepted a 0% limit"; exit 1; fi
	@echo "vt_share rejected a 0% limit, as it must"

# Every output port driven by a flop, with at most buffers and inverters
# between them, on the synthesized netlist. The bad case is a small netlist
# with a gated, a tied, a latched and an undriven output beside good ones.
.PHONY: output-drivers output-drivers-bad
output-drivers: $(FLOW_DIR)/synth.v
	$(OPENROAD) scripts/output_drivers.tcl -log $(FLOW_DIR)/output_drivers.log

output-drivers-bad:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_NETLIST=tests/cases/output_drivers_bad.v $(OPENROAD) scripts/output_drivers.tcl \
	    > $(FLOW_DIR)/output_drivers_bad.log; then \
	  echo "output_drivers accepted a netlist with outputs not driven by flops"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_DIR)/output_drivers_bad.log
	@for port in gated tied latched undriven; do \
	  grep -q "^FAIL output_drivers: $$port " $(FLOW_DIR)/output_drivers_bad.log \
	    || { echo "output_drivers did not report $$port"; exit 1; }; \
	done
	@if grep -q "^FAIL output_drivers: \(flop_\|cpl_token\)" $(FLOW_DIR)/output_drivers_bad.log; then \
	  echo "output_drivers rejected an output driven by a flop or a tied token bit"; exit 1; \
	fi
	@echo "output_drivers rejected the gated, tied, latched and undriven outputs, as it must"

# Cells that reach nothing, at placement and at the end. The negative case
# adds to the placed database an inverter with its output open, one on a net
# of its own, a chain of three inverters whose last output drives nothing, and
# a flop with its output open, fed by an inverter from a half adder whose sum
# is open. It passes only when the chain is reported at depth 3, every other
# added cell but the inverter and the half adder is reported as dangling, and
# the sum as an open output.
define unload_cells
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set input [[$$block findBTerm scan_en] getNet]
set open [odb::dbInst_create $$block $$inverter dangling_open]
[$$open findITerm A] connect $$input
set unloaded [odb::dbInst_create $$block $$inverter dangling_unloaded]
[$$unloaded findITerm A] connect $$input
[$$unloaded findITerm Y] connect [odb::dbNet_create $$block dangling_unloaded_y]
set net $$input
foreach stage {1 2 3} {
  set cell [odb::dbInst_create $$block $$inverter dangling_chain_$$stage]
  [$$cell findITerm A] connect $$net
  set net [odb::dbNet_create $$block dangling_chain_$${stage}_y]
  [$$cell findITerm Y] connect $$net
}
set half [odb::dbInst_create $$block [[ord::get_db] findMaster HAxp5_ASAP7_75t_L] dangling_half]
[$$half findITerm A] connect $$input
[$$half findITerm B] connect $$input
set net [odb::dbNet_create $$block dangling_half_con]
[$$half findITerm CON] connect $$net
set feed [odb::dbInst_create $$block $$inverter dangling_feed]
[$$feed findITerm A] connect $$net
set net [odb::dbNet_create $$block dangling_feed_y]
[$$feed findITerm Y] connect $$net
set flop [odb::dbInst_create $$block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] dangling_flop]
[$$flop findITerm D] connect $$net
[$$flop findITerm CLK] connect [[$$block findBTerm clk] getNet]
write_db $(FLOW_DIR)/check_dangling.odb
endef
export unload_cells

.PHONY: dangling-place dangling-final dangling-bad
dangling-place: $(FLOW_DIR)/3_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/dangling_cells.tcl -log $(FLOW_DIR)/dangling_place.log

dangling-final: $(FLOW_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/dangling_cells.tcl -log $(FLOW_DIR)/dangling_final.log

dangling-bad: $(FLOW_DIR)/3_place.odb
	@echo "read_db $(FLOW_DIR)/3_place.odb" > $(FLOW_DIR)/unload_cells.tcl
	@echo "$$unload_cells" >> $(FLOW_DIR)/unload_cells.tcl
	@$(OPENROAD) $(FLOW_DIR)/unload_cells.tcl > /dev/null
	@if CHECK_DB=$(FLOW_DIR)/check_dangling.odb $(OPENROAD) scripts/dangling_cells.tcl \
	    -log $(FLOW_DIR)/dangling_bad.log > /dev/null; then \
	  echo "dangling_cells accepted a database with unloaded cells"; exit 1; \
	fi
	@for name in dangling_open dangling_unloaded dangling_chain_1 dangling_chain_2 dangling_chain_3 dangling_flop; do \
	  grep "^Dangling $$name " $(FLOW_DIR)/dangling_bad.log \
	    || { echo "dangling_cells did not report $$name"; exit 1; }; \
	done
	@grep -q "^Dangling dangling_chain_1 .* level 3:" $(FLOW_DIR)/dangling_bad.log \
	  && grep -q "^Chain [0-9]*: depth 3, 3 cells" $(FLOW_DIR)/dangling_bad.log \
	  || { echo "dangling_cells did not report the chain of three at depth 3"; exit 1; }
	@grep "^Open output dangling_half (HAxp5_ASAP7_75t_L) SN: no net" $(FLOW_DIR)/dangling_bad.log \
	  || { echo "dangling_cells did not report the open sum of dangling_half"; exit 1; }
	@if grep -q "^Dangling dangling_\(feed\|half\) " $(FLOW_DIR)/dangling_bad.log; then \
	  echo "dangling_cells reported a cell that reaches a flop"; exit 1; fi
	@echo "dangling_cells rejected the unloaded cells, the chain of three and the open sum, as it must"

# ---------------------------------------------------------------------------
# Hand-off views
#
# The abstract, the physical netlist, the SDC and one timing model a corner
# are written from the final database and its extracted parasitics, and
# gathered with the GDS, netlist and SPEF in one folder for core integration.
# To work on a copy of a final database, put its 6_final files in
# build/NAME and give make FLOW_DIR=build/NAME -o build/NAME/6_final.odb.
# ---------------------------------------------------------------------------

HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_INPUTS = flow/handoff.tcl constraints/blt.sdc constraints/blt_scan.sdc constraints/blt_func.sdc $(FLOW_SETTINGS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,blt.gds blt.lef blt_ss.lib blt_ff.lib blt.v blt_physical.v \
  blt_ss.spef blt_ff.spef blt.sdc)
HANDOFF_CHECK = scripts/check_handoff.tcl scripts/layout_shapes.tcl scripts/check_gds.py scripts/handoff_timing.tcl

$(HANDOFF_DIR)/blt.lef: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef $(HANDOFF_INPUTS)
	$(call backend_stage,flow/handoff.tcl,handoff)

$(HANDOFF_DIR)/blt.sdc $(HANDOFF_DIR)/blt_physical.v: $(HANDOFF_DIR)/blt.lef

# Each model in a session of its own, from the SDC less its drivers
$(HANDOFF_DIR)/blt_ss.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef $(HANDOFF_DIR)/blt.sdc $(HANDOFF_INPUTS)
	$(call backend_stage,flow/handoff.tcl,handoff_slow,CORNER=slow)

$(HANDOFF_DIR)/blt_ff.lib: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.fast.spef $(HANDOFF_DIR)/blt.sdc $(HANDOFF_INPUTS)
	$(call backend_stage,flow/handoff.tcl,handoff_fast,CORNER=fast)

# Layout, logical netlist and parasitics are hard links to the flow's own
# files, the ones that sign-off and the gate-level checks read
$(HANDOFF_DIR)/blt.gds: $(FLOW_DIR)/6_final.gds
$(HANDOFF_DIR)/blt.v: $(FLOW_DIR)/6_final.v
$(HANDOFF_DIR)/blt_ss.spef: $(FLOW_DIR)/6_final.slow.spef
$(HANDOFF_DIR)/blt_ff.spef: $(FLOW_DIR)/6_final.fast.spef
$(HANDOFF_DIR)/blt.gds $(HANDOFF_DIR)/blt.v $(HANDOFF_DIR)/blt_ss.spef $(HANDOFF_DIR)/blt_ff.spef:
	@mkdir -p $(HANDOFF_DIR)
	ln -f $< $@

.PHONY: handoff handoff-check handoff-check-bad handoff-check-hole-bad handoff-check-empty-bad
handoff: $(HANDOFF_VIEWS)

# Every view read back: ports, outline, keep-out, netlists, SDC, and timing
# in OpenSTA at SS and FF
handoff-check: handoff
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) scripts/check_handoff.tcl -log $(FLOW_DIR)/handoff_check.log

# The abstract's outline and signal pins against release 1.1's table, so that
# either speed grade drops into the same place; the bad case moves one pin
.PHONY: lef-footprint lef-footprint-bad
lef-footprint: handoff
	python3 scripts/lef_footprint.py $(HANDOFF_DIR)/blt.lef flow/release_1_1_pins.tsv

lef-footprint-bad: handoff
	@sed 's/RECT  0 179.456 0.384 179.488 ;/RECT  0 179.520 0.384 179.552 ;/' $(HANDOFF_DIR)/blt.lef > $(FLOW_DIR)/lef_footprint_bad.lef
	@if cmp -s $(HANDOFF_DIR)/blt.lef $(FLOW_DIR)/lef_footprint_bad.lef; then \
	  echo "lef-footprint-bad: cmd_valid's pin box was not found in the abstract"; exit 1; fi
	@if python3 scripts/lef_footprint.py $(FLOW_DIR)/lef_footprint_bad.lef flow/release_1_1_pins.tsv \
	    > $(FLOW_DIR)/lef_footprint_bad.log; then \
	  echo "lef_footprint accepted an abstract with cmd_valid moved"; exit 1; fi
	@grep "^FAIL lef_footprint pins: .*cmd_valid" $(FLOW_DIR)/lef_footprint_bad.log
	@echo "lef_footprint rejected the moved pin, as it must"

# The bad-input targets run the check on hard links to the views, with one
# view replaced, and pass only when the check rejects it. The replaced view
# is unlinked before it is written, so that the real view stays as it is.
# $(call handoff_bad,FOLDER,VIEW)
define handoff_bad
	@rm -rf $(1) && mkdir -p $(1)
	@ln -f $(filter-out %/$(2),$(HANDOFF_VIEWS)) $(1)/
endef

# An SS model from which cmd_valid is deleted
handoff-check-bad: handoff $(HANDOFF_CHECK)
	$(call handoff_bad,$(FLOW_DIR)/handoff_bad,blt_ss.lib)
	@awk '$$0 == "    pin(\"cmd_valid\") {" {skip = 1} !skip {print} skip && $$0 == "    }" {skip = 0}' \
	  $(HANDOFF_DIR)/blt_ss.lib > $(FLOW_DIR)/handoff_bad/blt_ss.lib
	@if HANDOFF_DIR=$(FLOW_DIR)/handoff_bad $(OPENROAD) scripts/check_handoff.tcl \
	    -log $(FLOW_DIR)/handoff_check_bad.log > /dev/null; then \
	  echo "check_handoff accepted an SS model without cmd_valid"; exit 1; \
	fi
	@grep "^FAIL blt_ss_ports: .*(cmd_valid)" $(FLOW_DIR)/handoff_check_bad.log
	@grep "^FAIL blt_ss_lef: .*(cmd_valid)" $(FLOW_DIR)/handoff_check_bad.log
	@echo "check_handoff rejected the missing pin, as it must"

# An abstract obstructed over the monitor hole on M3
handoff-check-hole-bad: handoff $(HANDOFF_CHECK)
	$(call handoff_bad,$(FLOW_DIR)/handoff_hole_bad,blt.lef)
	@awk '/^  SIZE / {width = $$2; height = $$4} {print} $$0 == "  OBS" {print "    LAYER M3 ;"; \
	  print "     RECT  0 0 " width " " height " ;"}' $(HANDOFF_DIR)/blt.lef > $(FLOW_DIR)/handoff_hole_bad/blt.lef
	@if HANDOFF_DIR=$(FLOW_DIR)/handoff_hole_bad $(OPENROAD) scripts/check_handoff.tcl \
	    -log $(FLOW_DIR)/handoff_check_hole_bad.log > /dev/null; then \
	  echo "check_handoff accepted an abstract obstructed over the hole"; exit 1; \
	fi
	@grep "^FAIL keepout_open_M3: " $(FLOW_DIR)/handoff_check_hole_bad.log
	@test $$(grep -c "^FAIL" $(FLOW_DIR)/handoff_check_hole_bad.log) -eq 1
	@echo "check_handoff rejected the obstructed hole, as it must"

# An empty FF parasitics file
handoff-check-empty-bad: handoff $(HANDOFF_CHECK)
	$(call handoff_bad,$(FLOW_DIR)/handoff_empty_bad,blt_ff.spef)
	@touch $(FLOW_DIR)/handoff_empty_bad/blt_ff.spef
	@if HANDOFF_DIR=$(FLOW_DIR)/handoff_empty_bad $(OPENROAD) scripts/check_handoff.tcl \
	    -log $(FLOW_DIR)/handoff_check_empty_bad.log > /dev/null; then \
	  echo "check_handoff accepted an empty SPEF"; exit 1; \
	fi
	@grep "^FAIL input: .*blt_ff.spef is missing or empty" $(FLOW_DIR)/handoff_check_empty_bad.log
	@echo "check_handoff rejected the empty view, as it must"

# Pin, bank and keep-out tables of the integration notes, generated from the
# final database of the run named by RUN (make pin-table RUN=r11)
.PHONY: pin-table keepout-table
pin-table: $(FLOW_DIR)/6_final.odb scripts/pin_table.tcl
	@test -n "$(RUN)" || { echo "pin-table: name the run, as in RUN=r11" >&2; exit 1; }
	RUN=$(RUN) $(OPENROAD) scripts/pin_table.tcl -log $(FLOW_DIR)/pin_table.log

keepout-table: $(FLOW_DIR)/6_final.odb scripts/keepout_report.tcl scripts/layout_shapes.tcl
	@test -n "$(RUN)" || { echo "keepout-table: name the run, as in RUN=r11" >&2; exit 1; }
	RUN=$(RUN) $(OPENROAD) scripts/keepout_report.tcl -log $(FLOW_DIR)/keepout_report.log

# ---------------------------------------------------------------------------
# Gate-level checks: scan flush and four-state reset
#
# Both simulate a netlist with the kit's cell models in Icarus, outside CI.
# The bad-input targets pass only when the check rejects an edited copy of
# the netlist.

NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.csv
GATE_DIR ?= $(FLOW_DIR)/gate
GATE_STEP_LIMIT ?= 900
GATE_TIMEOUT ?= 30m

.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad

scan-flush: $(NETLIST)
	timeout $(GATE_TIMEOUT) tclsh scripts/scan_flush.tcl -netlist $(NETLIST) -chains $(SCAN_CHAINS) \
	  -out $(GATE_DIR)/scan_flush -limit $(GATE_STEP_LIMIT)

reset-x: $(NETLIST)
	timeout $(GATE_TIMEOUT) tclsh scripts/reset_x.tcl -netlist $(NETLIST) -out $(GATE_DIR)/reset_x \
	  -limit $(GATE_STEP_LIMIT)

# Two chains crossed, and scan_en changed 2 cycles before the first shift edge
# and after the last
scan-flush-bad: $(NETLIST)
	@mkdir -p $(GATE_DIR)/scan_flush_bad
	@if timeout $(GATE_TIMEOUT) tclsh scripts/scan_flush.tcl -netlist $(NETLIST) -chains $(SCAN_CHAINS) \
	    -out $(GATE_DIR)/scan_flush_bad -limit $(GATE_STEP_LIMIT) -swap 3:300,9:250 -wait 2 \
	    > $(GATE_DIR)/scan_flush_bad.log 2>&1; then \
	  echo "scan_flush accepted crossed chains and scan_en changed near a shift edge"; exit 1; \
	fi
	@grep "^FAIL chain 3:" $(GATE_DIR)/scan_flush_bad/scan_flush_tb.log
	@grep "^FAIL chain 9:" $(GATE_DIR)/scan_flush_bad/scan_flush_tb.log
	@test $$(grep -c "^PASS chain" $(GATE_DIR)/scan_flush_bad/scan_flush_tb.log) -eq 14
	@grep -m 1 "active clk edge .* after scan_en changed" $(GATE_DIR)/scan_flush_bad/scan_flush_tb.log
	@grep -m 1 "scan_en changed .* after an active clk edge" $(GATE_DIR)/scan_flush_bad/scan_flush_tb.log
	@echo "scan_flush rejected the crossed chains and the scan_en changes, as it must"

# The register behind cpl_valid holds its own unknown value
reset-x-bad: $(NETLIST)
	@mkdir -p $(GATE_DIR)/reset_x_bad
	@if timeout $(GATE_TIMEOUT) tclsh scripts/reset_x.tcl -netlist $(NETLIST) -out $(GATE_DIR)/reset_x_bad \
	    -limit $(GATE_STEP_LIMIT) -stuck cpl_valid > $(GATE_DIR)/reset_x_bad.log 2>&1; then \
	  echo "reset_x accepted an unknown cpl_valid"; exit 1; \
	fi
	@grep "^FAIL cpl_valid: unknown" $(GATE_DIR)/reset_x_bad/reset_x_tb.log
	@echo "reset_x rejected the unknown cpl_valid, as it must"
