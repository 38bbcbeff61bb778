# POWER BREAKDOWN
POWER_RUN ?= build/signoff/kauai_dsp
POWER_OUT ?= build/power
POWER_INPUTS := layout/final.odb parasitics/typ_1p20V_25C.spef activity/activity.tcl \
	power/power.tcl power/ports.sdc power/instances.tsv
POWER_FILES := instances.tsv pins.tsv breakdown.tsv banks.tsv rows.tsv unattributed.txt breakdown.txt

.PHONY: power-breakdown power-breakdown-faults

# A breakdown: $(1) is the run folder, $(2) the output folder.
define power_breakdown
	@for file in $(POWER_INPUTS); do \
		test -s $(1)/$$file || { echo "power-breakdown: $(1)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(2)
	@rm -f $(addprefix $(2)/,$(POWER_FILES))
	@echo "power-breakdown: scripts/power_breakdown.tcl on $(1) > $(2)/power.log"
	@POWER_RUN=$(abspath $(1)) POWER_OUT=$(abspath $(2)) \
		openroad -no_init -exit -threads 4 scripts/power_breakdown.tcl > $(2)/power.log 2>&1 \
		|| { tail -n 20 $(2)/power.log; exit 1; }
	@grep -q '^wrote ' $(2)/power.log || { tail -n 20 $(2)/power.log; exit 1; }
	@POWER_RUN=$(abspath $(1)) POWER_OUT=$(abspath $(2)) python3 scripts/power_breakdown.py
endef

power-breakdown:
	$(call power_breakdown,$(POWER_RUN),$(POWER_OUT))

# FAULTS
# Each faulty run folder links the real inputs and replaces the activity.
# The breakdown must stop on it with the expected message.
POWER_FAULTS := $(POWER_OUT)/faults

define power_fault
	@rm -rf $(POWER_FAULTS)/$(1)
	@mkdir -p $(POWER_FAULTS)/$(1)/run/activity
	@for folder in layout parasitics power; do \
		ln -s $(abspath $(POWER_RUN))/$$folder $(POWER_FAULTS)/$(1)/run/$$folder; \
	done
	$(2)
	@echo "power-breakdown-faults: $(1)"
	@if POWER_RUN=$(abspath $(POWER_FAULTS)/$(1)/run) POWER_OUT=$(abspath $(POWER_FAULTS)/$(1)/out) \
		openroad -no_init -exit -threads 4 scripts/power_breakdown.tcl > $(POWER_FAULTS)/$(1).log 2>&1 \
		&& grep -q '^wrote ' $(POWER_FAULTS)/$(1).log; then \
		echo "power-breakdown-faults: $(1) was not caught"; exit 1; \
	fi
	@grep -m1 '$(3)' $(POWER_FAULTS)/$(1).log || { echo "power-breakdown-faults: $(1) stopped without '$(3)'"; tail -n 5 $(POWER_FAULTS)/$(1).log; exit 1; }
endef

# An activity name that matches no pin is skipped by the activity file's own
# loop, so the pin would keep the default activity.
POWER_UNMATCHED := sed '0,/::so::activity(u_/s//::so::activity(no_such_u_/'

power-breakdown-faults:
	$(call power_fault,activity_missing,@true,activity/activity.tcl is missing)
	$(call power_fault,activity_unmatched,@$(POWER_UNMATCHED) $(POWER_RUN)/activity/activity.tcl \
		> $(POWER_FAULTS)/activity_unmatched/run/activity/activity.tcl,match no pin or port)
	@echo "power-breakdown-faults: 2 faults caught"
