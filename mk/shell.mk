# SHELL UNIT TESTS
SHELL_BUILD := $(BUILD)/shell
SHELL_RTL   := rtl/pkg/ficon_pkg.sv rtl/engine/secded72.sv $(sort $(wildcard rtl/shell/*.sv))
SHELL_SIM   := verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-ZERODLY -Wno-fatal
SHELL_RUN   := timeout 120

# The shell testbench uses its own behavioural link endpoint from tb/shell,
# so it runs whatever state rtl/link is in.
SHELL_TB_SHELL_SRC := tb/shell/link_endpoint_model.sv tb/shell/sram_model.sv tb/shell/tb_shell.sv

.PHONY: shell-test shell-test-bad shell-lint shell-build

shell-lint:
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module shell tb/shell/shell_lint.vlt $(SIM_PRIM) $(SHELL_RTL) $(sort $(wildcard rtl/link/*.sv))

$(SHELL_BUILD)/tb_sram/tb_sram: $(SHELL_RTL) tb/shell/sram_model.sv tb/shell/tb_sram.sv
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_sram -Mdir $(@D) -o tb_sram $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

$(SHELL_BUILD)/tb_sram_gap0/tb_sram: $(SHELL_RTL) tb/shell/sram_model.sv tb/shell/tb_sram.sv
	mkdir -p $(@D) && $(SHELL_SIM) -GREAD_GAP=0 --top-module tb_sram -Mdir $(@D) -o tb_sram $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

$(SHELL_BUILD)/tb_counters/tb_counters: rtl/shell/shell_counters.sv tb/shell/tb_counters.sv
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_counters -Mdir $(@D) -o tb_counters $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

$(SHELL_BUILD)/tb_monitor/tb_monitor: $(SHELL_RTL) tb/shell/tb_monitor.sv
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_monitor -Mdir $(@D) -o tb_monitor $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

$(SHELL_BUILD)/tb_shell/tb_shell: $(SIM_PRIM) $(SHELL_RTL) $(SHELL_TB_SHELL_SRC)
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_shell -Mdir $(@D) -o tb_shell $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

$(SHELL_BUILD)/tb_shell_tape/tb_shell: $(SIM_PRIM) $(SHELL_RTL) $(SHELL_TB_SHELL_SRC)
	mkdir -p $(@D) && $(SHELL_SIM) -GVARIANT=1 --top-module tb_shell -Mdir $(@D) -o tb_shell $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

# The loop-back test runs the shell with the RTL link endpoints.
$(SHELL_BUILD)/tb_loop/tb_loop: $(SIM_PRIM) $(SHELL_RTL) $(sort $(wildcard rtl/link/*.sv)) tb/shell/sram_model.sv tb/shell/tb_loop.sv
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_loop -Mdir $(@D) -o tb_loop $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

# The transmit PLL test runs the front link against an RTL far end from the link testbench.
$(SHELL_BUILD)/tb_pll/tb_pll: $(SIM_PRIM) $(SHELL_RTL) $(sort $(wildcard rtl/link/*.sv)) tb/link/link_tb_parts.sv tb/shell/tb_pll.sv
	mkdir -p $(@D) && $(SHELL_SIM) --top-module tb_pll -Mdir $(@D) -o tb_pll $^ > $(@D).build.log 2>&1 || (tail -20 $(@D).build.log; exit 1)

# The four-state run uses Icarus, with the behavioural endpoint.
$(SHELL_BUILD)/tb_xcheck.vvp: $(SIM_PRIM) $(SHELL_RTL) tb/shell/link_endpoint_model.sv tb/shell/sram_model.sv tb/shell/tb_xcheck.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s tb_xcheck $^ > $(SHELL_BUILD)/tb_xcheck.build.log 2>&1 || (tail -20 $(SHELL_BUILD)/tb_xcheck.build.log; exit 1)

SHELL_BINARIES := $(SHELL_BUILD)/tb_sram/tb_sram $(SHELL_BUILD)/tb_monitor/tb_monitor \
                  $(SHELL_BUILD)/tb_counters/tb_counters \
                  $(SHELL_BUILD)/tb_shell/tb_shell $(SHELL_BUILD)/tb_shell_tape/tb_shell \
                  $(SHELL_BUILD)/tb_loop/tb_loop $(SHELL_BUILD)/tb_pll/tb_pll $(SHELL_BUILD)/tb_xcheck.vvp

shell-build: $(SHELL_BINARIES)

# Each run appends its exit status, so a crash is counted as a failure. A check listed in
# tb/shell/known_misses.txt (bench/check and its reason) that fails is reported as a known miss and
# does not fail the target. A listed check that passes or does not run fails it, so the list is kept
# up to date.
shell-test: shell-lint $(SHELL_BINARIES)
	@for run in tb_sram/tb_sram tb_monitor/tb_monitor tb_counters/tb_counters tb_shell/tb_shell \
	           tb_shell_tape/tb_shell tb_loop/tb_loop tb_pll/tb_pll; do \
	  ( $(SHELL_RUN) $(SHELL_BUILD)/$$run; echo "EXIT $$?" ) > $(SHELL_BUILD)/$${run%%/*}.log 2>&1; \
	done
	@( $(SHELL_RUN) vvp -n $(SHELL_BUILD)/tb_xcheck.vvp; echo "EXIT $$?" ) > $(SHELL_BUILD)/tb_xcheck.log 2>&1
	@python3 tb/shell/summarize.py --known tb/shell/known_misses.txt $(SHELL_BUILD)/tb_sram.log $(SHELL_BUILD)/tb_monitor.log $(SHELL_BUILD)/tb_counters.log \
	  $(SHELL_BUILD)/tb_shell.log $(SHELL_BUILD)/tb_shell_tape.log $(SHELL_BUILD)/tb_loop.log $(SHELL_BUILD)/tb_pll.log \
	  $(SHELL_BUILD)/tb_xcheck.log

# Bad inputs: each named check must fail.
shell-test-bad: $(SHELL_BINARIES) $(SHELL_BUILD)/tb_sram_gap0/tb_sram
	@$(SHELL_RUN) $(SHELL_BUILD)/tb_sram/tb_sram +bad_flip > $(SHELL_BUILD)/bad_flip.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_sram/tb_sram +bad_ring > $(SHELL_BUILD)/bad_ring.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_sram_gap0/tb_sram > $(SHELL_BUILD)/bad_gap.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_monitor/tb_monitor +bad_limit > $(SHELL_BUILD)/bad_limit.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_counters/tb_counters +bad_count > $(SHELL_BUILD)/bad_count.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_shell/tb_shell +bad_nibble > $(SHELL_BUILD)/bad_nibble.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_shell/tb_shell +bad_w1c > $(SHELL_BUILD)/bad_w1c.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_shell/tb_shell +bad_host_reset > $(SHELL_BUILD)/bad_host_reset.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_shell/tb_shell +bad_context > $(SHELL_BUILD)/bad_context.log 2>&1; \
	 $(SHELL_RUN) $(SHELL_BUILD)/tb_pll/tb_pll +bad_flip > $(SHELL_BUILD)/bad_pll_flip.log 2>&1; \
	 $(SHELL_RUN) vvp -n $(SHELL_BUILD)/tb_xcheck.vvp +bad_x > $(SHELL_BUILD)/bad_x.log 2>&1; \
	 head -3 $(SHELL_BUILD)/bad_nibble.log > $(SHELL_BUILD)/bad_truncated.log; \
	 if python3 tb/shell/summarize.py $(SHELL_BUILD)/bad_truncated.log > /dev/null; then \
	   echo "FAIL summarize.py passed a log without its DONE line"; exit 1; fi; \
	 python3 tb/shell/summarize.py \
	  --expect $(SHELL_BUILD)/bad_flip.log:sram_single_error_corrected \
	  --expect $(SHELL_BUILD)/bad_ring.log:sram_ring_contents \
	  --expect $(SHELL_BUILD)/bad_gap.log:sram_model_clean \
	  --expect $(SHELL_BUILD)/bad_gap.log:sram_bus_contention \
	  --expect $(SHELL_BUILD)/bad_gap.log:sram_read_write_gap \
	  --expect $(SHELL_BUILD)/bad_limit.log:monitor_declared_within_10us \
	  --expect $(SHELL_BUILD)/bad_count.log:counters_exact_after_reset \
	  --expect $(SHELL_BUILD)/bad_nibble.log:host_id \
	  --expect $(SHELL_BUILD)/bad_w1c.log:host_irq_w1c \
	  --expect $(SHELL_BUILD)/bad_host_reset.log:host_reset_counters_cleared \
	  --expect $(SHELL_BUILD)/bad_context.log:host_context_irq_set \
	  --expect $(SHELL_BUILD)/bad_pll_flip.log:pll_far_iu_whole \
	  --expect $(SHELL_BUILD)/bad_x.log:xcheck_controls_known

TEST_TARGETS += shell-test shell-test-bad
