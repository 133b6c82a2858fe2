# REFERENCE MODEL
MODEL_DIR    := $(BUILD)/model
MODEL_CXX    := g++ -std=c++17 -O2 -Wall -Wextra -Werror
MODEL_HDR    := $(wildcard model/*.hpp model/*.h)
REFMODEL_SRC := model/ficon_model.cpp model/ficon_model_dpi.cpp model/ficon_model_tap.sv
REFMODEL_INC := model
SCENARIOS    := $(sort $(wildcard tests/cases/*.scn))

.PHONY: refmodel-test refmodel-unit refmodel-scenarios

$(MODEL_DIR)/%.o: model/%.cpp $(MODEL_HDR)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CXX) -c -o $@ $<

$(MODEL_DIR)/scenario_runner: $(addprefix $(MODEL_DIR)/,ficon_model.o scenario.o scenario_runner.o)
	$(MODEL_CXX) -o $@ $^

$(MODEL_DIR)/test_model: $(addprefix $(MODEL_DIR)/,ficon_model.o scenario.o ficon_model_dpi.o trace_fuzz.o test_model.o)
	$(MODEL_CXX) -o $@ $^

refmodel-unit: $(MODEL_DIR)/test_model
	$(MODEL_DIR)/test_model $(MODEL_DIR)

# An empty case folder is a failure, not a pass
refmodel-scenarios: $(MODEL_DIR)/scenario_runner
	@test -n "$(SCENARIOS)" || { echo "refmodel: no tests/cases/*.scn"; exit 1; }
	$(MODEL_DIR)/scenario_runner $(SCENARIOS)

refmodel-test: refmodel-unit refmodel-scenarios

TEST_TARGETS += refmodel-test
