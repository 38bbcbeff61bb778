# ABSTRACT
# The chip has placed release 1.4's block, so every later LEF must keep its
# outline and pin shapes. scripts/lef_pins.py prints them from the base's and
# ECO 1's LEF, and each print must equal release 1.4's in
# runs/abstract_release_1_4.txt. ABSTRACT_LEF names other LEFs to compare
# instead, and the views are then not built.
ABSTRACT := build/abstract
ABSTRACT_REFERENCE := runs/abstract_release_1_4.txt

ifdef ABSTRACT_LEF
ABSTRACT_LEFS = $(ABSTRACT_LEF)
ABSTRACT_VIEWS :=
else
ABSTRACT_LEFS = $(VIEWS)/kauai_dsp.lef $(VIEWS)/eco1/kauai_dsp.lef
ABSTRACT_VIEWS := views
endif

.PHONY: abstract-compare abstract-compare-faults

# A run: $(1) is its folder and $(2) the LEFs. Every LEF is printed and
# compared whatever the verdict, which is left in a file.
define abstract_compare_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@grep -v '^#' $(ABSTRACT_REFERENCE) > $(1)/reference.txt
	@{ \
		verdict=pass; \
		for lef in $(2); do \
			print=$(1)/$$(echo $$lef | sed 's|^/||; s|[/.]|_|g').txt; \
			if ! python3 scripts/lef_pins.py $$lef > $$print; then \
				echo "FAIL abstract: $$lef was not read"; \
				verdict=fail; \
			elif diff -u --label "release 1.4" --label $$lef $(1)/reference.txt $$print > $$print.diff; then \
				echo "abstract: $$lef matches release 1.4, $$(grep -c '^pin .* direction' $$print) pins"; \
			else \
				cat $$print.diff; \
				echo "FAIL abstract: $$lef differs from release 1.4 in $$(grep -c '^[-+][a-z]' $$print.diff) lines"; \
				verdict=fail; \
			fi; \
		done; \
		echo $$verdict > $(1)/verdict; \
	} 2>&1 | tee $(1)/compare.log
endef

abstract-compare: $(ABSTRACT_VIEWS)
	$(call abstract_compare_run,$(ABSTRACT)/compare,$(ABSTRACT_LEFS))
	@grep -qx pass $(ABSTRACT)/compare/verdict

# FAULTS
# Copies of the first LEF under test: in_data[0] moved by one manufacturing
# grid step (5 nm), st_error removed, and a polygon added to clk_core. Each
# must fail, and with its own message.
ABSTRACT_FAULTS := $(ABSTRACT)/faults
ABSTRACT_SOURCE = $(firstword $(ABSTRACT_LEFS))

define abstract_fault_check
	@if cmp -s $(ABSTRACT_SOURCE) $(ABSTRACT_FAULTS)/$(1).lef; then \
		echo "fault $(1) was not made"; exit 1; \
	fi
	@grep -qx fail $(ABSTRACT_FAULTS)/$(1)/verdict || { echo "fault $(1) was not caught"; exit 1; }
	@grep -q '$(2)' $(ABSTRACT_FAULTS)/$(1)/compare.log || { echo "fault $(1) failed elsewhere"; exit 1; }
	@echo "fault $(1): $$(grep -m1 '^FAIL' $(ABSTRACT_FAULTS)/$(1)/compare.log)"
endef

abstract-compare-faults: $(ABSTRACT_VIEWS)
	@rm -rf $(ABSTRACT_FAULTS)
	@mkdir -p $(ABSTRACT_FAULTS)
	@awk 'function moved(value) { value = sprintf("%.3f", value + 0.005); sub(/0+$$/, "", value); sub(/\.$$/, "", value); return value } \
		$$1 == "PIN" { pin = $$2 } \
		pin == "in_data[0]" && $$1 == "RECT" && !done { $$2 = moved($$2); $$4 = moved($$4); done = 1 } \
		{ print }' $(ABSTRACT_SOURCE) > $(ABSTRACT_FAULTS)/moved_pin.lef
	@awk '$$1 == "PIN" && $$2 == "st_error" { skip = 1 } \
		!skip { print } \
		$$1 == "END" && $$2 == "st_error" { skip = 0 }' $(ABSTRACT_SOURCE) > $(ABSTRACT_FAULTS)/removed_pin.lef
	@awk '$$1 == "PIN" { pin = $$2 } \
		pin == "clk_core" && $$1 == "RECT" && !done { print "        POLYGON " $$2 " " $$3 " " $$2 " " $$5 " " $$4 " " $$5 " ;"; done = 1 } \
		{ print }' $(ABSTRACT_SOURCE) > $(ABSTRACT_FAULTS)/polygon.lef
	$(call abstract_compare_run,$(ABSTRACT_FAULTS)/moved_pin,$(ABSTRACT_FAULTS)/moved_pin.lef)
	$(call abstract_compare_run,$(ABSTRACT_FAULTS)/removed_pin,$(ABSTRACT_FAULTS)/removed_pin.lef)
	$(call abstract_compare_run,$(ABSTRACT_FAULTS)/polygon,$(ABSTRACT_FAULTS)/polygon.lef)
	$(call abstract_fault_check,moved_pin,^+pin in_data\[0\] port)
	$(call abstract_fault_check,removed_pin,^-pin st_error direction)
	$(call abstract_fault_check,polygon,^FAIL lef_pins: .*unexpected POLYGON in PORT of PIN clk_core)
