# LINT
LINT_DIR := $(BUILD)/lint
VERILATOR_LINT := verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

.PHONY: lint lint-verilator lint-slang
lint: lint-verilator lint-slang

lint-verilator:
	@for v in 0 1; do \
	  echo "lint: verilator VARIANT=$$v"; \
	  $(VERILATOR_LINT) --top-module ficon_top -GVARIANT=$$v $(SIM_PRIM) $(RTL_SRC) || exit 1; \
	done

lint-slang:
	@mkdir -p $(LINT_DIR)
	@for v in 0 1; do \
	  echo "lint: read_slang VARIANT=$$v"; \
	  yosys -q -l $(LINT_DIR)/slang-$$v.log -p "read_slang --top ficon_top -G VARIANT=$$v $(SIM_PRIM) $(RTL_SRC); hierarchy -check -top ficon_top" || exit 1; \
	done

TEST_TARGETS += lint
