# ENGINE UNIT TESTS
ENGINE_DIR   := $(BUILD)/engine
ENGINE_UNITS := rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv rtl/engine/eng_skid.sv \
                rtl/engine/eng_trace.sv rtl/engine/classifier_free_list.sv rtl/engine/iu_classifier.sv \
                rtl/engine/park_retry_manager.sv rtl/engine/dispatch_scheduler.sv rtl/engine/status_builder.sv
ENGINE_SLICE := rtl/engine/secded72.sv rtl/engine/slice_table.sv rtl/engine/slice_queue.sv \
                rtl/engine/slice_fifo.sv rtl/engine/engine_slice.sv
# Unoptimized C++ halves the build time, and most of these runs are short. The scheduler's
# specification bench ran 77 s unoptimized and 4 s at -O1, and passed the 120 s limit on a
# loaded machine, so it is optimized.
ENGINE_SIM   := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
ENGINE_SIM_OPT := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1
ENGINE_SIM_scheduler_spec := $(ENGINE_SIM_OPT)
ENGINE_RUN   := timeout 120
ENGINE_TESTS := ecc fifo classifier scheduler scheduler_spec status engine_stub engine engine_tape

ENGINE_SRC_ecc         := rtl/engine/eng_ecc.sv tb/engine/tb_ecc.sv
ENGINE_SRC_fifo        := rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv tb/engine/tb_fifo.sv
ENGINE_SRC_classifier  := rtl/pkg/ficon_pkg.sv rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv \
                          rtl/engine/classifier_free_list.sv rtl/engine/iu_classifier.sv rtl/engine/park_retry_manager.sv \
                          tb/engine/tb_classifier.sv
ENGINE_SRC_scheduler   := rtl/pkg/ficon_pkg.sv rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv \
                          rtl/engine/dispatch_scheduler.sv tb/engine/tb_scheduler.sv
ENGINE_SRC_scheduler_spec := rtl/pkg/ficon_pkg.sv rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv \
                          rtl/engine/dispatch_scheduler.sv tb/engine/tb_scheduler_spec.sv
ENGINE_SRC_status      := rtl/pkg/ficon_pkg.sv rtl/engine/status_builder.sv tb/engine/tb_status.sv
ENGINE_SRC_engine_stub := rtl/pkg/ficon_pkg.sv $(ENGINE_UNITS) rtl/engine/engine.sv \
                          tb/engine/engine_slice_stub.sv tb/engine/tb_engine.sv
ENGINE_SRC_engine      := rtl/pkg/ficon_pkg.sv $(ENGINE_SLICE) $(ENGINE_UNITS) rtl/engine/engine.sv tb/engine/tb_engine.sv
ENGINE_SRC_engine_tape := $(ENGINE_SRC_engine)

ENGINE_TOP_ecc         := tb_ecc
ENGINE_TOP_fifo        := tb_fifo
ENGINE_TOP_classifier  := tb_classifier
ENGINE_TOP_scheduler   := tb_scheduler
ENGINE_TOP_scheduler_spec := tb_scheduler_spec
ENGINE_TOP_status      := tb_status
ENGINE_TOP_engine_stub := tb_engine -GCHAINS=0
ENGINE_TOP_engine      := tb_engine
ENGINE_TOP_engine_tape := tb_engine -GVARIANT=1

# A planted-fault copy names its planted file in ENGINE_FOR, and only the benches that
# compile that file are built and run, since no other bench can see the fault. A file
# that no bench compiles runs them all.
ENGINE_FOR ?=
ENGINE_RUNS := $(or $(strip $(foreach test,$(ENGINE_TESTS),$(if $(filter $(ENGINE_FOR),$(ENGINE_SRC_$(test))),$(test)))),$(ENGINE_TESTS))
ENGINE_BINARIES := $(foreach test,$(ENGINE_RUNS),$(ENGINE_DIR)/obj_$(test)/tb)

.PHONY: engine-test engine-plant engine-lint

define ENGINE_TB_RULE
$(ENGINE_DIR)/obj_$(1)/tb: $(ENGINE_SRC_$(1))
	@mkdir -p $$(@D)
	$(or $(ENGINE_SIM_$(1)),$(ENGINE_SIM)) --top-module $(ENGINE_TOP_$(1)) -Mdir $$(@D) -o tb $$^ > $$(@D).build.log 2>&1 || (tail -20 $$(@D).build.log; exit 1)
endef
$(foreach test,$(ENGINE_TESTS),$(eval $(call ENGINE_TB_RULE,$(test))))

# Verilator does not flag a variable driven from two processes, so Yosys checks the drivers too.
engine-lint:
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module engine rtl/pkg/ficon_pkg.sv $(ENGINE_SLICE) $(ENGINE_UNITS) rtl/engine/engine.sv
	yosys -q -p "read_slang $(foreach top,iu_classifier $(ENGINE_OOC_TOP) eng_trace,--top $(top)) rtl/pkg/ficon_pkg.sv $(ENGINE_UNITS); \
	  proc; check -assert"

# A run that crashes, times out or ends without its SUMMARY line counts as a failed case. Cases listed in
# tb/engine/known_misses.txt, each with its reason, are reported but do not fail the target.
engine-test: engine-lint $(ENGINE_BINARIES)
	@rm -f $(ENGINE_DIR)/cases.txt
	@for test in $(ENGINE_RUNS); do \
	  $(ENGINE_RUN) $(ENGINE_DIR)/obj_$$test/tb > $(ENGINE_DIR)/$$test.log 2>&1; \
	  grep "^CASE " $(ENGINE_DIR)/$$test.log | sed "s/^CASE /CASE $$test\//" >> $(ENGINE_DIR)/cases.txt; \
	  grep -q "^SUMMARY " $(ENGINE_DIR)/$$test.log || echo "CASE $$test/run FAIL (no summary)" >> $(ENGINE_DIR)/cases.txt; \
	done
	@known=0; unknown=0; \
	while read -r name rest; do \
	  if grep -q "^$$name " tb/engine/known_misses.txt; then echo "known miss $$name: $$(grep "^$$name " tb/engine/known_misses.txt | cut -d' ' -f2-)"; known=$$((known+1)); \
	  else echo "FAIL $$name $$rest"; unknown=$$((unknown+1)); fi; \
	done < <(grep " FAIL" $(ENGINE_DIR)/cases.txt | sed 's/^CASE //'); \
	passed=$$(grep -c " PASS$$" $(ENGINE_DIR)/cases.txt); failed=$$(grep -c " FAIL" $(ENGINE_DIR)/cases.txt); \
	echo "engine-test: $$passed passed, $$failed failed ($$known known misses)"; test $$unknown -eq 0 -a $$passed -gt 0

# Planted faults from tb/engine/plants.txt (name|test|file|sed expression): each mutant must fail a case
# that is not a known miss.
engine-plant:
	@mkdir -p $(ENGINE_DIR)/plant
	@caught=0; missed=0; \
	while IFS='|' read -r name test file expr; do \
	  dir=$(ENGINE_DIR)/plant/$$name; mkdir -p $$dir; mutant=$$dir/$$(basename $$file); \
	  sed "$$expr" $$file > $$mutant; \
	  if cmp -s $$file $$mutant; then echo "plant $$name: MISSED (mutation did not apply)"; missed=$$((missed+1)); continue; fi; \
	  case $$test in \
	    ecc) sources="$(ENGINE_SRC_ecc)";; fifo) sources="$(ENGINE_SRC_fifo)";; classifier) sources="$(ENGINE_SRC_classifier)";; \
	    scheduler) sources="$(ENGINE_SRC_scheduler)";; scheduler_spec) sources="$(ENGINE_SRC_scheduler_spec)";; status) sources="$(ENGINE_SRC_status)";; \
	    engine_stub) sources="$(ENGINE_SRC_engine_stub)";; engine) sources="$(ENGINE_SRC_engine)";; *) echo "plant $$name: unknown test $$test"; missed=$$((missed+1)); continue;; esac; \
	  sources=$$(echo " $$sources " | sed "s# $$file # $$mutant #"); \
	  top=tb_$$test; [ $$test = engine ] && top=tb_engine; [ $$test = engine_stub ] && top="tb_engine -GCHAINS=0"; \
	  sim='$(ENGINE_SIM)'; [ $$test = scheduler_spec ] && sim='$(ENGINE_SIM_OPT)'; \
	  if ! eval "$$sim" --top-module $$top -Mdir $$dir/obj -o tb $$sources > $$dir/build.log 2>&1; then \
	    echo "plant $$name: MISSED (build failed)"; missed=$$((missed+1)); continue; fi; \
	  $(ENGINE_RUN) $$dir/obj/tb > $$dir/run.log 2>&1; \
	  grep "^CASE .* FAIL" $$dir/run.log > $$dir/failed.txt; \
	  for known in $$(grep "^$$test/" tb/engine/known_misses.txt | cut -d' ' -f1 | cut -d/ -f2); do \
	    grep -v "^CASE $$known " $$dir/failed.txt > $$dir/failed.new; mv $$dir/failed.new $$dir/failed.txt; done; \
	  if [ -s $$dir/failed.txt ]; then \
	    echo "plant $$name: caught, $$(head -1 $$dir/failed.txt)"; caught=$$((caught+1)); \
	  else echo "plant $$name: MISSED"; missed=$$((missed+1)); fi; \
	done < tb/engine/plants.txt; \
	echo "engine-plant: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0

TEST_TARGETS += engine-test
FULL_TARGETS += engine-plant

# BOUNDARY REGISTER PROOF
# eng_skid is proven with one and two stages (the depths in use) and covered; the three-stage proof runs
# in the full set. The planted fault loses the spare word and must fail the two-stage proof.
ENGINE_FORMAL := $(ENGINE_DIR)/formal
ENGINE_SBY    := timeout 600 sby -f

.PHONY: engine-formal engine-formal-full
engine-formal:
	@mkdir -p $(ENGINE_FORMAL)/planted
	@status=0; \
	for task in prove1 prove2 cover2; do \
	  $(ENGINE_SBY) -d $(ENGINE_FORMAL)/$$task formal/eng_skid.sby $$task > $(ENGINE_FORMAL)/$$task.log 2>&1; \
	  result=$$(grep -o "DONE (.*)" $(ENGINE_FORMAL)/$$task.log || echo "no result"); \
	  echo "engine-formal $$task: $$result"; echo "$$result" | grep -q "^DONE (PASS" || status=1; \
	done; \
	sed 's/main_data <= spare_valid ? spare_data : data\[i\];/main_data <= data[i];/' rtl/engine/eng_skid.sv \
	  > $(ENGINE_FORMAL)/planted/eng_skid.sv; \
	sed 's#^rtl/engine/eng_skid.sv#$(ENGINE_FORMAL)/planted/eng_skid.sv#' formal/eng_skid.sby > $(ENGINE_FORMAL)/planted/eng_skid.sby; \
	if cmp -s rtl/engine/eng_skid.sv $(ENGINE_FORMAL)/planted/eng_skid.sv; then \
	  echo "engine-formal planted: MISSED (mutation did not apply)"; status=1; \
	else \
	  $(ENGINE_SBY) -d $(ENGINE_FORMAL)/planted/prove2 $(ENGINE_FORMAL)/planted/eng_skid.sby prove2 \
	    > $(ENGINE_FORMAL)/planted.log 2>&1; \
	  if grep -q "DONE (FAIL" $(ENGINE_FORMAL)/planted.log && grep -q "Assert failed" $(ENGINE_FORMAL)/planted.log; then \
	    echo "engine-formal planted: caught"; else echo "engine-formal planted: MISSED"; status=1; fi; \
	fi; \
	exit $$status

engine-formal-full: engine-formal
	@$(ENGINE_SBY) -d $(ENGINE_FORMAL)/prove3 formal/eng_skid.sby prove3 > $(ENGINE_FORMAL)/prove3.log 2>&1; \
	result=$$(grep -o "DONE (.*)" $(ENGINE_FORMAL)/prove3.log || echo "no result"); \
	echo "engine-formal prove3: $$result"; echo "$$result" | grep -q "^DONE (PASS"

TEST_TARGETS += engine-formal
FULL_TARGETS += engine-formal-full

# QUEUE PROOFS
# k-induction of eng_fifo (direct, buffered and ECC forms at depths 4 and 16) and of slice_queue (depth 16;
# depth 32 in the full set): one freely chosen sequence-numbered word is followed to its place, so every
# word leaves once and in order, and the count and room flags match the stored words. Each file has one
# planted fault, listed in formal/queue_plants.txt, whose bounded check from reset (24 and 40 clocks) must end
# in a counterexample (an induction step failure alone is not counted): a stored_one flag set at one word
# instead of two in eng_fifo, and a word written past the queue while an earlier one lands from memory in
# slice_queue.
QUEUE_PROOFS := eng_fifo:direct4 eng_fifo:direct16 eng_fifo:buffered4 eng_fifo:buffered16 eng_fifo:ecc4 \
                eng_fifo:ecc16 eng_fifo:cover_direct eng_fifo:cover_ecc slice_queue:prove16 slice_queue:cover16
QUEUE_PLANTS := formal/queue_plants.txt

.PHONY: queue-formal queue-formal-full
queue-formal:
	@mkdir -p $(ENGINE_FORMAL)/queue
	@status=0; \
	for proof in $(QUEUE_PROOFS); do file=$${proof%%:*}; task=$${proof#*:}; \
	  $(ENGINE_SBY) -d $(ENGINE_FORMAL)/queue/$$file-$$task formal/$$file.sby $$task > $(ENGINE_FORMAL)/queue/$$file-$$task.log 2>&1; \
	  result=$$(grep -o "DONE (.*)" $(ENGINE_FORMAL)/queue/$$file-$$task.log || echo "no result"); \
	  echo "queue-formal $$file $$task: $$result"; echo "$$result" | grep -q "^DONE (PASS" || status=1; \
	done; \
	while IFS='|' read -r file task source expr; do dir=$(ENGINE_FORMAL)/queue/planted-$$file; \
	  mkdir -p $$dir; sed "$$expr" $$source > $$dir/$$(basename $$source); \
	  sed "s#^$$source#$$dir/$$(basename $$source)#" formal/$$file.sby > $$dir/$$file.sby; \
	  if cmp -s $$source $$dir/$$(basename $$source); then echo "queue-formal planted $$file: MISSED (mutation did not apply)"; status=1; continue; fi; \
	  $(ENGINE_SBY) -d $$dir/$$task $$dir/$$file.sby $$task > $$dir.log 2>&1 < /dev/null; \
	  if grep -q "DONE (FAIL" $$dir.log && grep -q "Assert failed" $$dir.log; then echo "queue-formal planted $$file: caught"; \
	  else echo "queue-formal planted $$file: MISSED"; status=1; fi; \
	done < $(QUEUE_PLANTS); \
	exit $$status

# The depth-32 induction step took 13.5 minutes on one loaded core, past the 10-minute limit of the others.
queue-formal-full: queue-formal
	@timeout 3600 sby -f -d $(ENGINE_FORMAL)/queue/slice_queue-prove32 formal/slice_queue.sby prove32 > $(ENGINE_FORMAL)/queue/slice_queue-prove32.log 2>&1; \
	result=$$(grep -o "DONE (.*)" $(ENGINE_FORMAL)/queue/slice_queue-prove32.log || echo "no result"); \
	echo "queue-formal slice_queue prove32: $$result"; echo "$$result" | grep -q "^DONE (PASS"

TEST_TARGETS += queue-formal
FULL_TARGETS += queue-formal-full

# OUT-OF-CONTEXT TIMING
# Each central unit is placed and routed alone at 100 MHz, a third above the engine clock, on two seeds
# side by side. The classifier has a target of its own.
ENGINE_OOC       := $(ENGINE_DIR)/ooc
ENGINE_OOC_TOP   := park_retry_manager dispatch_scheduler status_builder
ENGINE_OOC_SEEDS := 1 2
ENGINE_PNR       := nice nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
                    --placer static --threads 1 --timing-allow-fail

.PHONY: engine-ooc
engine-ooc:
	@mkdir -p $(ENGINE_OOC)
	@rm -f $(ENGINE_OOC)/*.report.json
	@for top in $(ENGINE_OOC_TOP); do \
	  yosys -q -l $(ENGINE_OOC)/synth_$$top.log -p "read_slang --top $$top rtl/pkg/ficon_pkg.sv $(ENGINE_UNITS); \
	    synth_ecp5 -nowidelut -top $$top -json $(ENGINE_OOC)/$$top.json; tee -o $(ENGINE_OOC)/stat_$$top.txt stat" || exit 1; \
	  for seed in $(ENGINE_OOC_SEEDS); do \
	    $(ENGINE_PNR) --seed $$seed --json $(ENGINE_OOC)/$$top.json --report $(ENGINE_OOC)/$${top}_seed$$seed.report.json \
	      -l $(ENGINE_OOC)/pnr_$${top}_seed$$seed.log > /dev/null 2>&1 & \
	  done; \
	  wait; \
	done
	python3 tb/slice/ooc_check.py 100 $(foreach top,$(ENGINE_OOC_TOP),$(foreach seed,$(ENGINE_OOC_SEEDS),$(ENGINE_OOC)/$(top)_seed$(seed).report.json))

FULL_TARGETS += engine-ooc
