# VIEW READ-BACK
# The LEF and the Liberty of each corner are read back into a wrapper around
# the block, one corner a session, and the port figures are set against the
# budgets of the integration notes. Neither target builds the views.
VIEWS_DIR ?= $(VIEWS)
VIEWS_CHECK ?= build/views_check
VIEWS_CHECK_OPENROAD := openroad -no_init -exit -threads 4

.PHONY: views-check views-check-faults

# A run: $(1) is its folder, $(2) the views and $(3) a budget fault. Both
# corners run and print their tables, and each leaves its verdict in a file.
define views_check_run
	@rm -rf $(VIEWS_CHECK)/$(1)
	@mkdir -p $(VIEWS_CHECK)/$(1)
	@for corner in slow fast; do \
		echo "views-check: $$corner corner of $(2) > $(VIEWS_CHECK)/$(1)/$$corner.log"; \
		if VIEWS_DIR=$(2) VIEWS_CHECK=$(VIEWS_CHECK)/$(1) VIEWS_CORNER=$$corner VIEWS_FAULT=$(3) \
				$(VIEWS_CHECK_OPENROAD) flow/views_check.tcl > $(VIEWS_CHECK)/$(1)/$$corner.log 2>&1; then \
			echo pass > $(VIEWS_CHECK)/$(1)/$$corner.verdict; \
		else \
			echo fail > $(VIEWS_CHECK)/$(1)/$$corner.verdict; \
		fi; \
		if [ -s $(VIEWS_CHECK)/$(1)/views_check_$$corner.txt ]; then \
			cat $(VIEWS_CHECK)/$(1)/views_check_$$corner.txt; \
		else \
			tail -n 20 $(VIEWS_CHECK)/$(1)/$$corner.log; \
		fi; \
	done
endef

views-check:
	$(call views_check_run,views,$(VIEWS_DIR),)
	@grep -qx pass $(VIEWS_CHECK)/views/slow.verdict && grep -qx pass $(VIEWS_CHECK)/views/fast.verdict

# One view missing (the fast Liberty), and the status outputs given 8.0 ns
# of the 8.333 ns core period outside the block. Each must fail.
views-check-faults:
	@mkdir -p $(VIEWS_CHECK)/partial_views
	cp $(VIEWS_DIR)/kauai_dsp.lef $(VIEWS_DIR)/kauai_dsp_slow.lib $(VIEWS_CHECK)/partial_views/
	rm -f $(VIEWS_CHECK)/partial_views/kauai_dsp_fast.lib
	$(call views_check_run,missing_view,$(VIEWS_CHECK)/partial_views,)
	$(call views_check_run,tight_budget,$(VIEWS_DIR),status_output_max=8.0)
	@for fault in missing_view tight_budget; do \
		if ! grep -qx fail $(VIEWS_CHECK)/$$fault/slow.verdict $(VIEWS_CHECK)/$$fault/fast.verdict; then \
			echo "fault $$fault was not caught"; exit 1; \
		fi; \
		echo "fault $$fault: $$(grep -h -m1 '^FAIL' $(VIEWS_CHECK)/$$fault/views_check_slow.txt $(VIEWS_CHECK)/$$fault/views_check_fast.txt 2>/dev/null | head -n 1)"; \
	done
