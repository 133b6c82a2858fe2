# ENGINE SLICE
SLICE_DIR   := $(BUILD)/slice
SLICE_RTL   := rtl/pkg/ficon_pkg.sv rtl/engine/secded72.sv rtl/engine/slice_table.sv \
               rtl/engine/slice_queue.sv rtl/engine/slice_fifo.sv rtl/engine/engine_slice.sv
SLICE_TESTS := basic rate hotspot uniform retry error abort frontloss backloss ecc protocol ecc_listed \
               ctx_dev ctx_exch ctx_link ctx_entry ctx_free ctx_ready ctx_wait ctx_op ctx_port \
               back_sweep ctx_backloss ctx_backrace back_reset start_sweep back_twice back_twice_ops back_many_falls back_merged_many ctx_records dh_hold \
               back_return_first ctx_return_first front_resend front_first \
               count_replace ack_old_count up_old_count sweep_abandon first_late count_wrap \
               ctx_state ctx_count ctx_lost end_at_fall ctx_cpl_foreign
SLICE_VERILATOR := verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-DECLFILENAME \
                   -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module slice_tb

.PHONY: slice-test slice-ooc

# The hot-spot test must fail on a mutant that lacks the X-stage forwarding of DEV. A run listed in
# tb/slice/known_misses.txt (variant/test and its reason) that fails is reported as a known miss and does
# not fail the target; a listed run that passes does, so the list is kept up to date.
# A planted-fault copy sets FAIL_FAST, so the check stops at its first failed test
# instead of letting every test of a broken slice run to its time limit.
FAIL_FAST ?=
FAIL_STOP = $(if $(FAIL_FAST),echo "slice-test: stopped at the first failure"; exit 1;)

slice-test:
	@mkdir -p $(SLICE_DIR)/mutant
	verilator --binary --timing -O2 -j 2 --top-module secded_tb -Wno-fatal \
	  rtl/engine/secded72.sv tb/slice/secded_tb.sv --Mdir $(SLICE_DIR)/obj_secded -o secded_tb > $(SLICE_DIR)/build_secded.log 2>&1
	$(SLICE_VERILATOR) -GVARIANT=0 $(SLICE_RTL) tb/slice/slice_tb.sv --Mdir $(SLICE_DIR)/obj_disk -o slice_tb > $(SLICE_DIR)/build_disk.log 2>&1
	$(SLICE_VERILATOR) -GVARIANT=1 $(SLICE_RTL) tb/slice/slice_tb.sv --Mdir $(SLICE_DIR)/obj_tape -o slice_tb > $(SLICE_DIR)/build_tape.log 2>&1
	python3 tb/slice/mutate.py rtl/engine/engine_slice.sv $(SLICE_DIR)/mutant/engine_slice.sv
	$(SLICE_VERILATOR) -GVARIANT=0 $(filter-out rtl/engine/engine_slice.sv,$(SLICE_RTL)) $(SLICE_DIR)/mutant/engine_slice.sv \
	  tb/slice/slice_tb.sv --Mdir $(SLICE_DIR)/obj_mutant -o slice_tb > $(SLICE_DIR)/build_mutant.log 2>&1
	@passed=0; failed=0; known=0; \
	if timeout 60 $(SLICE_DIR)/obj_secded/secded_tb | grep -q '^secded: PASS'; then \
	  passed=$$((passed+1)); echo "pass secded"; else failed=$$((failed+1)); echo "FAIL secded"; fi; \
	for variant in disk tape; do \
	  for t in $(SLICE_TESTS); do \
	    timeout 120 $(SLICE_DIR)/obj_$$variant/slice_tb +test=$$t > $(SLICE_DIR)/$$variant-$$t.log 2>&1; \
	    listed=$$(grep "^$$variant/$$t " tb/slice/known_misses.txt | cut -d' ' -f2-); \
	    if grep -q "^PASS $$t" $(SLICE_DIR)/$$variant-$$t.log; then \
	      if [ -n "$$listed" ]; then failed=$$((failed+1)); echo "FAIL $$variant $$t passes but is listed as a known miss"; $(FAIL_STOP) \
	      else passed=$$((passed+1)); echo "pass $$variant $$t"; fi; \
	    elif [ -n "$$listed" ]; then known=$$((known+1)); echo "known miss $$variant $$t: $$listed"; \
	    else failed=$$((failed+1)); echo "FAIL $$variant $$t (see $(SLICE_DIR)/$$variant-$$t.log)"; $(FAIL_STOP) fi; \
	    grep -h "rate:" $(SLICE_DIR)/$$variant-$$t.log || true; \
	  done; \
	done; \
	timeout 120 $(SLICE_DIR)/obj_mutant/slice_tb +test=hotspot > $(SLICE_DIR)/mutant-hotspot.log 2>&1; \
	if grep -q "^FAIL hotspot" $(SLICE_DIR)/mutant-hotspot.log; then \
	  passed=$$((passed+1)); echo "pass mutant caught"; \
	else failed=$$((failed+1)); echo "FAIL mutant not caught"; fi; \
	echo "slice-test: $$passed passed, $$failed failed, $$known known misses"; \
	test $$failed -eq 0

TEST_TARGETS += slice-test

# Out of context: both variants synthesized alone and placed on seeds 1 and 2, two
# runs side by side. The check fails below the 100 MHz target.
SLICE_OOC := $(SLICE_DIR)/ooc
SLICE_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
             --placer static --threads 1 --timing-allow-fail

slice-ooc:
	@mkdir -p $(SLICE_OOC)
	rm -f $(SLICE_OOC)/*.json
	yosys -q -l $(SLICE_OOC)/synth_disk.log -p "read_slang --top engine_slice -G VARIANT=0 $(SLICE_RTL); \
	  synth_ecp5 -nowidelut -top engine_slice -json $(SLICE_OOC)/disk.json; tee -o $(SLICE_OOC)/stat_disk.txt stat" & disk=$$!; \
	yosys -q -l $(SLICE_OOC)/synth_tape.log -p "read_slang --top engine_slice -G VARIANT=1 $(SLICE_RTL); \
	  synth_ecp5 -nowidelut -top engine_slice -json $(SLICE_OOC)/tape.json; tee -o $(SLICE_OOC)/stat_tape.txt stat" & tape=$$!; \
	wait $$disk && wait $$tape
	for variant in disk tape; do \
	  $(SLICE_PNR) --seed 1 --json $(SLICE_OOC)/$$variant.json --report $(SLICE_OOC)/$${variant}_seed1.json \
	    -l $(SLICE_OOC)/$${variant}_seed1.log > /dev/null 2>&1 & \
	  $(SLICE_PNR) --seed 2 --json $(SLICE_OOC)/$$variant.json --report $(SLICE_OOC)/$${variant}_seed2.json \
	    -l $(SLICE_OOC)/$${variant}_seed2.log > /dev/null 2>&1 & \
	  wait; \
	done
	python3 tb/slice/ooc_check.py 100 $(SLICE_OOC)/disk_seed1.json $(SLICE_OOC)/disk_seed2.json \
	  $(SLICE_OOC)/tape_seed1.json $(SLICE_OOC)/tape_seed2.json

FULL_TARGETS += slice-ooc

# REPLAY BENCH
# One tape slice against stand-ins for the classifier, the back-end and the retry manager. A run listed in
# tb/slice/known_misses.txt as replay/<test> with its reason is a known miss, as in slice-test.
REPLAY_TESTS := plain served refused abort_before abort_after ack_before back_held back_link front_replay \
                ctx_answer twice_during twice_after resent_none resent_requested resent_queued answer_closed answer_room

.PHONY: slice-replay-test
slice-replay-test:
	@mkdir -p $(SLICE_DIR)
	$(SLICE_VERILATOR:slice_tb=replay_tb) -GVARIANT=1 $(SLICE_RTL) tb/slice/replay_tb.sv --Mdir $(SLICE_DIR)/obj_replay \
	  -o replay_tb > $(SLICE_DIR)/build_replay.log 2>&1 || (tail -20 $(SLICE_DIR)/build_replay.log; exit 1)
	@passed=0; failed=0; known=0; \
	for t in $(REPLAY_TESTS); do \
	  timeout 120 $(SLICE_DIR)/obj_replay/replay_tb +test=$$t > $(SLICE_DIR)/replay-$$t.log 2>&1; \
	  listed=$$(grep "^replay/$$t " tb/slice/known_misses.txt | cut -d' ' -f2-); \
	  if grep -q "^PASS $$t" $(SLICE_DIR)/replay-$$t.log; then \
	    if [ -n "$$listed" ]; then failed=$$((failed+1)); echo "FAIL replay $$t passes but is listed as a known miss"; \
	    else passed=$$((passed+1)); echo "pass replay $$t"; fi; \
	  elif [ -n "$$listed" ]; then known=$$((known+1)); echo "known miss replay $$t: $$listed"; \
	  else failed=$$((failed+1)); echo "FAIL replay $$t (see $(SLICE_DIR)/replay-$$t.log)"; fi; \
	done; \
	echo "slice-replay-test: $$passed passed, $$failed failed, $$known known misses"; \
	test $$failed -eq 0
