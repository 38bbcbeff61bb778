# RESET RELEASE
# The reset bench releases each reset alone over the phases of both clocks,
# with skew between the two rst_core_n synchronizers, and holds the reopening
# of in_ready to its bound. It passes only when the last line of its log,
# past Verilator's own closing lines, is RESET PASS.
RESET := build/reset
RESET_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_MODELS := $(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-reset

check-reset:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; echo "RESET FAIL build"; exit 1; }
	@for file in tb/kauai_reset_tb.sv $(RTL_FILES) $(RESET_MODELS); do \
		test -f $$file || { echo "check-reset: missing $$file"; echo "RESET FAIL build"; exit 1; }; \
	done
	@command -v verilator > /dev/null || { echo "check-reset: verilator not found"; echo "RESET FAIL build"; exit 1; }
	@verilator --version | grep -q '^Verilator 5\.' || { echo "check-reset: $$(verilator --version) is not Verilator 5"; echo "RESET FAIL build"; exit 1; }
	@rm -rf $(RESET)
	@mkdir -p $(RESET)
	@echo "check-reset: verilator > $(RESET)/build.log"
	@verilator --binary --timing -j 8 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module kauai_reset_tb -Mdir $(RESET)/obj -o bench \
		tb/kauai_reset_tb.sv $(RTL_FILES) $(RESET_MODELS) \
		> $(RESET)/build.log 2>&1 || { grep -m 20 '%Error' $(RESET)/build.log || tail -n 20 $(RESET)/build.log; \
		echo "RESET FAIL build"; exit 1; }
	@echo "check-reset: bench > $(RESET)/sim.log"
	@timeout 120 $(RESET)/obj/bench +verilator+quiet > $(RESET)/sim.log 2>&1 \
		|| { status=$$?; tail -n 20 $(RESET)/sim.log; \
		if [ $$status -eq 124 ]; then echo "RESET FAIL timeout"; else echo "RESET FAIL bench exit $$status"; fi; exit 1; }
	@grep -v '^- ' $(RESET)/sim.log
	@test "$$(grep -v '^- ' $(RESET)/sim.log | tail -n 1)" = "RESET PASS"
