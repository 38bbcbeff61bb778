# BACK END
# Clock tree, routing, fill and the hand-off views, keyed on content like the
# stages through placement. Every key starts from the placed database's key.
CTS_KEY := $(call key,$(REPAIR_TIMING_KEY),flow/cts.tcl)
REPAIR_POST_CTS_KEY := $(call key,$(CTS_KEY),flow/repair_post_cts.tcl)
GLOBAL_ROUTE_KEY := $(call key,$(REPAIR_POST_CTS_KEY),flow/global_route.tcl flow/buffer_chains.tcl)
DETAIL_ROUTE_KEY := $(call key,$(GLOBAL_ROUTE_KEY),flow/detail_route.tcl)
FILL_KEY := $(call key,$(DETAIL_ROUTE_KEY),flow/fill.tcl flow/metal_fill.tcl flow/fill_rules.json)
FINAL_KEY := $(call key,$(FILL_KEY),flow/final.tcl flow/scale_spef.py)
ECO_KEY := $(call key,$(FINAL_KEY),flow/eco.tcl)
ECO_EXTRACT_KEY := $(call key,$(ECO_KEY),flow/eco_extract.tcl)
ECO2_KEY := $(call key,$(ECO_EXTRACT_KEY),flow/eco2.tcl)
ECO_FINAL_KEY := $(call key,$(ECO2_KEY),flow/eco_final.tcl)
GDS_KEY := $(call key,$(ECO_FINAL_KEY),flow/gds.py flow/fill_front_end.py)
VIEWS_KEY := $(call key,$(ECO_FINAL_KEY),flow/views.tcl constraints/kauai_dsp_func.sdc constraints/kauai_dsp_shift.sdc)

VIEWS := build/views

# The own checks read the final database, GDS and extraction in FINAL, the
# base's by default and ECO 1's when its sign-off runs them.
FINAL ?= $(BUILD)
CHECKS_OUT ?= build

.PHONY: cts route final eco gds views signoff signoff-base check-size-faults picture-routed spares spares-check spares-placed density-report fill-margin port-cells \
	buffer-chains fill-timing fill-timing-faults

# CLOCK TREE
$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/repair_timing-$(REPAIR_TIMING_KEY)
	$(call stage,cts,4_1_cts)

cts: $(STAMPS)/repair_post_cts-$(REPAIR_POST_CTS_KEY)
$(STAMPS)/repair_post_cts-$(REPAIR_POST_CTS_KEY): $(STAMPS)/cts-$(CTS_KEY)
	$(call stage,repair_post_cts,4_2_repair)

# ROUTING
$(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY): $(STAMPS)/repair_post_cts-$(REPAIR_POST_CTS_KEY)
	$(call stage,global_route,5_1_global_route)

route: $(STAMPS)/detail_route-$(DETAIL_ROUTE_KEY)
$(STAMPS)/detail_route-$(DETAIL_ROUTE_KEY): $(STAMPS)/global_route-$(GLOBAL_ROUTE_KEY)
	$(call stage,detail_route,5_2_detail_route)

# FINISHING
$(STAMPS)/fill-$(FILL_KEY): $(STAMPS)/detail_route-$(DETAIL_ROUTE_KEY)
	$(call stage,fill,6_1_fill)

final: $(STAMPS)/final-$(FINAL_KEY)
$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/fill-$(FILL_KEY)
	$(call stage,final,6_final)

# ECO
# The last misses are repaired on the routed database against sign-off's
# corner parasitics, and only the nets that the repair touched are routed
# again, with the clock trunk. A second round repairs against the first
# round's own extraction, since the repair's estimate of the rerouted nets
# falls short of it. GDS, the views and sign-off take its result.
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/final-$(FINAL_KEY)
	$(call stage,eco,7_eco)

$(STAMPS)/eco_extract-$(ECO_EXTRACT_KEY): $(STAMPS)/eco-$(ECO_KEY)
	$(call stage,eco_extract,7_eco_final)

$(STAMPS)/eco2-$(ECO2_KEY): $(STAMPS)/eco_extract-$(ECO_EXTRACT_KEY)
	$(call stage,eco2,7_eco2)

eco: $(STAMPS)/eco_final-$(ECO_FINAL_KEY)
$(STAMPS)/eco_final-$(ECO_FINAL_KEY): $(STAMPS)/eco2-$(ECO2_KEY)
	$(call stage,eco_final,7_final)

# GDS
gds: $(STAMPS)/gds-$(GDS_KEY)
$(STAMPS)/gds-$(GDS_KEY): $(STAMPS)/eco_final-$(ECO_FINAL_KEY)
	@mkdir -p $(LOGS) $(STAMPS)
	@rm -f $(STAMPS)/gds-*
	@echo "gds: flow/gds.py > $(LOGS)/6_gds.log"
	@klayout -b -r flow/gds.py -rd def_file=$(BUILD)/7_final.def -rd gds_file=$(BUILD)/7_final.gds \
		> $(LOGS)/6_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_gds.log; exit 1; }
	@echo "gds: flow/fill_front_end.py > $(LOGS)/6_gds_fill.log"
	@klayout -b -r flow/fill_front_end.py -rd gds_file=$(BUILD)/7_final.gds \
		> $(LOGS)/6_gds_fill.log 2>&1 || { tail -n 20 $(LOGS)/6_gds_fill.log; exit 1; }
	@touch $@

# HAND-OFF VIEWS
# GDS, LEF, slow and fast Liberty, netlist, SPEF and the constraints of both
# modes, gathered in one folder, and ECO 1's in its subfolder eco1.
views: $(STAMPS)/views-$(VIEWS_KEY) $(STAMPS)/gds-$(GDS_KEY) eco1-views
	cp $(BUILD)/7_final.gds $(VIEWS)/kauai_dsp.gds

$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/eco_final-$(ECO_FINAL_KEY)
	@mkdir -p $(LOGS) $(STAMPS) $(VIEWS)
	@rm -f $(STAMPS)/views-*
	cp $(BUILD)/7_final.v $(VIEWS)/kauai_dsp.v
	cp $(BUILD)/7_final_slow.spef $(VIEWS)/kauai_dsp_slow.spef
	cp $(BUILD)/7_final_fast.spef $(VIEWS)/kauai_dsp_fast.spef
	cp constraints/kauai_dsp_func.sdc constraints/kauai_dsp_shift.sdc $(VIEWS)/
	@for corner in slow fast; do \
		echo "views: flow/views.tcl ($$corner) > $(LOGS)/6_views_$$corner.log"; \
		VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl \
			> $(LOGS)/6_views_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# SIGN-OFF
# Both levels are built first: the base, and ECO 1 on it. Sign-off then
# reads each final database, the two runs side by side, and each run takes
# about an hour, most of it DRC. Our own checks follow on the same database:
# floorplan, scan and slot targets, the scan shift through every chain, the
# four-state reset check, the read-back of the views, timing with the fill
# extracted, buffer chains, the density of the filled GDS, the outline and
# pins of both LEFs against release 1.4's, and every register within 200 um
# of a spare cluster. Misses stand in signoff/pending.
signoff: gds views eco1-gds
	$(MAKE) --no-print-directory -j2 signoff-base signoff-eco1

signoff-base:
	signoff run signoff/kauai_dsp.toml --out build/signoff/kauai_dsp
	CHECK_DB=$(BUILD)/7_final.odb $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-netlist NETCHECK_DB=$(BUILD)/7_final.odb
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory fill-timing
	$(MAKE) --no-print-directory buffer-chains
	$(MAKE) --no-print-directory density-report
	$(MAKE) --no-print-directory abstract-compare
	$(MAKE) --no-print-directory spares-check

# The size is judged on a routed database only, so its fault runs on the
# final one: a target of 25,000 cells must fail.
check-size-faults: gds
	@if CHECK_DB=$(BUILD)/7_final.odb CHECK_FAULT=cells=25000 \
			$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/fault_cells_25000.log 2>&1; then \
		echo "fault cells=25000 was not caught"; exit 1; \
	fi
	@grep -q '^FAIL size' $(LOGS)/fault_cells_25000.log || { echo "fault cells=25000 failed elsewhere"; tail -n 12 $(LOGS)/fault_cells_25000.log; exit 1; }
	@echo "fault cells=25000: $$(grep -m1 '^FAIL size' $(LOGS)/fault_cells_25000.log)"

# DENSITY
# The kit's density deck on the hand-off GDS. Every layer that the block
# fills must lie within its bounds, and TopMetal2 is reported only
# (scripts/density_report.py).
density-report: gds
	python3 scripts/density_report.py $(FINAL)/7_final.gds kauai_dsp $(CHECKS_OUT)/density 4

# FILL MARGIN
# Setup and hold of the final database with every wire capacitance raised by
# 0 to 20%, an estimate of what the chip's fill inside the outline may cost
# (scripts/fill_margin.tcl). A figure, not a pass: it fails only when a
# session stops or prints no result.
FILL_FACTORS := 1.00 1.02 1.05 1.10 1.20
fill-margin: eco
	@mkdir -p build/fill_margin
	@for factor in $(FILL_FACTORS); do \
		FILL_DB=$(BUILD)/7_final.odb FILL_SPEF=$(BUILD)/7_final.spef FILL_OUT=build/fill_margin \
			FILL_FACTOR=$$factor openroad -no_init -exit -threads 4 scripts/fill_margin.tcl \
			> build/fill_margin/factor_$$factor.log 2>&1 || { tail -n 20 build/fill_margin/factor_$$factor.log; exit 1; }; \
		grep '^FILL MARGIN' build/fill_margin/factor_$$factor.log || { echo "factor $$factor printed no result"; exit 1; }; \
	done

# PORT CELLS
# The cells behind the signal ports of the final database, for the antenna
# state of the pins in the integration notes.
port-cells: eco
	PORTS_DB=$(BUILD)/7_final.odb openroad -no_init -exit scripts/port_cells.tcl 2>&1 | grep -E '^(PORT CELLS|input )'

# ROUTED PICTURE
# The signal metals and TopMetal1 of the hand-off GDS, drawn by KLayout.
picture-routed: gds
	klayout -b -r flow/picture_routed.py -rd gds_file=$(BUILD)/7_final.gds \
		-rd png_file=runs/kauai_dsp_routed.png > $(LOGS)/picture_routed.log 2>&1

# SPARES
# The spare clusters of the base's final database, the distance from each
# register to the nearest one, and their picture in runs/. It fails when any
# register is over 200 um from every cluster.
spares: spares-check
	klayout -b -r flow/spares.py -rd boxes_file=$(BUILD)/spares.txt -rd png_file=runs/kauai_dsp_spares.png

# The distances alone, failing over 200 um, as one of the base's own checks.
spares-check: eco
	SPARES_DB=$(BUILD)/7_final.odb SPARES_DIR=$(BUILD) $(OPENROAD) flow/spares.tcl > $(LOGS)/spares.log 2>&1 \
		|| { tail -n 5 $(LOGS)/spares.log; exit 1; }
	@grep -E '^(spares|FAIL)' $(LOGS)/spares.log

# The same report on the placed database, before the clock tree, with no
# picture.
spares-placed: place
	@mkdir -p $(BUILD)/spares_placed
	SPARES_DB=$(BUILD)/3_7_place.odb SPARES_DIR=$(BUILD)/spares_placed $(OPENROAD) flow/spares.tcl \
		> $(LOGS)/spares_placed.log 2>&1 || { tail -n 5 $(LOGS)/spares_placed.log; exit 1; }
	@grep -E '^(spares|FAIL)' $(LOGS)/spares_placed.log

# BUFFER CHAINS
# Fails on any chain of three or more buffers in series that only adds delay
# (scripts/buffer_chains.tcl), timed with the final extraction.
CHAINS = $(CHECKS_OUT)/chains
buffer-chains: eco
	@mkdir -p $(CHAINS)
	CHAINS_DB=$(FINAL)/7_final.odb CHAINS_SPEF=$(FINAL)/7_final \
		openroad -no_init -exit -threads 4 scripts/buffer_chains.tcl > $(CHAINS)/chains.log 2>&1 \
		|| { grep -E '^([0-9]+ |BUFFER CHAINS|FAIL)' $(CHAINS)/chains.log; tail -n 5 $(CHAINS)/chains.log; exit 1; }
	@grep -E '^([0-9]+ |BUFFER CHAINS|PASS)' $(CHAINS)/chains.log

# FILL TIMING
# Sign-off's extraction passes over the fill, so setup and hold with fill are
# judged here on the final database with its fill extracted as grounded metal,
# in both modes (scripts/fill_timing.tcl). The fault run raises every
# capacitance by 20% and must fail on slack.
FILL_TIMING = $(CHECKS_OUT)/fill_timing
define fill_timing_run
	@mkdir -p $(FILL_TIMING)
	@for mode in func shift; do \
		echo "fill-timing: $$mode mode > $(FILL_TIMING)/$(1)_$$mode.log"; \
		FILL_TIMING_DB=$(FINAL)/7_final.odb FILL_TIMING_MODE=$$mode FILL_TIMING_OUT=$(FILL_TIMING)/$(1) \
			FILL_TIMING_SCALE=$(2) openroad -no_init -exit -threads 4 scripts/fill_timing.tcl \
			> $(FILL_TIMING)/$(1)_$$mode.log 2>&1 && echo pass > $(FILL_TIMING)/$(1)_$$mode.verdict \
			|| echo fail > $(FILL_TIMING)/$(1)_$$mode.verdict; \
		grep -E '^(FILL TIMING|PASS|FAIL)' $(FILL_TIMING)/$(1)_$$mode.log || tail -n 20 $(FILL_TIMING)/$(1)_$$mode.log; \
	done
	@rm -rf $(FILL_TIMING)/$(1)
endef

fill-timing: eco
	$(call fill_timing_run,filled,1.0)
	@grep -qx pass $(FILL_TIMING)/filled_func.verdict && grep -qx pass $(FILL_TIMING)/filled_shift.verdict

fill-timing-faults: eco
	$(call fill_timing_run,scaled,1.2)
	@grep -qx fail $(FILL_TIMING)/scaled_func.verdict || { echo "fault scaled was not caught"; exit 1; }
	@grep -q '^FAIL fill timing func: negative slack' $(FILL_TIMING)/scaled_func.log || { echo "fault scaled failed elsewhere"; exit 1; }
	@echo "fault scaled: $$(grep -m1 '^FILL TIMING func' $(FILL_TIMING)/scaled_func.log)"
