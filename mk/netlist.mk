# NETLIST SMOKE TEST
# The synthesized netlist of each image runs the top-level smoke and retry tests
# against the reference model. LUT, flip-flop, carry, LUT RAM and tristate cells
# take the simulation models that Yosys ships, read where they lie. Yosys ships no
# behavioural model of DP16KD, so tb/netlist/dp16kd.v stands in for it.
NETLIST_DIR   := $(BUILD)/netlist
NETLIST_TESTS := smoke retry
NETLIST_JOBS  ?= 2
YOSYS_DATA     = $(shell yosys-config --datdir)
NETLIST_CELLS  = $(YOSYS_DATA)/ecp5/common_sim.vh $(YOSYS_DATA)/ecp5/ccu2c_sim.vh $(YOSYS_DATA)/simcells.v
# The netlist's C++ is compiled unoptimized: at -O1 two jobs had built a tenth
# of it after 15 minutes, and at -O0 one job builds it in about 10.
NETLIST_VERILATOR = verilator --binary --timing --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -DNO_INCLUDES -Itb/top -CFLAGS "-O0 -std=c++17 -I$(CURDIR)/model" --build-jobs $(NETLIST_JOBS)

.PHONY: netlist-smoke netlist-build
.PRECIOUS: $(NETLIST_DIR)/%/netlist.v

$(NETLIST_DIR)/%/netlist.v: $(FLOW_DIR)/%/joined.json
	@mkdir -p $(@D)
	yosys -q -l $(@D)/write.log -p "read_json $<; rename ficon_top ficon_netlist; write_verilog -noattr $@.part"
	mv $@.part $@

# The testbench lists come from tb.mk, which is read after this file, so the
# prerequisites name the folder instead.
$(NETLIST_DIR)/%/Vtb_top: $(NETLIST_DIR)/%/netlist.v tb/netlist/dp16kd.v tb/netlist/ficon_top_netlist.sv $(wildcard tb/top/*.sv tb/top/*.svh tb/top/*.cpp) \
                          $(SIM_PRIM) model/ficon_model.cpp model/ficon_model_dpi.cpp $(wildcard model/*.hpp model/*.h)
	@for f in $(NETLIST_CELLS); do test -f $$f || { echo "netlist: cell model $$f missing"; exit 1; }; done
	@rm -rf $@ $(@D)/obj
	$(NETLIST_VERILATOR) -GVARIANT=$(VARIANT_$*) -DNETLIST_VARIANT=$(VARIANT_$*) --Mdir $(@D)/obj -o ../Vtb_top \
	  $(NETLIST_CELLS) tb/netlist/dp16kd.v $(SIM_PRIM) $< tb/netlist/ficon_top_netlist.sv $(TB_SV) $(TB_CPP) \
	  $(abspath model/ficon_model.cpp model/ficon_model_dpi.cpp) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

netlist-build: $(NETLIST_DIR)/disk/Vtb_top $(NETLIST_DIR)/tape/Vtb_top

# Every run must print its PASS line. A missing binary, a crash or a time-out fails.
netlist-smoke: netlist-build
	@status=0; \
	for image in disk tape; do for test in $(NETLIST_TESTS); do \
	  log=$(NETLIST_DIR)/$$image/$$test.log; start=$$SECONDS; \
	  timeout 7200 $(NETLIST_DIR)/$$image/Vtb_top +test=$$test +seed=1 > $$log 2>&1; \
	  echo "exit code $$?" >> $$log; \
	  if grep -q "^TEST $$test $$image seed 1: PASS" $$log; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result netlist $$image:$$test $$((SECONDS - start))s  $$(grep -m1 '^TEST\|ERROR' $$log)"; \
	done; done; \
	exit $$status

FULL_TARGETS += netlist-smoke
