# CLOCK TABLE
# Figures of the clock level on a final database and its slow-corner
# extraction, one "CLOCK name value unit" line each. Sign-off's clock figures
# are added when its report is of the same database.
CLOCK_DB ?= $(FINAL)/7_final.odb
CLOCK_SPEF ?= $(FINAL)/7_final_slow.spef
CLOCK_SIGNOFF ?= build/signoff/kauai_dsp/report.json
CLOCK_TABLE ?= build/clock_table

.PHONY: clock-table

clock-table:
	@mkdir -p $(CLOCK_TABLE)
	@rm -f $(CLOCK_TABLE)/table.txt $(CLOCK_TABLE)/clock_wires.txt
	@echo "clock-table: scripts/clock_table.tcl on $(CLOCK_DB) > $(CLOCK_TABLE)/clock.log"
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$(CLOCK_TABLE) \
		openroad -no_init -exit -threads 4 scripts/clock_table.tcl > $(CLOCK_TABLE)/clock.log 2>&1 \
		|| { grep -v '^\[WARNING' $(CLOCK_TABLE)/clock.log | tail -n 5; exit 1; }
	@grep -q '^CLOCK gate_enable_slack ' $(CLOCK_TABLE)/clock.log || { tail -n 5 $(CLOCK_TABLE)/clock.log; exit 1; }
	@grep '^CLOCK ' $(CLOCK_TABLE)/clock.log > $(CLOCK_TABLE)/table.txt
	@python3 scripts/clock_table.py $(CLOCK_TABLE)/table.txt $(CLOCK_DB) $(CLOCK_SIGNOFF)
	@cat $(CLOCK_TABLE)/table.txt
