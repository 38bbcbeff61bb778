# VIEW READ-BACK
# The LEF and the Liberty of each corner are read back into a wrapper around
# the block, one corner a session. Every signal pin must carry its antenna
# figures, and the port figures are set against the budgets of the
# integration notes. Neither target builds the views.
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

# One view missing (the fast Liberty), the status outputs given 8.0 ns of
# the 8.333 ns core period outside the block, and a LEF stripped of its
# antenna figures. Each must fail, and with its own message.
views-check-faults:
	@mkdir -p $(VIEWS_CHECK)/partial_views $(VIEWS_CHECK)/no_antenna_views
	cp $(VIEWS_DIR)/kauai_dsp.lef $(VIEWS_DIR)/kauai_dsp_slow.lib $(VIEWS_CHECK)/partial_views/
	rm -f $(VIEWS_CHECK)/partial_views/kauai_dsp_fast.lib
	$(call views_check_run,missing_view,$(VIEWS_CHECK)/partial_views,)
	$(call views_check_run,tight_budget,$(VIEWS_DIR),status_output_max=8.0)
	cp $(VIEWS_DIR)/kauai_dsp_slow.lib $(VIEWS_DIR)/kauai_dsp_fast.lib $(VIEWS_CHECK)/no_antenna_views/
	grep -v '^ *ANTENNA' $(VIEWS_DIR)/kauai_dsp.lef > $(VIEWS_CHECK)/no_antenna_views/kauai_dsp.lef
	$(call views_check_run,no_antenna,$(VIEWS_CHECK)/no_antenna_views,)
	@for fault in missing_view:'does not exist' tight_budget:'breaks the budget' no_antenna:'without antenna'; do \
		name=$${fault%%:*}; \
		if ! grep -qx fail $(VIEWS_CHECK)/$$name/slow.verdict $(VIEWS_CHECK)/$$name/fast.verdict; then \
			echo "fault $$name was not caught"; exit 1; \
		fi; \
		if ! grep -q "^FAIL.*$${fault#*:}" $(VIEWS_CHECK)/$$name/views_check_slow.txt $(VIEWS_CHECK)/$$name/views_check_fast.txt 2>/dev/null; then \
			echo "fault $$name failed elsewhere"; exit 1; \
		fi; \
		echo "fault $$name: $$(grep -h -m1 "^FAIL.*$${fault#*:}" $(VIEWS_CHECK)/$$name/views_check_slow.txt $(VIEWS_CHECK)/$$name/views_check_fast.txt 2>/dev/null | head -n 1)"; \
	done
