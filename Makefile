SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TDF := build/tdf
VIEWS := $(TDF)/views
KIT := $(FLOW_HOME)/platforms/asap7
PAIR := build/tdf_pair
OPENROAD := openroad -no_init -exit
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES ?= $(call design_files,designs/tdf.json)
PAIR_RTL_FILES ?= $(call design_files,design.json)

# a stage reruns when the content of its inputs changes, not their dates: each
# stage depends on a signature file that is rewritten only when the checksum of
# its inputs differs from the last one
signature = mkdir -p $(dir $@) && md5sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE eco ci check-east-mutant test-check-east-mutant prove-mutants test-prove-mutants prove-store-mutant test-prove-store-mutant check-store-records test-check-store-records check-store-records-a-odd check-store-scramble test-check-store-scramble handoff test-handoff check-modes test-check-modes check-pair-views test-check-pair-views check-pair-ir test-check-pair-ir early-views check-flat-pair check-liberty test-check-flat-pair test-check-liberty signoff signoff-tdf signoff-pair check-bumps own-checks scan-shift test-scan-shift check-reset check-reset-final check-slvt check-clock-insertion test-check-reset test-check-slvt test-check-clock-insertion synth floorplan global-place place clock global-route route gds views tdf pair check-floorplan test-check-floorplan synth-pair early ci-flow image image-routed clean-tdf

synth: $(TDF)/synth.v
floorplan: $(TDF)/floorplan.odb
global-place: $(TDF)/global_place.odb
place: $(TDF)/placed.odb
clock: $(TDF)/clock.odb
global-route: $(TDF)/global_route.odb
route: $(TDF)/route/final.odb
gds: $(TDF)/final.gds
views: $(VIEWS)/tdf.lef $(VIEWS)/tdf_SS.lib $(VIEWS)/tdf_TT.lib $(VIEWS)/tdf_FF.lib $(VIEWS)/tdf_SS_early.lib $(VIEWS)/tdf_TT_early.lib $(VIEWS)/tdf_FF_early.lib $(VIEWS)/tdf_func.sdc $(VIEWS)/tdf_shift.sdc
tdf: gds views
synth-pair: $(PAIR)/synth.v
pair: $(PAIR)/final.gds

$(TDF)/synth.sig: $(RTL_FILES) flow/common/synth.tcl flow/common/kit.tcl flow/tdf/setup.tcl FORCE
	@$(signature)

$(TDF)/floorplan.sig: flow/tdf/floorplan.tcl flow/tdf/eco.tcl flow/tdf/setup.tcl constraints/tdf_func.sdc FORCE
	@$(signature)

$(TDF)/place.sig: flow/tdf/global_place.tcl flow/tdf/scan_stitch.tcl flow/tdf/detail_place.tcl FORCE
	@$(signature)

$(TDF)/clock.sig: flow/tdf/clock.tcl flow/tdf/backend.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(TDF)/route.sig: flow/tdf/global_route.tcl flow/tdf/detail_route.tcl flow/tdf/backend.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(TDF)/eco.sig: flow/tdf/routed_eco.tcl flow/tdf/backend.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(TDF)/swap.sig: flow/tdf/final_swap.tcl flow/tdf/backend.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(TDF)/hold.sig: flow/tdf/final_hold.tcl flow/tdf/backend.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(TDF)/views.sig: flow/tdf/views.tcl flow/tdf/abstract.tcl constraints/tdf_func.sdc constraints/tdf_shift.sdc FORCE
	@$(signature)

$(PAIR)/synth.sig: $(PAIR_RTL_FILES) flow/common/synth.tcl flow/common/kit.tcl flow/tdf_pair/setup.tcl FORCE
	@$(signature)

$(TDF)/synth.v: $(TDF)/synth.sig
	mkdir -p $(TDF)
	DESIGN=tdf RTL_FILES="$(RTL_FILES)" yosys -q -l $(TDF)/synth.log -c flow/common/synth.tcl

$(TDF)/floorplan.odb: $(TDF)/synth.v $(TDF)/floorplan.sig
	$(OPENROAD) flow/tdf/floorplan.tcl 2>&1 | tee $(TDF)/floorplan.log

$(TDF)/global_place.odb: $(TDF)/floorplan.odb $(TDF)/place.sig
	$(OPENROAD) flow/tdf/global_place.tcl 2>&1 | tee $(TDF)/global_place.log

$(TDF)/placed.odb: $(TDF)/global_place.odb $(TDF)/place.sig
	$(OPENROAD) flow/tdf/detail_place.tcl 2>&1 | tee $(TDF)/detail_place.log

$(TDF)/clock.odb: $(TDF)/placed.odb $(TDF)/clock.sig
	$(OPENROAD) flow/tdf/clock.tcl 2>&1 | tee $(TDF)/clock.log

$(TDF)/global_route.odb: $(TDF)/clock.odb $(TDF)/route.sig
	$(OPENROAD) flow/tdf/global_route.tcl 2>&1 | tee $(TDF)/global_route.log

$(TDF)/route/final.odb: $(TDF)/global_route.odb $(TDF)/route.sig
	mkdir -p $(TDF)/route
	$(OPENROAD) flow/tdf/detail_route.tcl 2>&1 | tee $(TDF)/detail_route.log

# ECO on the routed block, then threshold swaps and clock sink moves on its result,
# then hold buffers on that, which give the block's final database and hand-off
eco: $(TDF)/final.odb

$(TDF)/eco/final.odb: $(TDF)/route/final.odb $(TDF)/eco.sig
	mkdir -p $(REPORTS) $(TDF)/eco
	$(OPENROAD) flow/tdf/routed_eco.tcl 2>&1 | tee $(TDF)/routed_eco.log

$(TDF)/swap/final.odb: $(TDF)/eco/final.odb $(TDF)/swap.sig
	mkdir -p $(TDF)/swap
	$(OPENROAD) flow/tdf/final_swap.tcl 2>&1 | tee $(TDF)/final_swap.log

$(TDF)/final.odb: $(TDF)/swap/final.odb $(TDF)/hold.sig
	$(OPENROAD) flow/tdf/final_hold.tcl 2>&1 | tee $(TDF)/final_hold.log

# stream out with the kit's cell layouts; the banks have no layout in the kit
$(TDF)/klayout.lyt: $(TDF)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(TDF) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(KIT)/lef/fakeram_256x64.lef

# the kit's bank model has a LEF but no layout, so its cells stay empty in the GDS
$(TDF)/final.gds: $(TDF)/final.odb $(TDF)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tdf -rd in_def=$(TDF)/final.def \
	  -rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TDF)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TDF)/gds.log

# hand-off set, every file from the final database
handoff: $(TDF)/final.gds views
	bash scripts/handoff.sh $(TDF) $(VIEWS) build/handoff

# the hand-off must refuse a view written from another database
test-handoff: $(TDF)/final.gds views
	python3 tests/cases/handoff/stale_view.py $(VIEWS) $(TDF)/stale_views
	! bash scripts/handoff.sh $(TDF) $(TDF)/stale_views $(TDF)/stale_handoff > $(TDF)/stale_handoff.log 2>&1
	grep -q '^FAIL .*liberty_SS.log was not written from' $(TDF)/stale_handoff.log

# views for the level above
$(VIEWS)/tdf.lef: $(TDF)/final.odb $(TDF)/views.sig
	mkdir -p $(VIEWS)
	$(OPENROAD) flow/tdf/abstract.tcl 2>&1 | tee $(VIEWS)/abstract.log

$(VIEWS)/tdf_func_views.sdc: constraints/tdf_func.sdc
	mkdir -p $(VIEWS)
	sed -e 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' -e '/^set_load /d' \
	  -e 's/^set_case_analysis 0 \[get_ports scan_en\]$$/# scan_en is left free, so that the scan outputs, gated by it, keep their arcs/' $< > $@
	grep -q 'all_inputs -no_clocks' $@
	grep -q '^# scan_en is left free' $@

$(VIEWS)/tdf_%.lib: $(TDF)/final.odb $(VIEWS)/tdf_func_views.sdc $(TDF)/views.sig
	CORNER=$* $(OPENROAD) flow/tdf/views.tcl 2>&1 | tee $(VIEWS)/liberty_$*.log

# early views: the late view with the delay tables written from minimum-capacitance
# copies of the kit, for the level above's min analysis (read_liberty -min)
$(VIEWS)/tdf_%_early.lib: $(VIEWS)/tdf_%.lib flow/common/min_cap_liberty.py flow/tdf/early_view.py
	CORNER=$* EARLY=1 $(OPENROAD) flow/tdf/views.tcl 2>&1 | tee $(VIEWS)/liberty_$*_early.log
	python3 flow/tdf/early_view.py $< $(VIEWS)/tdf_$*_early_delays.lib $@ tdf_$*_early

# placement views of the block, for the early check of the level above in CI
early-views: $(TDF)/ci_place.odb $(VIEWS)/tdf_func_views.sdc
	rm -f $(VIEWS)/tdf.lef $(VIEWS)/tdf_SS.lib $(VIEWS)/tdf_TT.lib $(VIEWS)/tdf_FF.lib
	DATABASE=$< $(OPENROAD) flow/tdf/abstract.tcl > $(VIEWS)/abstract_early.log 2>&1
	for corner in SS TT FF; do \
	  CORNER=$$corner DATABASE=$< $(OPENROAD) flow/tdf/views.tcl > $(VIEWS)/liberty_early_$$corner.log 2>&1 & \
	done; wait
	test -s $(VIEWS)/tdf.lef && test -s $(VIEWS)/tdf_SS.lib && test -s $(VIEWS)/tdf_TT.lib && test -s $(VIEWS)/tdf_FF.lib

$(VIEWS)/tdf_%.sdc: constraints/tdf_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

check-floorplan: $(TDF)/placed.odb
	DATABASE=$(TDF)/placed.odb LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan.log

$(PAIR)/synth.v: $(PAIR)/synth.sig
	mkdir -p $(PAIR)
	DESIGN=tdf_pair RTL_FILES="$(PAIR_RTL_FILES)" yosys -q -l $(PAIR)/synth.log -c flow/common/synth.tcl

$(PAIR)/floorplan.sig: flow/tdf_pair/floorplan.tcl flow/tdf_pair/setup.tcl constraints/tdf_pair_func.sdc FORCE
	@$(signature)

$(PAIR)/route.sig: flow/tdf_pair/route.tcl flow/common/timing.tcl FORCE
	@$(signature)

$(PAIR)/floorplan.odb: $(PAIR)/synth.v $(VIEWS)/tdf.lef $(VIEWS)/tdf_SS.lib $(PAIR)/floorplan.sig
	$(OPENROAD) flow/tdf_pair/floorplan.tcl 2>&1 | tee $(PAIR)/floorplan.log

$(PAIR)/final.odb: $(PAIR)/floorplan.odb $(VIEWS)/tdf_SS.lib $(VIEWS)/tdf_FF.lib $(PAIR)/route.sig
	$(OPENROAD) flow/tdf_pair/route.tcl 2>&1 | tee $(PAIR)/route.log

$(PAIR)/klayout.lyt: $(PAIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(PAIR) \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(VIEWS)/tdf.lef

$(PAIR)/final.gds: $(PAIR)/final.odb $(PAIR)/klayout.lyt $(TDF)/final.gds
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tdf_pair -rd in_def=$(PAIR)/final.def \
	  -rd in_files="$(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TDF)/final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PAIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PAIR)/gds.log

# the feed points in signoff/tdf_pair.toml must be those that the pair's grid gives
check-bumps: $(PAIR)/floorplan.odb
	DATABASE=$< $(OPENROAD) scripts/bump_sources.tcl | sed -n '/^\[power\]/,$$p' > $(PAIR)/bumps.toml
	test "$$(grep -c -F -x -f $(PAIR)/bumps.toml signoff/tdf_pair.toml)" -eq 3

early: $(TDF)/ci_place.odb $(PAIR)/synth.v early-views
	signoff run signoff/tdf.toml --early $(TDF)/ci_place.odb
	signoff run signoff/tdf_pair.toml --early $(PAIR)/synth.v

# through a global placement without timing, then the floorplan checks on it
ci-flow: $(TDF)/ci_place.odb
	DATABASE=$(TDF)/ci_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan_ci.log

$(TDF)/ci_place.odb: $(TDF)/floorplan.odb $(TDF)/place.sig
	TIMING_DRIVEN=0 GLOBAL_PLACE_DB=$@ $(OPENROAD) flow/tdf/global_place.tcl 2>&1 | tee $(TDF)/ci_place.log

image: $(TDF)/placed.odb
	klayout -zz -r scripts/unit_map.py -rd def_file=$(TDF)/placed.def -rd out=runs/tdf_units.png -rd width_px=220 -rd height_px=880

image-routed: $(TDF)/final.odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(TDF)/final.def -rd out=runs/tdf_routed.png \
	  -rd width=300 -rd height=1200 -rd layers="M3:#6090d0,M4:#4080c0,M5:#40a060,M6:#d09030,M7:#c04040"

clean-tdf:
	rm -rf $(TDF)/synth.v $(TDF)/*.odb $(TDF)/route $(TDF)/eco $(TDF)/reports

# the floorplan check must fail on a deliberately damaged copy of the placed database
PLACED ?= $(TDF)/placed.odb

test-check-floorplan: $(PLACED)
	DATABASE=$(PLACED) DAMAGED=$(TDF)/damaged.odb $(OPENROAD) tests/cases/floorplan/damage.tcl
	! DATABASE=$(TDF)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan_damaged.log
	grep -q "^FAIL bank/" $(TDF)/check_floorplan_damaged.log
	grep -q "^FAIL side_pairs" $(TDF)/check_floorplan_damaged.log
	grep -q "^FAIL side_pairs.*mv_out_data\[6\] on M4 over the column" $(TDF)/check_floorplan_damaged.log

# own checks on the routed block; each writes a report under build/tdf/reports
REPORTS := $(TDF)/reports
own-checks: check-reset-final check-slvt check-clock-insertion check-modes scan-shift check-liberty check-flat-pair check-pair-views

# flat timing of the pair, and the block's Liberty views against its flat timing
check-flat-pair: $(PAIR)/final.odb $(TDF)/final.odb
	REPORT_DIR=$(PAIR)/reports sta -no_init -exit scripts/flat_timing_pair.tcl

# every register clocked and timed in both modes
check-modes: $(TDF)/final.odb
	DATABASE=$< SPEF=$(TDF)/final.spef REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/mode_coverage.tcl

test-check-modes: $(TDF)/final.odb
	python3 tests/cases/mode_coverage/held_scan_en.py constraints/tdf_shift.sdc $(TDF)/shift_held.sdc
	! DATABASE=$< SPEF=$(TDF)/final.spef SHIFT_SDC=$(TDF)/shift_held.sdc REPORT_DIR=$(REPORTS)/modes_held $(OPENROAD) scripts/mode_coverage.tcl
	grep -q '^FAIL shift SS reach' $(REPORTS)/modes_held/mode_coverage.txt

check-liberty: views $(VIEWS)/tdf_func_views.sdc
	REPORT_DIR=$(REPORTS) sta -no_init -exit scripts/liberty_vs_flat.tcl

test-check-flat-pair: $(PAIR)/final.odb $(TDF)/final.odb
	python3 tests/cases/flat_timing_pair/slow_abutment.py $(PAIR) $(PAIR)/slow_abutment
	! REPORT_DIR=$(PAIR)/reports/flat_slow_abutment PAIR_DIR=$(PAIR)/slow_abutment MODES=func CORNERS=SS sta -no_init -exit scripts/flat_timing_pair.tcl
	grep -q '^FAIL func SS crossing setup' $(PAIR)/reports/flat_slow_abutment/flat_timing_pair.txt

# the pair on the block's Liberty views, with port delays from each instance's mean register arrival
check-pair-views: $(PAIR)/final.odb views check-clock-insertion
	sta -no_init -exit scripts/pair_on_views.tcl

test-check-pair-views: $(PAIR)/final.odb $(VIEWS)/tdf_SS.lib $(VIEWS)/tdf_SS_early.lib
	python3 tests/cases/pair_on_views/short_chain_arc.py $(VIEWS) $(PAIR)/short_chain_views SS
	! REPORT_DIR=$(PAIR)/reports/views_short_chain VIEW_DIR=$(PAIR)/short_chain_views MODES=func CORNERS=SS sta -no_init -exit scripts/pair_on_views.tcl
	grep -q '^FAIL func SS chain hold' $(PAIR)/reports/views_short_chain/pair_on_views.txt

# static drop of the pair's own grid from the bumps to the instances' M7 pins, with
# each instance's current spread as the block's last sign-off run spreads it
BLOCK_SIGNOFF ?= build/signoff/tdf

check-pair-ir: $(PAIR)/final.odb
	PAIR_DEF=$(PAIR)/final.def BLOCK_VIEWS=$(VIEWS) BLOCK_SIGNOFF=$(BLOCK_SIGNOFF) REPORT_DIR=$(PAIR)/reports \
	  python3 scripts/pair_ir.py

# one bump left on VSS must read far beyond the limit
test-check-pair-ir: $(PAIR)/final.odb
	python3 tests/cases/pair_ir/one_bump.py signoff/tdf_pair.toml $(PAIR)/pair_ir_one_bump.toml VSS
	! PAIR_DEF=$(PAIR)/final.def BLOCK_VIEWS=$(VIEWS) BLOCK_SIGNOFF=$(BLOCK_SIGNOFF) BUMPS=$(PAIR)/pair_ir_one_bump.toml \
	  REPORT_DIR=$(PAIR)/reports/pair_ir_one_bump python3 scripts/pair_ir.py
	grep -Eq '^FAIL VSS pair [0-9.]+ mV [0-9]{2,}\.[0-9]+ % ' $(PAIR)/reports/pair_ir_one_bump/pair_ir.txt

# the edited arc must be the one that fails, since other arcs may fail on good views too
test-check-liberty: $(VIEWS)/tdf_SS.lib $(VIEWS)/tdf_SS_early.lib $(VIEWS)/tdf_func_views.sdc
	python3 tests/cases/liberty_vs_flat/shift_arc.py $(VIEWS) $(VIEWS)/shifted SS
	! REPORT_DIR=$(REPORTS)/liberty_shifted VIEW_DIR=$(VIEWS)/shifted CORNERS=SS sta -no_init -exit scripts/liberty_vs_flat.tcl
	grep -Eq '^  costs_tvalid +setup +core_clk +rise +rise .* over$$' $(REPORTS)/liberty_shifted/liberty_vs_flat.txt

# scan shift through every chain, on a netlist and the chain file of the same run
SCAN_NETLIST ?= $(TDF)/final.v
SCAN_CHAINS ?= $(TDF)/scan_chains.txt

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(REPORTS)/scan_shift.txt --work $(REPORTS)/scan_shift

test-scan-shift: $(SCAN_NETLIST)
	python3 tests/cases/scan/break_chain.py cut $(SCAN_NETLIST) $(SCAN_CHAINS) $(TDF)/scan_cut.v
	python3 scripts/scan_shift.py $(TDF)/scan_cut.v $(SCAN_CHAINS) $(REPORTS)/scan_shift_cut.txt --work $(REPORTS)/scan_shift_cut; test $$? -eq 1
	grep -Eq '^ +0 .* FAIL$$' $(REPORTS)/scan_shift_cut.txt
	python3 tests/cases/scan/break_chain.py swap $(SCAN_CHAINS) $(TDF)/scan_chains_swapped.txt
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(TDF)/scan_chains_swapped.txt $(REPORTS)/scan_shift_swap.txt --work $(REPORTS)/scan_shift_swap; test $$? -eq 1
	grep -Eq '^ +0 .* FAIL$$' $(REPORTS)/scan_shift_swap.txt

# the hold stage writes the final netlist beside its database
$(TDF)/final.v: $(TDF)/final.odb
	test -s $@

$(TDF)/ci_place.v: $(TDF)/ci_place.odb
	DATABASE=$< NETLIST=$@ $(OPENROAD) flow/common/write_netlist.tcl

check-reset: $(TDF)/synth.v
	bash scripts/reset_four_state.sh $< $(REPORTS)/reset_synth

check-reset-final: $(TDF)/final.odb
	bash scripts/reset_four_state.sh $(TDF)/final.v $(REPORTS)/reset_final

check-slvt: $(TDF)/final.odb
	DATABASE=$< REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/slvt_share.tcl

check-clock-insertion: $(TDF)/final.odb
	DATABASE=$< SPEF_DIR=$(TDF) REPORT_DIR=$(REPORTS) $(OPENROAD) scripts/clock_insertion.tcl

# each own check must fail once on a deliberately bad input
test-check-reset: $(TDF)/synth.v
	python3 tests/cases/reset_four_state/break_reset.py $< $(TDF)/reset_broken.v
	! bash scripts/reset_four_state.sh $(TDF)/reset_broken.v $(REPORTS)/reset_broken
	grep -Eq '^FAIL +results_tvalid ' $(REPORTS)/reset_broken/reset_four_state.txt

test-check-slvt: $(PLACED)
	DATABASE=$< DAMAGED=$(TDF)/slvt_damaged.odb $(OPENROAD) tests/cases/slvt_share/to_slvt.tcl
	! DATABASE=$(TDF)/slvt_damaged.odb REPORT_DIR=$(REPORTS)/slvt_damaged $(OPENROAD) scripts/slvt_share.tcl
	grep -q '^FAIL slvt_share' $(REPORTS)/slvt_damaged/slvt_share.txt

test-check-clock-insertion: $(PLACED)
	! DATABASE=$< REPORT_DIR=$(REPORTS)/clock_placed $(OPENROAD) scripts/clock_insertion.tcl
	grep -q '^FAIL SS insertion' $(REPORTS)/clock_placed/clock_insertion.txt

# both levels from a clean checkout to GDS, then sign-off and the own checks;
# make -k goes on past a failing part
SIGNOFF_JOBS ?= 8
# a deciding run records its figures in runs/signoff.csv: make signoff SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=

# the pair's drop reads the block's sign-off run, which each run empties first
signoff: signoff-tdf signoff-pair own-checks check-bumps
	$(MAKE) check-pair-ir

signoff-tdf: $(TDF)/final.gds $(VIEWS)/tdf_TT.lib
	signoff run signoff/tdf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tdf

signoff-pair: $(PAIR)/final.gds signoff-tdf
	signoff run signoff/tdf_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tdf_pair

# a survivor of the pair's mutation check, bit 2 of lane 0's slot mark in the warp
# unit, is proved to change no output; the same mask on lane 1 must be found
prove-mutants:
	bash scripts/prove_warp_mutant.sh 0 build/mutant_proof/lane0

test-prove-mutants:
	bash scripts/prove_warp_mutant.sh 1 build/mutant_proof/lane1; test $$? -eq 1

# a_odd of the prior-store writer stuck at 0, from reset on; stage a writing odd rows
# alone must be found, and an unchanged copy proved
prove-store-mutant:
	bash scripts/prove_store_mutant.sh a_odd build/mutant_proof/a_odd

test-prove-store-mutant:
	bash scripts/prove_store_mutant.sh a_odd_inverted build/mutant_proof/a_odd_inverted; test $$? -eq 1
	bash scripts/prove_store_mutant.sh none build/mutant_proof/none

# every bench run with a checker of the prior store's capture: each record of a valid
# read comes from a bank read in the cycle before, or has zero weight
check-store-records:
	bash scripts/check_store_records.sh build/store_records/rtl

# a store that skips the repeated read of a frozen capture must fail the checker itself
test-check-store-records:
	mkdir -p build/store_records
	python3 tests/cases/store_records/store_copy.py rtl/tdf_prior_store.sv repeat build/store_records/repeat.sv
	STORE_RUNS='+test=stalls +seed=1' bash scripts/check_store_records.sh build/store_records/repeat build/store_records/repeat.sv; test $$? -eq 1
	grep -Eq '^test=stalls,seed=1 +[A-Z]+ +[1-9][0-9]* +[0-9]+ +[1-9][0-9]* .* FAIL$$' build/store_records/repeat/store_records.txt

# the same runs with the writer's a_odd stuck at 0
check-store-records-a-odd:
	mkdir -p build/store_records
	python3 tests/cases/store_records/store_copy.py rtl/tdf_prior_store.sv a_odd build/store_records/a_odd.sv
	bash scripts/check_store_records.sh build/store_records/a_odd build/store_records/a_odd.sv

# captures made without a valid read filled with random bits, which no bench run may notice
check-store-scramble:
	STORE_SCRAMBLE=1 bash scripts/check_store_records.sh build/store_scramble/rtl

# the same filling of captures that do have a valid read must fail the bench
test-check-store-scramble:
	STORE_SCRAMBLE=valid STORE_RUNS='+test=workload' bash scripts/check_store_records.sh build/store_scramble/valid; test $$? -eq 1
	grep -Eq '^test=workload +FAIL +PASS +[0-9]+ +([1-9][0-9]*) +[01] +\1 +\1 +FAIL$$' build/store_scramble/valid/store_scramble.txt

# bit 1 of committed_entered_popped inverted in u_east's packer, with u_west unchanged,
# against every pair bench run and stalls seeds 1 to 10; the unchanged pair must pass
# and the same bit in u_west must be caught
check-east-mutant:
	bash scripts/east_mutant.sh build/east_mutant/bit1

# a mask that changes nothing must survive, and an unknown mutation cannot run
test-check-east-mutant:
	bash scripts/east_mutant.sh build/east_mutant/none none; test $$? -eq 1
	bash scripts/east_mutant.sh build/east_mutant/unknown bit9; test $$? -eq 2

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh
