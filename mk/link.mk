# LINK ENDPOINT
LINK_DIR  := $(BUILD)/link
LINK_SRC  := $(SIM_PRIM) $(RTL_PKG) $(sort $(wildcard rtl/link/*.sv))
LINK_TB   := tb/link/link_tb_parts.sv tb/link/link_tb.sv
LINK_SIM  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module link_tb -CFLAGS -O1 -j 2

.PHONY: link-test link-ooc

$(LINK_DIR)/front/link_tb: $(LINK_SRC) $(LINK_TB)
	@mkdir -p $(LINK_DIR)
	$(LINK_SIM) -Mdir $(LINK_DIR)/front -o link_tb $(LINK_SRC) $(LINK_TB) > $(LINK_DIR)/front-build.log 2>&1

$(LINK_DIR)/back/link_tb: $(LINK_SRC) $(LINK_TB)
	@mkdir -p $(LINK_DIR)
	$(LINK_SIM) -GLANES=6 -GNEAR_RX=96 -GNEAR_TX=256 -Mdir $(LINK_DIR)/back -o link_tb $(LINK_SRC) $(LINK_TB) > $(LINK_DIR)/back-build.log 2>&1

$(LINK_DIR)/xcheck: $(LINK_SRC) tb/link/link_xcheck_tb.sv
	@mkdir -p $(LINK_DIR)
	iverilog -g2012 -o $@ -s link_xcheck_tb $(LINK_SRC) tb/link/link_xcheck_tb.sv 2> $(LINK_DIR)/xcheck-build.log

# Primitive models in both simulators
$(LINK_DIR)/models: $(SIM_PRIM) tb/link/ecp5_models_tb.sv
	@mkdir -p $(LINK_DIR)
	iverilog -g2012 -o $@ -s ecp5_models_tb $(SIM_PRIM) tb/link/ecp5_models_tb.sv

$(LINK_DIR)/models_v/models: $(SIM_PRIM) tb/link/ecp5_models_tb.sv
	@mkdir -p $(LINK_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ecp5_models_tb -CFLAGS -O1 \
	  -Mdir $(LINK_DIR)/models_v -o models $(SIM_PRIM) tb/link/ecp5_models_tb.sv > $(LINK_DIR)/models-build.log 2>&1

# Two seeds of each pair, the four-state loopback run, the model checks and a
# training run with one lane stuck, then four planted faults that must be caught: a payload bit flipped after
# the CRC check, a wrong CRC byte at a transmitter, a reset that never comes
# and a gearbox read in the wrong bit order
link-test: $(LINK_DIR)/front/link_tb $(LINK_DIR)/back/link_tb $(LINK_DIR)/xcheck $(LINK_DIR)/models \
           $(LINK_DIR)/models_v/models
	@rm -f $(LINK_DIR)/*.run.log
	@cd $(LINK_DIR) && \
	  (front/link_tb +seed=1 > front-1.run.log 2>&1; front/link_tb +seed=2 > front-2.run.log 2>&1) & \
	  (cd $(LINK_DIR) && back/link_tb +seed=1 > back-1.run.log 2>&1; back/link_tb +seed=2 > back-2.run.log 2>&1) & \
	  wait
	@cd $(LINK_DIR) && { front/link_tb +seed=1 +plant_flip +plant_crc +short > plant.run.log 2>&1 & \
	  front/link_tb +seed=1 +stuck +short > stuck.run.log 2>&1; wait; true; }
	@cd $(LINK_DIR) && vvp -n xcheck > xcheck.run.log 2>&1; vvp -n xcheck +no_reset > noreset.run.log 2>&1; true
	@cd $(LINK_DIR) && vvp -n models > models-icarus.run.log 2>&1; models_v/models > models-verilator.run.log 2>&1; \
	  vvp -n models +plant_order > order.run.log 2>&1; true
	@cd $(LINK_DIR) && passed=0; failed=0; \
	for log in front-1 front-2 back-1 back-2 xcheck models-icarus models-verilator; do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log.run.log | tail -1); \
	  if [ -z "$$line" ]; then echo "link-test: $$log gave no summary"; failed=$$((failed + 1)); continue; fi; \
	  grep -E '^FAIL' $$log.run.log | sed "s/^/$$log: /"; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	if grep -q '^FAIL outbound IUs intact' plant.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: planted bit flip not caught"; failed=$$((failed + 1)); fi; \
	if grep -q '^FAIL transmitted frames carry the zlib CRC-32' plant.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: planted CRC byte not caught"; failed=$$((failed + 1)); fi; \
	if grep -q '^0 passed, 1 failed$$' noreset.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: missing reset not caught"; failed=$$((failed + 1)); fi; \
	if grep -q '^pass a lane with no passing tap fails training' stuck.run.log && \
	   grep -q '^pass link up after training' stuck.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: training did not recover from a stuck lane"; failed=$$((failed + 1)); fi; \
	if grep -q '^FAIL ODDRX2F to IDDRX2F keeps the bit order' order.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: reversed bit order not caught"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

TEST_TARGETS += link-test
FULL_TARGETS += link-ooc

# OUT-OF-CONTEXT TIMING
# Each endpoint is placed alone on its own bank pins from the project pin
# plan, with its engine side driven and observed through a scan chain.
LINK_OOC    := $(LINK_DIR)/ooc
LINK_BLACK  := $(foreach primitive,$(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SIM_PRIM)),--blackboxed-module $(primitive))
LINK_FRONT  := -G LANES=8 -G RX_BITS=320 -G TX_BITS=128
LINK_BACK   := -G LANES=6 -G RX_BITS=96 -G TX_BITS=256

.SECONDARY:

link-ooc: $(LINK_OOC)/front.pnr $(LINK_OOC)/back.pnr $(LINK_OOC)/front-endpoint.stat $(LINK_OOC)/back-endpoint.stat
	@for side in front back; do \
	  echo "$$side endpoint alone:"; grep -E "LUT4|CCU2C|DPR16X4|DP16KD|TRELLIS_FF" $(LINK_OOC)/$$side-endpoint.stat; \
	  echo "$$side placed with its harness:"; grep -E "TRELLIS_COMB:|DP16KD:" $(LINK_OOC)/$$side-pnr.log | tail -2; \
	  grep -E "Max frequency for clock" $(LINK_OOC)/$$side-pnr.log | tail -3; \
	done

# Cell counts of the endpoint without the harness
$(LINK_OOC)/%-endpoint.stat: $(LINK_SRC)
	@mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/$*-endpoint.log -p "read_slang $(LINK_BLACK) --top link_endpoint $(if $(filter front,$*),$(LINK_FRONT),$(LINK_BACK)) $(LINK_SRC); synth_ecp5 -nowidelut -noiopad -top link_endpoint; tee -q -o $@ stat"

$(LINK_OOC)/%.lpf: tb/link/link_ooc.lpf constraints/ficon.lpf
	@mkdir -p $(LINK_OOC)
	prefix=$(if $(filter front,$*),fr_,be_); \
	(cat tb/link/link_ooc.lpf; grep -E '^BANK' constraints/ficon.lpf; \
	 grep -E "^(LOCATE|IOBUF).*\"(ref_clk|$$prefix)" constraints/ficon.lpf | sed "s/\"$$prefix/\"/") > $@

$(LINK_OOC)/%.json: $(LINK_SRC) tb/link/link_ooc_top.sv
	@mkdir -p $(LINK_OOC)
	yosys -q -l $(LINK_OOC)/$*-synth.log -p "read_slang $(LINK_BLACK) --top link_ooc_top $(if $(filter front,$*),$(LINK_FRONT),$(LINK_BACK)) $(LINK_SRC) tb/link/link_ooc_top.sv; synth_ecp5 -nowidelut -top link_ooc_top; tee -q -o $(LINK_OOC)/$*.stat stat; write_json $@"

$(LINK_OOC)/%.pnr: $(LINK_OOC)/%.json $(LINK_OOC)/%.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(LINK_OOC)/$*.lpf --freq 160 \
	  --threads 2 --seed 1 --report $(LINK_OOC)/$*-report.json -l $(LINK_OOC)/$*-pnr.log -q || true
	@test -s $(LINK_OOC)/$*-report.json || { echo "link-ooc: no report for $*"; exit 1; }
	@touch $@
