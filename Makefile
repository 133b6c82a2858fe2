# pieris-ficon build entry
SHELL := /bin/bash
BUILD ?= build
VARIANTS := disk tape

RTL_PKG  := $(sort $(wildcard rtl/pkg/*.sv))
RTL_SRC  := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv)))
SIM_PRIM := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: all test full model clean
all: test

include $(sort $(wildcard mk/*.mk))

# CI test command: every fragment adds its checks to TEST_TARGETS
# The top-level testbench build and the planted faults take longest, so they start first
test: tb-test mutation $(filter-out tb-test mutation,$(TEST_TARGETS))
	@echo "check groups: $(TEST_TARGETS)"
	@echo "test: $(words $(TEST_TARGETS)) passed, 0 failed"

# Full-size runs outside CI: every fragment adds to FULL_TARGETS
full: $(FULL_TARGETS)

clean:
	rm -rf $(BUILD)/*
