# ECO 1
# irq is raised by st_overflow as well, made in metal only on the base's
# spare cells. The base is rebuilt by the stages above and must match the
# committed sum of its cells before anything is changed. The patches in eco/
# are applied to a copy of the checkout, which is synthesized with the
# unchanged script for equivalence and gives sign-off its RTL and bench.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_STAMPS := $(ECO1)/stamps
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := $(addprefix eco/eco1_irq_overflow/,rtl.patch spec.patch model.patch tb.patch)
ECO1_COPY := design.json rtl tb model tests doc flow constraints
BASE_CELLS := eco/base_cells.sha256

ECO1_SYNTH_KEY := $(call key,$(TOOLS_KEY),$(ECO1_PATCHES) design.json $(RTL_FILES) flow/config.mk)
ECO1_KEY := $(call key,$(ECO_FINAL_KEY),flow/eco1.tcl flow/eco1_route.tcl flow/eco1_wires.tcl $(BASE_CELLS))
ECO1_FINAL_KEY := $(call key,$(ECO1_KEY),flow/eco1_final.tcl flow/final.tcl flow/scale_spef.py)
ECO1_GDS_KEY := $(call key,$(ECO1_FINAL_KEY),flow/gds.py flow/fill_front_end.py)
ECO1_VIEWS_KEY := $(call key,$(ECO1_FINAL_KEY),flow/views.tcl constraints/kauai_dsp_func.sdc constraints/kauai_dsp_shift.sdc)
ECO1_VIEWS := $(VIEWS)/eco1

.PHONY: eco1-source eco1-synth eco1-base eco1-base-faults eco1-cone eco1-cone-faults eco1 eco1-gds \
	eco1-views base-cells eco1-nets eco1-nets-faults eco1-fill-margin eco1-fill-margin-faults \
	eco1-pins eco1-pins-faults signoff-eco1

# PATCHED COPY
eco1-source:
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE) $(ECO1_LOGS)
	cp -r $(ECO1_COPY) $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1-source: $$patch"; \
		patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO1_SOURCE)/model/gen_cases.py > $(ECO1_LOGS)/cases.log
	python3 scripts/eco1_design.py $(ECO1_SOURCE)/design.json $(ECO1)/design.json $(ECO1_SOURCE)

# RESYNTHESIS
eco1-synth: $(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY)
$(ECO1_STAMPS)/synth-$(ECO1_SYNTH_KEY): | eco1-source
	@mkdir -p $(ECO1_STAMPS) $(ECO1)/synth
	@rm -f $(ECO1_STAMPS)/synth-*
	@echo "eco1-synth: ORFS > $(ECO1_LOGS)/1_synth.log"
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO1_SOURCE)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO1)/orfs NUM_CORES=$(THREADS) clean_synth synth \
		> $(ECO1_LOGS)/1_synth.log 2>&1 || { tail -n 40 $(ECO1_LOGS)/1_synth.log; exit 1; }
	cp $(ECO1)/orfs/results/ihp-sg13g2/kauai_dsp/base/1_2_yosys.v $(ECO1)/synth/kauai_dsp.v
	@touch $@

# BASE CHECK
# The ECO is made only on the base that was ordered: the rebuilt base's
# cells must match the committed sum. make base-cells writes the sum.
base-cells: eco
	BASE_CELLS_DB=$(BUILD)/7_final.odb BASE_CELLS_WRITE=$(BASE_CELLS) \
		openroad -no_init -exit scripts/base_cells.tcl 2>&1 | grep '^BASE CELLS'

eco1-base: eco
	@mkdir -p $(ECO1_LOGS)
	@BASE_CELLS_DB=$(BUILD)/7_final.odb BASE_CELLS_CHECK=$(BASE_CELLS) \
		openroad -no_init -exit scripts/base_cells.tcl > $(ECO1_LOGS)/base_cells.log 2>&1 \
		|| { grep -E '^(BASE CELLS|FAIL)' $(ECO1_LOGS)/base_cells.log || tail -n 20 $(ECO1_LOGS)/base_cells.log; exit 1; }
	@grep -E '^(BASE CELLS|PASS)' $(ECO1_LOGS)/base_cells.log

# One cell of a copy of the base moved by one site must fail the check.
eco1-base-faults: eco
	@mkdir -p $(ECO1)/faults
	@BASE_CELLS_DB=$(BUILD)/7_final.odb BASE_CELLS_MOVED=$(ECO1)/faults/moved.odb \
		openroad -no_init -exit scripts/base_cells_fault.tcl > $(ECO1)/faults/moved.log 2>&1 \
		|| { tail -n 20 $(ECO1)/faults/moved.log; exit 1; }
	@grep '^fault:' $(ECO1)/faults/moved.log
	@if BASE_CELLS_DB=$(ECO1)/faults/moved.odb BASE_CELLS_CHECK=$(BASE_CELLS) \
			openroad -no_init -exit scripts/base_cells.tcl > $(ECO1)/faults/moved_check.log 2>&1; then \
		echo "fault moved was not caught"; exit 1; \
	fi
	@grep -q '^FAIL base cells' $(ECO1)/faults/moved_check.log || { echo "fault moved failed elsewhere"; exit 1; }
	@echo "fault moved: $$(grep -m1 '^FAIL base cells' $(ECO1)/faults/moved_check.log)"

# CONE CHECK
# The resynthesized irq D cone must equal the base's irq D cone ORed with
# the base's st_overflow D net (scripts/eco1_cone.py).
eco1-cone: synth eco1-synth
	python3 scripts/eco1_cone.py $(BUILD)/synth/kauai_dsp.v $(ECO1)/synth/kauai_dsp.v $(ECO1)/cone

# The base netlist against itself, which lacks the OR, must fail.
eco1-cone-faults: synth
	@if python3 scripts/eco1_cone.py $(BUILD)/synth/kauai_dsp.v $(BUILD)/synth/kauai_dsp.v $(ECO1)/cone_fault \
			> $(ECO1)/cone_fault.log 2>&1; then \
		echo "fault unchanged was not caught"; exit 1; \
	fi
	@grep -q '^FAIL eco1 cone' $(ECO1)/cone_fault.log || { echo "fault unchanged failed elsewhere"; tail -n 20 $(ECO1)/cone_fault.log; exit 1; }
	@echo "fault unchanged: $$(grep -m1 '^FAIL eco1 cone' $(ECO1)/cone_fault.log)"

# EDIT AND ROUTE
# flow/eco1.tcl reads the go/no-go figures on the base, takes the nearest
# free spare or2, rewires it and routes the touched nets in a scratch session
# (flow/eco1_route.tcl).
$(ECO1_STAMPS)/eco1-$(ECO1_KEY): $(STAMPS)/eco_final-$(ECO_FINAL_KEY) | eco1-base eco1-cone
	@mkdir -p $(ECO1_STAMPS) $(ECO1_LOGS)
	@rm -f $(ECO1_STAMPS)/eco1-*
	@echo "eco1: flow/eco1.tcl > $(ECO1_LOGS)/7_eco1.log"
	@$(OPENROAD) flow/eco1.tcl > $(ECO1_LOGS)/7_eco1.log 2>&1 || { tail -n 40 $(ECO1_LOGS)/7_eco1.log; exit 1; }
	@grep '^ECO1' $(ECO1_LOGS)/7_eco1.log
	@touch $@

eco1: $(ECO1_STAMPS)/eco1_final-$(ECO1_FINAL_KEY)
$(ECO1_STAMPS)/eco1_final-$(ECO1_FINAL_KEY): $(ECO1_STAMPS)/eco1-$(ECO1_KEY)
	@rm -f $(ECO1_STAMPS)/eco1_final-*
	@echo "eco1-final: flow/eco1_final.tcl > $(ECO1_LOGS)/7_final.log"
	@$(OPENROAD) flow/eco1_final.tcl > $(ECO1_LOGS)/7_final.log 2>&1 || { tail -n 40 $(ECO1_LOGS)/7_final.log; exit 1; }
	@touch $@

# GDS AND VIEWS
eco1-gds: $(ECO1_STAMPS)/gds-$(ECO1_GDS_KEY)
$(ECO1_STAMPS)/gds-$(ECO1_GDS_KEY): $(ECO1_STAMPS)/eco1_final-$(ECO1_FINAL_KEY)
	@rm -f $(ECO1_STAMPS)/gds-*
	@echo "eco1-gds: flow/gds.py > $(ECO1_LOGS)/7_gds.log"
	@klayout -b -r flow/gds.py -rd def_file=$(ECO1)/7_final.def -rd gds_file=$(ECO1)/7_final.gds \
		> $(ECO1_LOGS)/7_gds.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/7_gds.log; exit 1; }
	@klayout -b -r flow/fill_front_end.py -rd gds_file=$(ECO1)/7_final.gds \
		> $(ECO1_LOGS)/7_gds_fill.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/7_gds_fill.log; exit 1; }
	@touch $@

eco1-views: $(ECO1_STAMPS)/views-$(ECO1_VIEWS_KEY) $(ECO1_STAMPS)/gds-$(ECO1_GDS_KEY)
	cp $(ECO1)/7_final.gds $(ECO1_VIEWS)/kauai_dsp.gds

$(ECO1_STAMPS)/views-$(ECO1_VIEWS_KEY): $(ECO1_STAMPS)/eco1_final-$(ECO1_FINAL_KEY)
	@mkdir -p $(ECO1_VIEWS)
	@rm -f $(ECO1_STAMPS)/views-*
	cp $(ECO1)/7_final.v $(ECO1_VIEWS)/kauai_dsp.v
	cp $(ECO1)/7_final_slow.spef $(ECO1_VIEWS)/kauai_dsp_slow.spef
	cp $(ECO1)/7_final_fast.spef $(ECO1_VIEWS)/kauai_dsp_fast.spef
	cp constraints/kauai_dsp_func.sdc constraints/kauai_dsp_shift.sdc $(ECO1_VIEWS)/
	@for corner in slow fast; do \
		echo "eco1-views: flow/views.tcl ($$corner) > $(ECO1_LOGS)/7_views_$$corner.log"; \
		VIEWS_CORNER=$$corner VIEWS_DIR=$(ECO1_VIEWS) VIEWS_DB=$(ECO1)/7_final.odb VIEWS_SPEF_DIR=$(ECO1) \
			$(OPENROAD) flow/views.tcl > $(ECO1_LOGS)/7_views_$$corner.log 2>&1 \
			|| { tail -n 20 $(ECO1_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# NET COUNT
# The bound of sign-off's nets_rerouted in signoff/kauai_dsp_eco1.toml must
# equal the number of nets in the list that flow/eco1.tcl writes, the fill
# included. A list with one net too many must fail.
ECO1_NETS_LIST ?= $(ECO1)/eco1_nets.txt
ECO1_TOML := signoff/kauai_dsp_eco1.toml
define eco1_nets_check
	listed=$$(grep -c . $(1)) || { echo "FAIL eco1 nets: no list in $(1)"; exit 1; }; \
	bound=$$(awk '/^figure = "nets_rerouted"/ {found = 1} found && /^max = / {print $$3; exit}' $(ECO1_TOML)); \
	if [ -z "$$bound" ]; then echo "FAIL eco1 nets: no nets_rerouted bound in $(ECO1_TOML)"; exit 1; fi; \
	if [ "$$listed" -ne "$$bound" ]; then \
		echo "FAIL eco1 nets: $(1) lists $$listed nets, the nets_rerouted bound is $$bound"; exit 1; \
	fi; \
	echo "PASS eco1 nets: $$listed nets listed, bound $$bound"
endef

eco1-nets: eco1
	@cat $(ECO1_NETS_LIST)
	@$(call eco1_nets_check,$(ECO1_NETS_LIST))

eco1-nets-faults: eco1
	@mkdir -p $(ECO1)/faults
	@{ cat $(ECO1_NETS_LIST); printf 'u_status.irq_extra\tnet added for the fault run\n'; } > $(ECO1)/faults/nets_extra.txt
	@if ( $(call eco1_nets_check,$(ECO1)/faults/nets_extra.txt) ) > $(ECO1)/faults/nets_extra.log 2>&1; then \
		echo "fault extra net was not caught"; exit 1; \
	fi
	@grep -q '^FAIL eco1 nets' $(ECO1)/faults/nets_extra.log || { echo "fault extra net failed elsewhere"; exit 1; }
	@echo "fault extra net: $$(grep -m1 '^FAIL eco1 nets' $(ECO1)/faults/nets_extra.log)"

# FILL MARGIN
# make fill-margin on ECO 1's final database and extraction, with the same
# factors and script. A figure, not a pass. It fails when a session stops or
# prints no result, as on a missing extraction (the fault run).
ECO1_FILL_MARGIN := $(ECO1)/fill_margin
ECO1_FILL_SPEF ?= $(ECO1)/7_final.spef
define eco1_fill_margin_run
	@mkdir -p $(ECO1_FILL_MARGIN)
	@for factor in $(FILL_FACTORS); do \
		FILL_DB=$(ECO1)/7_final.odb FILL_SPEF=$(1) FILL_OUT=$(ECO1_FILL_MARGIN) \
			FILL_FACTOR=$$factor openroad -no_init -exit -threads 4 scripts/fill_margin.tcl \
			> $(ECO1_FILL_MARGIN)/$(2)$$factor.log 2>&1 || { tail -n 3 $(ECO1_FILL_MARGIN)/$(2)$$factor.log; exit 1; }; \
		grep '^FILL MARGIN' $(ECO1_FILL_MARGIN)/$(2)$$factor.log || { echo "factor $$factor printed no result"; exit 1; }; \
	done
endef

eco1-fill-margin: eco1
	$(call eco1_fill_margin_run,$(ECO1_FILL_SPEF),factor_)

eco1-fill-margin-faults: eco1
	@if $(MAKE) --no-print-directory eco1-fill-margin ECO1_FILL_SPEF=$(ECO1)/faults/missing.spef \
			FILL_FACTORS=1.00 > $(ECO1)/faults/fill_margin_missing.log 2>&1; then \
		echo "fault missing extraction was not caught"; exit 1; \
	fi
	@grep -q 'missing.spef is missing' $(ECO1)/faults/fill_margin_missing.log \
		|| { echo "fault missing extraction failed elsewhere"; tail -n 5 $(ECO1)/faults/fill_margin_missing.log; exit 1; }
	@echo "fault missing extraction: $$(grep -m1 'missing.spef is missing' $(ECO1)/faults/fill_margin_missing.log)"

# D PINS
# Setup slack with fill at the irq and st_overflow D pins of the base and of
# ECO 1, with the fill extracted as grounded metal (scripts/eco1_pins.tcl),
# in build/eco1/pins/report.txt. ECO 1's pins must keep the go/no-go bar of
# 0.05 ns. The fault run raises every capacitance of ECO 1 by 50%.
ECO1_PINS := $(ECO1)/pins
ECO1_PINS_BAR := 0.05
define eco1_pins_run
	@mkdir -p $(ECO1_PINS)
	@PINS_DB=$(2) PINS_LABEL=$(1) PINS_OUT=$(ECO1_PINS) $(3) \
		openroad -no_init -exit -threads 4 scripts/eco1_pins.tcl > $(ECO1_PINS)/$(1).log 2>&1 \
		&& echo pass > $(ECO1_PINS)/$(1).verdict || echo fail > $(ECO1_PINS)/$(1).verdict
	@grep -E '^(ECO1 PINS|FAIL)' $(ECO1_PINS)/$(1).log || tail -n 20 $(ECO1_PINS)/$(1).log
endef

eco1-pins: eco eco1
	$(call eco1_pins_run,base,$(BUILD)/7_final.odb,)
	$(call eco1_pins_run,eco1,$(ECO1)/7_final.odb,PINS_BAR=$(ECO1_PINS_BAR))
	@grep -qx pass $(ECO1_PINS)/base.verdict && grep -qx pass $(ECO1_PINS)/eco1.verdict
	@cat $(ECO1_PINS)/base.txt $(ECO1_PINS)/eco1.txt > $(ECO1_PINS)/report.txt
	@echo "PASS eco1 pins: $(ECO1_PINS)/report.txt"

eco1-pins-faults: eco1
	$(call eco1_pins_run,scaled,$(ECO1)/7_final.odb,PINS_BAR=$(ECO1_PINS_BAR) PINS_SCALE=1.5)
	@grep -qx fail $(ECO1_PINS)/scaled.verdict || { echo "fault scaled was not caught"; exit 1; }
	@grep -q '^FAIL eco1 pins' $(ECO1_PINS)/scaled.log || { echo "fault scaled failed elsewhere"; exit 1; }
	@echo "fault scaled: $$(grep -m1 '^FAIL eco1 pins' $(ECO1_PINS)/scaled.log)"

# SIGN-OFF
# The command on ECO 1's configuration, then the same own checks as the
# base's on ECO 1's database, GDS and views, and ECO 1's own: the net count,
# the D pins and the fill margin.
signoff-eco1:
	signoff run signoff/kauai_dsp_eco1.toml --out build/signoff/kauai_dsp_eco1
	CHECK_DB=$(ECO1)/7_final.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-netlist NETCHECK_DB=$(ECO1)/7_final.odb NETCHECK=$(ECO1)/netcheck
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO1_VIEWS) VIEWS_CHECK=$(ECO1)/views_check
	$(MAKE) --no-print-directory fill-timing FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
	$(MAKE) --no-print-directory buffer-chains FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
	$(MAKE) --no-print-directory density-report FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
	$(MAKE) --no-print-directory eco1-nets
	$(MAKE) --no-print-directory eco1-pins
	$(MAKE) --no-print-directory eco1-fill-margin
