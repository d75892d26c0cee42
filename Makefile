SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TDF := build/tdf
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

.PHONY: FORCE ci synth floorplan global-place place check-floorplan test-check-floorplan synth-pair early ci-flow image clean-tdf

synth: $(TDF)/synth.v
floorplan: $(TDF)/floorplan.odb
global-place: $(TDF)/global_place.odb
place: $(TDF)/placed.odb
synth-pair: $(PAIR)/synth.v

$(TDF)/synth.sig: $(RTL_FILES) flow/common/synth.tcl flow/common/kit.tcl flow/tdf/setup.tcl FORCE
	@$(signature)

$(TDF)/floorplan.sig: flow/tdf/floorplan.tcl flow/tdf/eco.tcl flow/tdf/setup.tcl constraints/tdf_func.sdc FORCE
	@$(signature)

$(TDF)/place.sig: flow/tdf/global_place.tcl flow/tdf/detail_place.tcl FORCE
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

check-floorplan: $(TDF)/placed.odb
	DATABASE=$(TDF)/placed.odb LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan.log

$(PAIR)/synth.v: $(PAIR)/synth.sig
	mkdir -p $(PAIR)
	DESIGN=tdf_pair RTL_FILES="$(PAIR_RTL_FILES)" yosys -q -l $(PAIR)/synth.log -c flow/common/synth.tcl

early: $(TDF)/ci_place.odb $(PAIR)/synth.v
	signoff run signoff/tdf.toml --early $(TDF)/ci_place.odb
	signoff run signoff/tdf_pair.toml --early $(PAIR)/synth.v

# through a global placement without timing, then the floorplan checks on it
ci-flow: $(TDF)/ci_place.odb
	DATABASE=$(TDF)/ci_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan_ci.log

$(TDF)/ci_place.odb: $(TDF)/floorplan.odb $(TDF)/place.sig
	TIMING_DRIVEN=0 GLOBAL_PLACE_DB=$@ $(OPENROAD) flow/tdf/global_place.tcl 2>&1 | tee $(TDF)/ci_place.log

image: $(TDF)/placed.odb
	klayout -zz -r scripts/layout_image.py -rd def_file=$(TDF)/placed.def -rd out=runs/tdf_placed.png -rd width=360 -rd height=1400

clean-tdf:
	rm -rf $(TDF)/synth.v $(TDF)/*.odb $(TDF)/reports

# the floorplan check must fail on a deliberately damaged copy of the placed database
PLACED ?= $(TDF)/placed.odb

test-check-floorplan: $(PLACED)
	DATABASE=$(PLACED) DAMAGED=$(TDF)/damaged.odb $(OPENROAD) tests/cases/floorplan/damage.tcl
	! DATABASE=$(TDF)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TDF)/check_floorplan_damaged.log
	grep -q "^FAIL bank/" $(TDF)/check_floorplan_damaged.log
	grep -q "^FAIL side_pairs" $(TDF)/check_floorplan_damaged.log

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh
