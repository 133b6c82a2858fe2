# TOP-LEVEL TESTBENCH
TB_DIR   := $(BUILD)/tb
TB_SV    := tb/top/link_agent.sv tb/top/sram_model.sv tb/top/tb_top.sv
TB_CPP   := tb/top/tb_env.cpp
TB_MODEL ?= model
TB_MODEL_SRC := $(if $(filter stub,$(TB_MODEL)),tb/top/model_stub.cpp,$(or $(REFMODEL_SRC),model/ficon_model.cpp model/ficon_model_dpi.cpp))
TB_JOBS  ?= 4
TB_BUILD_JOBS ?= 4
TB_VERILATOR := verilator --binary --timing --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
  -Itb/top -CFLAGS "-O1 -std=c++17 -I$(CURDIR)/model" --build-jobs $(TB_BUILD_JOBS)

.PHONY: tb-build tb-test tb-ecc tb-icarus tb-icarus-bad tb-coverage tb-coverage-bad rate

$(TB_DIR)/disk/Vtb_top $(TB_DIR)/tape/Vtb_top: $(TB_DIR)/%/Vtb_top: $(TB_SV) $(TB_CPP) tb/top/qspi_master.svh $(RTL_SRC) $(SIM_PRIM) $(TB_MODEL_SRC) $(wildcard model/*.hpp model/*.h)
	@mkdir -p $(TB_DIR)/$*
	@rm -rf $@ $(TB_DIR)/$*/obj
	@for f in $(TB_MODEL_SRC); do test -f $$f || { echo "tb: reference model source $$f missing"; exit 1; }; done
	$(TB_VERILATOR) -GVARIANT=$(if $(filter tape,$*),1,0) --Mdir $(TB_DIR)/$*/obj -o ../Vtb_top \
	  $(SIM_PRIM) $(RTL_SRC) $(TB_SV) $(TB_CPP) $(abspath $(TB_MODEL_SRC)) > $(TB_DIR)/$*/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/$*/build.log; exit 1; }

tb-build: $(TB_DIR)/disk/Vtb_top $(TB_DIR)/tape/Vtb_top

# The suites that share these binaries build them through one lock, because make full
# runs them side by side and two builds in one object folder break each other.
TB_BUILD_ONCE = mkdir -p $(TB_DIR) && flock $(TB_DIR)/.build-lock $(MAKE) --no-print-directory tb-build

# A build failure still runs the suite, so every test is listed as failed.
tb-test:
	-@$(TB_BUILD_ONCE)
	tb/top/run_suite.sh ci $(TB_DIR) $(TB_JOBS)

rate:
	-@$(TB_BUILD_ONCE)
	tb/top/run_suite.sh rate $(TB_DIR) $(TB_JOBS)

# Context errors, every store in both images
tb-ecc:
	-@$(TB_BUILD_ONCE)
	tb/top/run_suite.sh ecc $(TB_DIR) $(TB_JOBS)

TEST_TARGETS += tb-test
FULL_TARGETS += rate tb-ecc

# LINE AND TOGGLE COVERAGE
TB_COV_DIR    := $(TB_DIR)/cov
TB_COV_GROUPS ?= ci rate
TB_COV_BAR    ?= 90

$(TB_COV_DIR)/disk/Vtb_top $(TB_COV_DIR)/tape/Vtb_top: $(TB_COV_DIR)/%/Vtb_top: $(TB_SV) $(TB_CPP) tb/top/qspi_master.svh $(RTL_SRC) $(SIM_PRIM) $(TB_MODEL_SRC) $(wildcard model/*.hpp model/*.h)
	@mkdir -p $(TB_COV_DIR)/$*
	@rm -rf $@ $(TB_COV_DIR)/$*/obj
	$(TB_VERILATOR) --coverage-line --coverage-toggle -GVARIANT=$(if $(filter tape,$*),1,0) --Mdir $(TB_COV_DIR)/$*/obj -o ../Vtb_top \
	  $(SIM_PRIM) $(RTL_SRC) $(TB_SV) $(TB_CPP) $(abspath $(TB_MODEL_SRC)) > $(TB_COV_DIR)/$*/build.log 2>&1 \
	  || { tail -30 $(TB_COV_DIR)/$*/build.log; exit 1; }

# UNIT TESTBENCHES WITH COVERAGE
# Each unit testbench is built again with coverage and run as its own target runs it. Only
# their RTL lines count, and the summary takes the highest count of a line over every input.
TB_COV_UNIT_DIR := $(TB_COV_DIR)/units
TB_COV_UNITS    ?= yes
TB_COV_FLAGS    := --binary --timing --coverage-line --coverage-toggle -Wno-fatal -Wno-lint -Wno-style
COV_UNITS := secded slice_disk slice_tape $(addprefix engine_,$(ENGINE_TESTS)) link_front link_back \
             sram monitor counters shell shell_tape loop

COV_TOP_secded     := secded_tb
COV_SRC_secded     := rtl/engine/secded72.sv tb/slice/secded_tb.sv
COV_RUN_secded     := none
COV_TOP_slice_disk := slice_tb -GVARIANT=0
COV_SRC_slice_disk := $(SLICE_RTL) tb/slice/slice_tb.sv
COV_RUN_slice_disk := $(addprefix +test=,$(SLICE_TESTS))
COV_TOP_slice_tape := slice_tb -GVARIANT=1
COV_SRC_slice_tape := $(COV_SRC_slice_disk)
COV_RUN_slice_tape := $(COV_RUN_slice_disk)
$(foreach test,$(ENGINE_TESTS),$(eval COV_TOP_engine_$(test) := $(ENGINE_TOP_$(test)) --timescale 1ns/1ps))
$(foreach test,$(ENGINE_TESTS),$(eval COV_SRC_engine_$(test) := $(ENGINE_SRC_$(test))))
$(foreach test,$(ENGINE_TESTS),$(eval COV_RUN_engine_$(test) := none))
COV_TOP_link_front := link_tb
COV_SRC_link_front := $(LINK_SRC) $(LINK_TB)
COV_RUN_link_front := +seed=1 +seed=2 +seed=1,+stuck,+short
COV_TOP_link_back  := link_tb -GLANES=6 -GNEAR_RX=96 -GNEAR_TX=256
COV_SRC_link_back  := $(COV_SRC_link_front)
COV_RUN_link_back  := +seed=1 +seed=2
COV_TOP_sram       := tb_sram --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_sram       := $(SHELL_RTL) tb/shell/sram_model.sv tb/shell/tb_sram.sv
COV_RUN_sram       := none
COV_TOP_monitor    := tb_monitor --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_monitor    := $(SHELL_RTL) tb/shell/tb_monitor.sv
COV_RUN_monitor    := none
COV_TOP_counters   := tb_counters --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_counters   := rtl/shell/shell_counters.sv tb/shell/tb_counters.sv
COV_RUN_counters   := none
COV_TOP_shell      := tb_shell --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_shell      := $(SIM_PRIM) $(SHELL_RTL) $(SHELL_TB_SHELL_SRC)
COV_RUN_shell      := none
COV_TOP_shell_tape := tb_shell -GVARIANT=1 --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_shell_tape := $(COV_SRC_shell)
COV_RUN_shell_tape := none
COV_TOP_loop       := tb_loop --timescale 1ps/1ps -Wno-ZERODLY
COV_SRC_loop       := $(SIM_PRIM) $(SHELL_RTL) $(sort $(wildcard rtl/link/*.sv)) tb/shell/sram_model.sv tb/shell/tb_loop.sv
COV_RUN_loop       := none

define COV_UNIT_RULE
$(TB_COV_UNIT_DIR)/$(1)/tb: $(COV_SRC_$(1))
	@mkdir -p $$(@D)
	@rm -rf $$@ $$(@D)/obj
	verilator $(TB_COV_FLAGS) -CFLAGS -O1 --build-jobs $(TB_BUILD_JOBS) --top-module $(COV_TOP_$(1)) -Mdir $$(@D)/obj -o ../tb \
	  $(COV_SRC_$(1)) > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef
$(foreach unit,$(COV_UNITS),$(eval $(call COV_UNIT_RULE,$(unit))))

# A run's verdict belongs to the unit's own target, but every run must leave its data file.
COV_UNIT_RUNS := $(foreach unit,$(COV_UNITS),$(foreach run,$(COV_RUN_$(unit)),$(unit):$(run)))

.PHONY: tb-coverage-units
tb-coverage-units: $(foreach unit,$(COV_UNITS),$(TB_COV_UNIT_DIR)/$(unit)/tb)
	@mkdir -p $(TB_COV_DIR)/logs-units
	@rm -f $(TB_COV_DIR)/logs-units/*
	@status=0; number=0; \
	for item in $(COV_UNIT_RUNS); do \
	  unit=$${item%%:*}; run=$${item#*:}; number=$$((number + 1)); \
	  plusargs=$${run//,/ }; [[ $$run == none ]] && plusargs=""; \
	  name=$(abspath $(TB_COV_DIR))/logs-units/$$number-$$unit; \
	  ( cd $(TB_COV_UNIT_DIR)/$$unit && timeout 600 ./tb $$plusargs +verilator+coverage+file+$$name.dat ) > $$name.log 2>&1; \
	  echo "exit code $$?" >> $$name.log; \
	  [[ -f $$name.dat ]] || { echo "tb-coverage-units: $$unit $$plusargs left no data file"; status=1; }; \
	done; \
	echo "tb-coverage-units: $$(ls $(TB_COV_DIR)/logs-units/*.dat 2>/dev/null | wc -l) data files from $$number runs"; \
	exit $$status

# Both images write one data file a test, and the unit testbenches one a run. They merge
# into one set of points, since they share their source lines, and the summary fails any
# unit below the bar.
# Test verdicts belong to tb-test and rate, so a failing test still counts here, but a
# test that left no data file (crash, time-out, missing binary) fails the target.
tb-coverage:
	-@$(MAKE) --no-print-directory $(TB_COV_DIR)/disk/Vtb_top $(TB_COV_DIR)/tape/Vtb_top
	@rm -f $(TB_COV_DIR)/logs-*/*.dat $(TB_COV_DIR)/*.dat $(TB_COV_DIR)/*.info $(TB_COV_DIR)/summary.txt
	@status=0; \
	for group in $(TB_COV_GROUPS); do \
	  COVERAGE=1 tb/top/run_suite.sh $$group $(TB_COV_DIR) $(TB_JOBS) | tee $(TB_COV_DIR)/suite-$$group.txt; \
	  jobs=$$(wc -l < $(TB_COV_DIR)/logs-$$group/jobs); \
	  data=$$(ls $(TB_COV_DIR)/logs-$$group/*.dat 2>/dev/null | wc -l); \
	  echo "tb-coverage: group $$group, $$data data files from $$jobs runs"; \
	  [[ $$data == $$jobs ]] || { echo "tb-coverage: a run of group $$group left no data file"; status=1; }; \
	done; \
	if [[ $(TB_COV_UNITS) == yes ]]; then $(MAKE) --no-print-directory -j $(TB_JOBS) TB_BUILD_JOBS=1 tb-coverage-units || status=1; fi; \
	verilator_coverage --write $(TB_COV_DIR)/merged.dat $(TB_COV_DIR)/logs-*/*.dat || exit 1; \
	for type in line branch toggle; do \
	  verilator_coverage --filter-type $$type --write-info $(TB_COV_DIR)/$$type.info $(TB_COV_DIR)/merged.dat || exit 1; \
	done; \
	tb/top/coverage_summary.py --line $(TB_COV_DIR)/line.info --line $(TB_COV_DIR)/branch.info \
	  --toggle $(TB_COV_DIR)/toggle.info --bar $(TB_COV_BAR) --uncovered | tee $(TB_COV_DIR)/summary.txt; \
	[[ $${PIPESTATUS[0]} == 0 ]] || status=1; \
	[[ $$status == 0 ]] || echo "tb-coverage: failed, see above"; \
	exit $$status

FULL_TARGETS += tb-coverage

# The summary must pass a complete input and reject each bad one for its own reason.
TB_COV_CASES := good:every.unit.at below_bar:^scheduler.*BELOW unparsed:unparsed.line \
  no_unit:belongs.to.no.unit missing:No.such.file

tb-coverage-bad:
	@mkdir -p $(TB_COV_DIR)
	@status=0; \
	for item in $(TB_COV_CASES); do \
	  name=$${item%%:*}; expected=$${item#*:}; log=$(TB_COV_DIR)/case-$$name.log; \
	  tb/top/coverage_summary.py --line tests/cases/coverage_$$name.info --bar 90 > $$log 2>&1; rc=$$?; \
	  if [[ $$name == good ]]; then want=0; else want=1; fi; \
	  if [[ $$rc != $$want ]] || ! grep -q "$$expected" $$log; then \
	    echo "tb-coverage-bad: coverage_$$name.info gave exit code $$rc, expected $$want and '$$expected'"; status=1; \
	  fi; \
	done; \
	[[ $$status == 0 ]] && echo "tb-coverage-bad: the good input passed and 4 bad inputs were rejected"; \
	exit $$status

TEST_TARGETS += tb-coverage-bad

# FOUR-STATE RUN
TB_ICARUS_DIR := $(TB_DIR)/icarus

tb-icarus:
	@mkdir -p $(TB_ICARUS_DIR)
	@status=0; \
	for v in 0 1; do \
	  rm -f $(TB_ICARUS_DIR)/tb-$$v.vvp; \
	  iverilog -g2012 -o $(TB_ICARUS_DIR)/tb-$$v.vvp -Ptb_icarus.VARIANT=$$v -s tb_icarus -Itb/top \
	    $(SIM_PRIM) $(RTL_SRC) tb/icarus/tb_icarus.sv > $(TB_ICARUS_DIR)/compile-$$v.log 2>&1; \
	  if [ ! -f $(TB_ICARUS_DIR)/tb-$$v.vvp ]; then \
	    echo "tb-icarus: VARIANT=$$v does not compile"; grep -E "error|sorry" $(TB_ICARUS_DIR)/compile-$$v.log | head -20; status=1; continue; \
	  fi; \
	  vvp -n $(TB_ICARUS_DIR)/tb-$$v.vvp > $(TB_ICARUS_DIR)/run-$$v.log 2>&1; \
	  grep -E "^TEST|unknown|FAIL" $(TB_ICARUS_DIR)/run-$$v.log; \
	  grep -q "^TEST icarus .*: PASS" $(TB_ICARUS_DIR)/run-$$v.log || status=1; \
	done; \
	$(MAKE) --no-print-directory tb-icarus-bad || status=1; \
	exit $$status

# The check must fail once on an unknown be_cpl_ready planted after the engine reset.
tb-icarus-bad:
	@mkdir -p $(TB_ICARUS_DIR)
	@rm -f $(TB_ICARUS_DIR)/tb-0.vvp
	@iverilog -g2012 -o $(TB_ICARUS_DIR)/tb-0.vvp -Ptb_icarus.VARIANT=0 -s tb_icarus -Itb/top \
	  $(SIM_PRIM) $(RTL_SRC) tb/icarus/tb_icarus.sv > $(TB_ICARUS_DIR)/compile-0.log 2>&1 \
	  || { echo "tb-icarus-bad: VARIANT=0 does not compile"; exit 1; }
	@vvp -n $(TB_ICARUS_DIR)/tb-0.vvp +plant=cpl_ready > $(TB_ICARUS_DIR)/run-cpl_ready.log 2>&1; \
	grep -E "^TEST|unknown" $(TB_ICARUS_DIR)/run-cpl_ready.log; \
	if grep -q "^TEST icarus disk: FAIL (.* with an unknown pin or control output)" $(TB_ICARUS_DIR)/run-cpl_ready.log; then \
	  echo "tb-icarus-bad: the planted unknown be_cpl_ready failed the run"; \
	else \
	  echo "tb-icarus-bad: the planted unknown be_cpl_ready did not fail the run on an unknown"; exit 1; \
	fi

TEST_TARGETS += tb-icarus
