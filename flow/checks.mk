# NETLIST CHECKS
# Two simulations of the netlist written from a placed or routed database:
# every scan chain shifted on its own clock, and a four-state run in which no
# control output may be unknown after reset. Neither builds the database.
NETCHECK ?= build/netcheck
NETCHECK_DB ?= build/flow/3_7_place.odb
NETCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETCHECK_MODELS := $(NETCHECK)/cells.v \
	$(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-netlist check-netlist-faults check-scan-shift check-scan-shift-faults \
	check-x check-x-faults

check-netlist: check-scan-shift check-x
check-netlist-faults: check-scan-shift-faults check-x-faults

# CELL MODELS
# The kit's flip-flops change Q in the time step of their clock edge, so a
# flip-flop a few gates further down the clock tree takes its neighbour's new
# value. A run-time copy of the models gives Q and Q_N 100 ps of delay.
$(NETCHECK)/cells.v: $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(NETCHECK)
	sed -E 's/buf \((Q|Q_N), /buf #(0.1) (\1, /' $< > $@.$$$$ \
		&& test "$$(grep -c 'buf #(0.1) (Q,' $@.$$$$)" -gt 10 \
		&& mv $@.$$$$ $@

# A run: $(1) is its folder, $(2) a fault in the netlist, and for the X check
# $(3) plusargs. Every step must succeed whatever the verdict, which the
# target then reads.
define scan_shift_run
	@rm -rf $(NETCHECK)/$(1)
	@mkdir -p $(NETCHECK)/$(1)
	@echo "$(1): chains and netlist from $(NETCHECK_DB)"
	@NETCHECK_DB=$(NETCHECK_DB) NETCHECK_OUT=$(NETCHECK)/$(1) NETCHECK_FAULT=$(2) \
		openroad -no_init -exit scripts/scan_shift.tcl > $(NETCHECK)/$(1)/chains.log 2>&1 \
		|| { tail -n 20 $(NETCHECK)/$(1)/chains.log; exit 1; }
	@grep -E '^(chain |[0-9]+ |fault:)' $(NETCHECK)/$(1)/chains.log
	@echo "$(1): iverilog > $(NETCHECK)/$(1)/compile.log, vvp > $(NETCHECK)/$(1)/sim.log"
	@iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(NETCHECK)/$(1)/sim.vvp \
		scripts/scan_shift_tb.sv $(NETCHECK)/$(1)/kauai_dsp.v $(NETCHECK_MODELS) \
		> $(NETCHECK)/$(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(NETCHECK)/$(1)/compile.log | tail -n 20; exit 1; }
	@vvp -n $(NETCHECK)/$(1)/sim.vvp $$(cat $(NETCHECK)/$(1)/chains.args) > $(NETCHECK)/$(1)/sim.log 2>&1 \
		|| { tail -n 20 $(NETCHECK)/$(1)/sim.log; exit 1; }
endef

define x_run
	@rm -rf $(NETCHECK)/$(1)
	@mkdir -p $(NETCHECK)/$(1)
	@echo "$(1): netlist from $(NETCHECK_DB)"
	@NETCHECK_DB=$(NETCHECK_DB) NETCHECK_OUT=$(NETCHECK)/$(1) NETCHECK_FAULT=$(2) \
		openroad -no_init -exit scripts/xcheck.tcl > $(NETCHECK)/$(1)/netlist.log 2>&1 \
		|| { tail -n 20 $(NETCHECK)/$(1)/netlist.log; exit 1; }
	@grep '^fault:' $(NETCHECK)/$(1)/netlist.log || true
	@echo "$(1): iverilog > $(NETCHECK)/$(1)/compile.log, vvp > $(NETCHECK)/$(1)/sim.log"
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(NETCHECK)/$(1)/sim.vvp \
		scripts/xcheck_tb.sv $(NETCHECK)/$(1)/kauai_dsp.v $(NETCHECK_MODELS) \
		> $(NETCHECK)/$(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(NETCHECK)/$(1)/compile.log | tail -n 20; exit 1; }
	@vvp -n $(NETCHECK)/$(1)/sim.vvp $(3) > $(NETCHECK)/$(1)/sim.log 2>&1 \
		|| { tail -n 20 $(NETCHECK)/$(1)/sim.log; exit 1; }
endef

# A pass needs the testbench's own pass line and no failure. A fault counts
# as caught only when the simulation ran to its verdict and failed.
define passed
	@grep -v '\$$finish called' $(NETCHECK)/$(1)/sim.log
	@grep -qx '$(2) PASS' $(NETCHECK)/$(1)/sim.log && ! grep -q '^$(2) FAIL' $(NETCHECK)/$(1)/sim.log
endef

define caught
	@grep -qx '$(2) PASS' $(NETCHECK)/$(1)/sim.log && { echo "$(1): fault not caught"; exit 1; } || true
	@verdict="$$(grep -m1 '^$(2) FAIL' $(NETCHECK)/$(1)/sim.log)" && echo "$(1) caught: $$verdict"
endef

# SCAN SHIFT
check-scan-shift: $(NETCHECK)/cells.v
	$(call scan_shift_run,scan_shift,)
	$(call passed,scan_shift,SCAN SHIFT)

# One chain cut open, one flip-flop taken out of a chain, and two scan inputs
# crossed, each of which must fail.
check-scan-shift-faults: $(NETCHECK)/cells.v
	$(call scan_shift_run,scan_shift_cut,cut)
	$(call caught,scan_shift_cut,SCAN SHIFT)
	$(call scan_shift_run,scan_shift_skip,skip)
	$(call caught,scan_shift_skip,SCAN SHIFT)
	$(call scan_shift_run,scan_shift_swap,swap)
	$(call caught,scan_shift_swap,SCAN SHIFT)

# X CHECK
check-x: $(NETCHECK)/cells.v
	$(call x_run,xcheck,,)
	$(call passed,xcheck,XCHECK)

# The core reset pin cut from its loads, and both resets held for two fabric
# cycles, half the minimum, each of which must fail.
check-x-faults: $(NETCHECK)/cells.v
	$(call x_run,xcheck_reset_cut,reset_cut,)
	$(call caught,xcheck_reset_cut,XCHECK)
	$(call x_run,xcheck_short_reset,,+reset_cycles=2)
	$(call caught,xcheck_short_reset,XCHECK)
