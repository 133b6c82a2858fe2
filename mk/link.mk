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

# Two seeds of each pair, then the planted flip, which must be caught
link-test: $(LINK_DIR)/front/link_tb $(LINK_DIR)/back/link_tb
	@cd $(LINK_DIR) && rm -f *.run.log && \
	  (front/link_tb +seed=1 > front-1.run.log 2>&1; front/link_tb +seed=2 > front-2.run.log 2>&1) & \
	  (cd $(LINK_DIR) && back/link_tb +seed=1 > back-1.run.log 2>&1; back/link_tb +seed=2 > back-2.run.log 2>&1) & \
	  wait
	@cd $(LINK_DIR) && front/link_tb +seed=1 +plant_flip > plant.run.log 2>&1; true
	@cd $(LINK_DIR) && passed=0; failed=0; \
	for log in front-1 front-2 back-1 back-2; do \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log.run.log | tail -1); \
	  if [ -z "$$line" ]; then echo "link-test: $$log gave no summary"; failed=$$((failed + 1)); continue; fi; \
	  grep -E '^FAIL' $$log.run.log | sed "s/^/$$log: /"; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	if grep -q '^FAIL outbound IUs intact' plant.run.log; then passed=$$((passed + 1)); \
	else echo "link-test: planted bit flip not caught"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

TEST_TARGETS += link-test
FULL_TARGETS += link-ooc
