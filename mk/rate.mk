# RATE RUNS AT THE PINS
RATE_JOBS ?= 4

.PHONY: rate-rt rate-mix rate-parser-test

# The suite's own verdict is left to the parser, which also fails a run that crashed.
rate-rt rate-mix:
	-@$(TB_BUILD_ONCE)
	-tb/top/run_suite.sh $@ $(TB_DIR) $(RATE_JOBS)
	tb/top/rate_table.py --group $@ --dir $(TB_DIR) --out $(TB_DIR)/$@.md

rate-parser-test:
	@tb/top/rate_table.py --self-test > $(BUILD)/rate-parser-test.log 2>&1 \
	  || { grep -E "self-test|ERROR" $(BUILD)/rate-parser-test.log; exit 1; }
	@tail -1 $(BUILD)/rate-parser-test.log

TEST_TARGETS += rate-parser-test
FULL_TARGETS += rate-rt rate-mix
