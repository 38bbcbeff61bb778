# FETCH HOLD
# The fetch hold bench counts program SRAM reads in loops of one operation
# and checks the outputs against the reference model. It passes only when the
# last line of its log, past Verilator's own closing lines, is HOLD PASS.
HOLD := build/hold
HOLD_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HOLD_MODELS := $(HOLD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(HOLD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(HOLD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(HOLD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(HOLD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HOLD_SCRIPT := tests/hold/fetch_hold.script

.PHONY: check-fetch-hold

check-fetch-hold:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@for file in tb/kauai_fetch_hold_tb.sv $(HOLD_SCRIPT) $(RTL_FILES) $(HOLD_MODELS); do \
		test -f $$file || { echo "check-fetch-hold: missing $$file"; exit 1; }; \
	done
	@command -v verilator > /dev/null || { echo "check-fetch-hold: verilator not found"; exit 1; }
	@rm -rf $(HOLD)
	@mkdir -p $(HOLD)
	@echo "check-fetch-hold: verilator > $(HOLD)/build.log"
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module kauai_fetch_hold_tb -Mdir $(HOLD)/obj -o bench \
		tb/kauai_fetch_hold_tb.sv $(RTL_FILES) $(HOLD_MODELS) \
		> $(HOLD)/build.log 2>&1 || { grep -m 20 '%Error' $(HOLD)/build.log || tail -n 20 $(HOLD)/build.log; exit 1; }
	@echo "check-fetch-hold: bench > $(HOLD)/sim.log"
	@timeout 120 $(HOLD)/obj/bench +verilator+quiet +script=$(HOLD_SCRIPT) > $(HOLD)/sim.log 2>&1 \
		|| { tail -n 20 $(HOLD)/sim.log; exit 1; }
	@grep -v '^- ' $(HOLD)/sim.log
	@test "$$(grep -v '^- ' $(HOLD)/sim.log | tail -n 1)" = "HOLD PASS"
