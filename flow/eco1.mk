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
	eco1-views base-cells signoff-eco1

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

# SIGN-OFF
# The command on ECO 1's configuration, then the same own checks as the
# base's on ECO 1's database, GDS and views.
signoff-eco1:
	signoff run signoff/kauai_dsp_eco1.toml --out build/signoff/kauai_dsp_eco1
	CHECK_DB=$(ECO1)/7_final.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-netlist NETCHECK_DB=$(ECO1)/7_final.odb NETCHECK=$(ECO1)/netcheck
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO1_VIEWS) VIEWS_CHECK=$(ECO1)/views_check
	$(MAKE) --no-print-directory fill-timing FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
	$(MAKE) --no-print-directory buffer-chains FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
	$(MAKE) --no-print-directory density-report FINAL=$(ECO1) CHECKS_OUT=$(ECO1)
