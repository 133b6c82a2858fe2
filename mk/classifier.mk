# IU CLASSIFIER OUT OF CONTEXT
# The classifier compares device numbers with the image's device count, so both images are synthesized.
# Each is placed on seeds 1 and 2 side by side, the ten worst register groups of each run are listed,
# and the check fails any run below 100 MHz.
CLASSIFIER_OOC      := $(BUILD)/classifier/ooc
CLASSIFIER_TOP      ?= rtl/engine/iu_classifier.sv
CLASSIFIER_VARIANTS ?= disk tape
CLASSIFIER_SEEDS    ?= 1 2
CLASSIFIER_RTL := rtl/pkg/ficon_pkg.sv rtl/engine/eng_ecc.sv rtl/engine/eng_ram.sv rtl/engine/eng_fifo.sv \
                  rtl/engine/classifier_free_list.sv $(CLASSIFIER_TOP)
CLASSIFIER_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
                  --placer static --threads 1 --timing-allow-fail

.PHONY: classifier-ooc

classifier-ooc:
	@mkdir -p $(CLASSIFIER_OOC)
	rm -f $(CLASSIFIER_OOC)/*.json $(CLASSIFIER_OOC)/*.log
	for variant in $(CLASSIFIER_VARIANTS); do \
	  yosys -q -l $(CLASSIFIER_OOC)/synth_$$variant.log -p "read_slang --top iu_classifier \
	    -G VARIANT=$$([ $$variant = tape ] && echo 1 || echo 0) $(CLASSIFIER_RTL); \
	    synth_ecp5 -nowidelut -top iu_classifier -json $(CLASSIFIER_OOC)/$$variant.json; \
	    tee -o $(CLASSIFIER_OOC)/stat_$$variant.txt stat" || exit 1; \
	  for seed in $(CLASSIFIER_SEEDS); do \
	    nice $(CLASSIFIER_PNR) --seed $$seed --json $(CLASSIFIER_OOC)/$$variant.json \
	      --report $(CLASSIFIER_OOC)/$${variant}_seed$$seed.json --detailed-timing-report \
	      --write $(CLASSIFIER_OOC)/$${variant}_seed$${seed}_routed.json -l $(CLASSIFIER_OOC)/$${variant}_seed$$seed.log \
	      > /dev/null 2>&1 & \
	  done; \
	  wait; \
	done
	for variant in $(CLASSIFIER_VARIANTS); do \
	  for seed in $(CLASSIFIER_SEEDS); do \
	    echo "$$variant seed $$seed"; \
	    python3 flow/top_paths.py $(CLASSIFIER_OOC)/$${variant}_seed$${seed}_routed.json \
	      $(CLASSIFIER_OOC)/$${variant}_seed$$seed.json --clock clk --period 10 \
	      --log $(CLASSIFIER_OOC)/$${variant}_seed$$seed.log || exit 1; \
	  done; \
	done
	python3 tb/slice/ooc_check.py 100 \
	  $(foreach variant,$(CLASSIFIER_VARIANTS),$(foreach seed,$(CLASSIFIER_SEEDS),$(CLASSIFIER_OOC)/$(variant)_seed$(seed).json))

FULL_TARGETS += classifier-ooc
