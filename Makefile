SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS)
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/kauai_dsp/base
ORFS_REPORTS := $(BUILD)/orfs/reports/ihp-sg13g2/kauai_dsp/base

# STAGE KEYS
# A stage reruns when the content of its own inputs or the key of the stage
# before it changes. File dates play no part, so a fresh checkout rebuilds
# nothing that an earlier build of the same content already made.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
key = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

TOOLS_KEY := $(shell { yosys -V; openroad -version; echo $(FLOW_HOME) $(PDK_ROOT); } 2>&1 | sha256sum | cut -c1-16)
SYNTH_KEY := $(call key,$(TOOLS_KEY),design.json $(RTL_FILES) flow/config.mk)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY),constraints/kauai_dsp_func.sdc flow/load.tcl flow/floorplan.tcl flow/pins.tcl runs/abstract_release_1_4.txt)
SCAN_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan.tcl)
PDN_KEY := $(call key,$(SCAN_KEY),flow/pdn.tcl)
SLICES_KEY := $(call key,$(PDN_KEY),flow/slices.tcl)
IO_PLACE_KEY := $(call key,$(SLICES_KEY),flow/io_place.tcl)
SCAN_STITCH_KEY := $(call key,$(IO_PLACE_KEY),flow/scan_stitch.tcl)
GLOBAL_PLACE_KEY := $(call key,$(SCAN_STITCH_KEY),flow/global_place.tcl)
RESIZE_KEY := $(call key,$(GLOBAL_PLACE_KEY),flow/resize.tcl)
DETAIL_PLACE_KEY := $(call key,$(RESIZE_KEY),flow/detail_place.tcl)
REPAIR_TIMING_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/repair_timing.tcl)

# A stage recipe: drop the stage's old stamp, run its script into a log, and
# stamp the new key once the database is written.
define stage
	@mkdir -p $(LOGS) $(STAMPS)
	@rm -f $(STAMPS)/$(1)-*
	@echo "$(1): flow/$(1).tcl > $(LOGS)/$(2).log"
	@$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
	@touch $@
endef

.PHONY: ci synth floorplan scan pdn slices global-place place ci-flow \
	check-flow check-floorplan check-floorplan-faults picture clean-flow

# SYNTHESIS
synth: $(STAMPS)/synth-$(SYNTH_KEY)
$(STAMPS)/synth-$(SYNTH_KEY):
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(LOGS) $(STAMPS) $(BUILD)/reports $(BUILD)/synth
	@rm -f $(STAMPS)/synth-*
	@$(ORFS) clean_synth > /dev/null
	@echo "synth: ORFS > $(LOGS)/1_synth.log"
	@$(ORFS) synth > $(LOGS)/1_synth.log 2>&1 || { tail -n 40 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/kauai_dsp.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	@touch $@

# FLOORPLAN
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	$(call stage,floorplan,2_1_floorplan)

scan: $(STAMPS)/scan-$(SCAN_KEY)
$(STAMPS)/scan-$(SCAN_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(call stage,scan,2_2_scan)

pdn: $(STAMPS)/pdn-$(PDN_KEY)
$(STAMPS)/pdn-$(PDN_KEY): $(STAMPS)/scan-$(SCAN_KEY)
	$(call stage,pdn,2_3_pdn)

# PLACEMENT
slices: $(STAMPS)/slices-$(SLICES_KEY)
$(STAMPS)/slices-$(SLICES_KEY): $(STAMPS)/pdn-$(PDN_KEY)
	$(call stage,slices,3_1_slices)

$(STAMPS)/io_place-$(IO_PLACE_KEY): $(STAMPS)/slices-$(SLICES_KEY)
	$(call stage,io_place,3_2_io_place)

$(STAMPS)/scan_stitch-$(SCAN_STITCH_KEY): $(STAMPS)/io_place-$(IO_PLACE_KEY)
	$(call stage,scan_stitch,3_3_scan_stitch)

global-place: $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
$(STAMPS)/global_place-$(GLOBAL_PLACE_KEY): $(STAMPS)/scan_stitch-$(SCAN_STITCH_KEY)
	$(call stage,global_place,3_4_global_place)

$(STAMPS)/resize-$(RESIZE_KEY): $(STAMPS)/global_place-$(GLOBAL_PLACE_KEY)
	$(call stage,resize,3_5_resize)

$(STAMPS)/detail_place-$(DETAIL_PLACE_KEY): $(STAMPS)/resize-$(RESIZE_KEY)
	$(call stage,detail_place,3_6_detail_place)

place: $(STAMPS)/repair_timing-$(REPAIR_TIMING_KEY)
$(STAMPS)/repair_timing-$(REPAIR_TIMING_KEY): $(STAMPS)/detail_place-$(DETAIL_PLACE_KEY)
	$(call stage,repair_timing,3_7_place)

# CI
# The bench, coverage, mutants and the design checks first, then ECO 1's
# bench on its patched copy, then the flow through global placement with its
# own checks, then sign-off's early checks on the result.
ci:
	signoff run signoff/kauai_dsp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/kauai_dsp_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1
	$(MAKE) --no-print-directory check-fetch-hold
	$(MAKE) --no-print-directory check-reset
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/kauai_dsp.toml --early $(BUILD)/3_4_global_place.odb

# CHECKS
# CI runs the flow through global placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, then holds the result to the floorplan targets.
ci-flow: check-flow
	CHECK_DB=$(BUILD)/3_4_global_place.odb $(OPENROAD) flow/check_floorplan.tcl

check-flow: global-place
	CHECK_DB=$(BUILD)/3_4_global_place.odb CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl
	CHECK_DB=$(BUILD)/3_4_global_place.odb CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl

check-floorplan: place
	CHECK_DB=$(BUILD)/3_7_place.odb $(OPENROAD) flow/check_floorplan.tcl

# Each floorplan check once with a wrong target or input, which must fail.
check-floorplan-faults: global-place
	@for fault in utilization=70 pin_halo=30 in_edge=top north_orient=MX \
			max_signal_layer=Metal4 database=$(BUILD)/2_1_floorplan.odb \
			slot_shift=6 chain_spread=0 database=$(BUILD)/missing.odb; do \
		if CHECK_DB=$(BUILD)/3_4_global_place.odb CHECK_FAULT=$$fault \
				$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/fault_$${fault//[\/=]/_}.log 2>&1; then \
			echo "fault $$fault was not caught"; exit 1; \
		fi; \
		echo "fault $$fault: $$(grep -m1 '^FAIL' $(LOGS)/fault_$${fault//[\/=]/_}.log)"; \
	done

# LAYOUT PICTURE
# OpenROAD's save_image writes nothing on this machine, so the outlines are
# dumped from the database and drawn by KLayout.
picture: place
	$(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -b -r flow/picture.py >> $(LOGS)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

include flow/checks.mk
include flow/backend.mk
include flow/views.mk
include flow/eco1.mk
include flow/hold.mk
include flow/reset.mk
include flow/power.mk
include flow/abstract.mk
include flow/clock_table.mk
