# SYNTHESIS, PLACE AND ROUTE
FLOW_DIR       := $(BUILD)/flow
NEXTPNR        := nextpnr-ecp5 --85k --package CABGA554 --speed 7
# Router2 no longer converges on the images at 71% of the LUT sites, where its
# overuse falls to about 1,200 wires and then grows. Router1 routes them in
# about 25 minutes after the static placer's 12.
PNR_OPTIONS    := --no-promote-globals --placer static --router router1 --threads 2 \
                  --pre-place flow/lock_shell.py --pre-route flow/pair_synchronizers.py --detailed-timing-report
# The reference run keeps each shell unit in its region, because a free
# placement spread the front link's frame receiver towards the engine and left
# its CRC paths at 116 to 121 MHz in the locked runs. The locked runs have no
# free shell cell left, so the regions only matter for the reference run.
export FICON_FLOORPLAN ?= shell
LPF            := constraints/ficon.lpf
LOCK_FILE      := constraints/shell_placement.txt
SEED           ?= 1
SEEDS          := 1 2 3 4
# Router1 has stalled for over an hour on one seed in two full runs, so a run
# is stopped after four hours and reported as not routed. Three hours stopped
# two disk runs at 0a7941f with 2,983 and 5,748 arcs left, still converging on
# a machine loaded with the rate runs.
PNR_LIMIT      ?= 14400
IMAGES         := disk tape
VARIANT_disk   := 0
VARIANT_tape   := 1
CLOCK_TARGETS  := 50,75,125,120,120,120,120
RELATED_CLOCKS := read_clk:sram:5.5

# Both blocks read the whole source list because they share modules (the
# SECDED codes). The content stamps keep a change on one side from rerunning
# the stages behind an unchanged netlist of the other.
BLOCK_SOURCES := $(RTL_SRC)

# The shell's only variant-dependent part, kept out of the shell netlist
VARIANT_MODULES := shell_version
VARIANT_SOURCES := rtl/shell/shell_version.sv
TOP_SOURCES     := $(RTL_PKG) rtl/top/ficon_top.sv $(VARIANT_SOURCES)
PRIMITIVES      = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SIM_PRIM))
TOOL_VERSIONS   = $(shell yosys -V; nextpnr-ecp5 --version 2>&1)

.PHONY: pincheck pincheck-bad crossings-bad clock-routes-bad sram-oe-bad synth-shell synth-disk synth-tape pack-disk pack-tape synth-pack \
        pnr-disk pnr-tape lock lock-bad identity identity-bad bitstreams flow-full FORCE
FORCE:
.PRECIOUS: $(FLOW_DIR)/engine_%.sha $(FLOW_DIR)/engine_%.json $(FLOW_DIR)/%/joined.sha $(FLOW_DIR)/%/joined.json $(FLOW_DIR)/%/pack.sha \
           $(FLOW_DIR)/%/sram_oe.sha

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns when its inputs' content changes and never for a touched file.
define stamp
	@mkdir -p $(@D)
	@echo '$(strip $(1))' > $@.new
	@sha256sum $(2) >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# PIN CHECK
pincheck:
	python3 flow/pincheck.py --lpf $(LPF) --sv rtl/top/ficon_top.sv

pincheck-bad:
	@mkdir -p $(FLOW_DIR)
	@if python3 flow/pincheck.py --lpf tests/cases/bad_pin.lpf --sv rtl/top/ficon_top.sv > $(FLOW_DIR)/pincheck-bad.log; then \
	  cat $(FLOW_DIR)/pincheck-bad.log; echo "pincheck-bad: the pin check passed tests/cases/bad_pin.lpf"; exit 1; fi
	@grep -q "ERROR LVDS output 'fr_tx_data\[3\]' on U1" $(FLOW_DIR)/pincheck-bad.log && grep -q "FAIL, 1 errors" $(FLOW_DIR)/pincheck-bad.log || \
	  { cat $(FLOW_DIR)/pincheck-bad.log; echo "pincheck-bad: the pin check failed for another reason"; exit 1; }
	@echo "pincheck-bad: tests/cases/bad_pin.lpf rejected for its LVDS output on a C/D pair"

# CROSSING CHECK
# The marked synchronizers of all three reports are listed in one netlist. In
# the renamed report one synchronizer's nets carry another name.
CROSSINGS_NETLIST := tests/cases/crossings_netlist.json

crossings-bad:
	@mkdir -p $(FLOW_DIR)
	python3 flow/check_crossings.py tests/cases/crossings_good.json --netlist $(CROSSINGS_NETLIST) --label crossings_good
	@if python3 flow/check_crossings.py tests/cases/crossings_far_pair.json --netlist $(CROSSINGS_NETLIST) \
	    --label crossings_far_pair > $(FLOW_DIR)/crossings-bad.log; then \
	  cat $(FLOW_DIR)/crossings-bad.log; echo "crossings-bad: the crossing check passed tests/cases/crossings_far_pair.json"; exit 1; fi
	@grep -q "u_b_saw_a.meta to .*u_b_saw_a.q_TRELLIS_FF_Q.M 4.84 ns" $(FLOW_DIR)/crossings-bad.log && grep -q "FAIL, 1 nets" $(FLOW_DIR)/crossings-bad.log || \
	  { cat $(FLOW_DIR)/crossings-bad.log; echo "crossings-bad: the crossing check failed for another reason"; exit 1; }
	@echo "crossings-bad: tests/cases/crossings_far_pair.json rejected for its synchronizer pair 4.84 ns apart"
	@if python3 flow/check_crossings.py tests/cases/crossings_renamed.json --netlist $(CROSSINGS_NETLIST) \
	    --label crossings_renamed > $(FLOW_DIR)/crossings-renamed.log; then \
	  cat $(FLOW_DIR)/crossings-renamed.log; echo "crossings-bad: the crossing check passed tests/cases/crossings_renamed.json"; exit 1; fi
	@grep -q "marked synchronizer u_shell.front_link.u_tx_bridge.u_b_saw_a.meta_TRELLIS_FF_Q has no timed hop" $(FLOW_DIR)/crossings-renamed.log && \
	  grep -q "FAIL, 1 marked synchronizers missing" $(FLOW_DIR)/crossings-renamed.log || \
	  { cat $(FLOW_DIR)/crossings-renamed.log; echo "crossings-bad: the crossing check failed for another reason"; exit 1; }
	@echo "crossings-bad: tests/cases/crossings_renamed.json rejected for its renamed synchronizer"

# CLOCK ROUTE CHECK
clock-routes-bad:
	@mkdir -p $(FLOW_DIR)
	python3 flow/check_clock_routes.py tests/cases/clock_routes_good.json
	@if python3 flow/check_clock_routes.py tests/cases/clock_routes_fabric.json > $(FLOW_DIR)/clock-routes-bad.log; then \
	  cat $(FLOW_DIR)/clock-routes-bad.log; echo "clock-routes-bad: the clock route check passed tests/cases/clock_routes_fabric.json"; exit 1; fi
	@grep -q "FAIL u_shell.front_link.tx_sclk .*H01W0100" $(FLOW_DIR)/clock-routes-bad.log || \
	  { cat $(FLOW_DIR)/clock-routes-bad.log; echo "clock-routes-bad: the clock route check failed for another reason"; exit 1; }
	@echo "clock-routes-bad: tests/cases/clock_routes_fabric.json rejected for its link clock on fabric wires"

# SRAM OUTPUT ENABLE CHECK
# The case design puts the enable flop of the SRAM data pads next to them and
# in the far corner of the die. The far one must fail on its margins, and the
# near one checked for the shell's enable net must fail as unable to run.
SRAM_OE_CASE := tests/cases/sram_oe_case.sv
SRAM_OE_NEAR := X124/Y65/SLICEA.FF0
SRAM_OE_FAR  := X4/Y4/SLICEA.FF0
SRAM_OE_DIR  := $(FLOW_DIR)/sram_oe_case
lock_enable   = setattr -set BEL \"$(1)\" w:dq_oe %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i; write_json $(SRAM_OE_DIR)/$(2).json

sram-oe-bad:
	@mkdir -p $(SRAM_OE_DIR)
	yosys -q -l $(SRAM_OE_DIR)/synth.log -p "read_slang $(SRAM_OE_CASE) --top sram_oe_case; \
	  synth_ecp5 -nowidelut -noiopad -nodsp -top sram_oe_case; \
	  $(call lock_enable,$(SRAM_OE_NEAR),near); $(call lock_enable,$(SRAM_OE_FAR),far)"
	for placement in near far; do \
	  $(NEXTPNR) --json $(SRAM_OE_DIR)/$$placement.json --lpf $(LPF) --no-promote-globals --placer static --router router1 \
	    --write $(SRAM_OE_DIR)/$$placement-routed.json -q -l $(SRAM_OE_DIR)/$$placement.log || exit 1; done
	python3 flow/check_sram_oe.py $(SRAM_OE_DIR)/near-routed.json --lpf $(LPF) --net dq_oe $(SRAM_OE_TIMING) \
	  --label "near enable flop" > $(SRAM_OE_DIR)/near.txt || { cat $(SRAM_OE_DIR)/near.txt; exit 1; }
	@tail -n 1 $(SRAM_OE_DIR)/near.txt
	@if python3 flow/check_sram_oe.py $(SRAM_OE_DIR)/far-routed.json --lpf $(LPF) --net dq_oe $(SRAM_OE_TIMING) \
	    --label "far enable flop" > $(SRAM_OE_DIR)/far.txt; then \
	  cat $(SRAM_OE_DIR)/far.txt; echo "sram-oe-bad: the enable check passed the far enable flop"; exit 1; fi
	@grep -q "FAIL, first write setup -[0-9.]* ns" $(SRAM_OE_DIR)/far.txt || \
	  { cat $(SRAM_OE_DIR)/far.txt; echo "sram-oe-bad: the enable check failed the far enable flop for another reason"; exit 1; }
	@tail -n 1 $(SRAM_OE_DIR)/far.txt
	@if python3 flow/check_sram_oe.py $(SRAM_OE_DIR)/near-routed.json --lpf $(LPF) $(SRAM_OE_TIMING) \
	    --label "shell net" > $(SRAM_OE_DIR)/missing.txt; then \
	  cat $(SRAM_OE_DIR)/missing.txt; echo "sram-oe-bad: the enable check passed a design without u_shell.dq_oe"; exit 1; fi
	@grep -q "ERROR no net u_shell.dq_oe" $(SRAM_OE_DIR)/missing.txt && grep -q "FAIL, cannot run" $(SRAM_OE_DIR)/missing.txt || \
	  { cat $(SRAM_OE_DIR)/missing.txt; echo "sram-oe-bad: the enable check failed without u_shell.dq_oe for another reason"; exit 1; }
	@cat $(SRAM_OE_DIR)/missing.txt
	@echo "sram-oe-bad: the far enable flop failed on its margins and the missing net as unable to run"

# SYNTHESIS
# The shell is synthesized once and both images take that one netlist, so its
# cell names are the same in both.
$(FLOW_DIR)/shell.sha: FORCE
	$(call stamp,shell $(TOOL_VERSIONS),$(SIM_PRIM) $(BLOCK_SOURCES) flow/synth_block.tcl)

$(FLOW_DIR)/shell.json: $(FLOW_DIR)/shell.sha
	TOP=shell VARIANT=0 KEEP_LIBRARY=1 OUT=$@ PRIMITIVES="$(PRIMITIVES)" VARIANT_MODULES="$(VARIANT_MODULES)" \
	  SOURCES="$(SIM_PRIM) $(BLOCK_SOURCES)" \
	  yosys -q -l $(FLOW_DIR)/shell.log -c flow/synth_block.tcl

$(FLOW_DIR)/engine_%.sha: FORCE
	$(call stamp,engine $* $(TOOL_VERSIONS),$(SIM_PRIM) $(BLOCK_SOURCES) flow/synth_block.tcl)

$(FLOW_DIR)/engine_%.json: $(FLOW_DIR)/engine_%.sha
	TOP=engine VARIANT=$(VARIANT_$*) KEEP_LIBRARY=0 OUT=$@ PRIMITIVES="$(PRIMITIVES)" VARIANT_MODULES="" \
	  SOURCES="$(SIM_PRIM) $(BLOCK_SOURCES)" \
	  yosys -q -l $(FLOW_DIR)/engine_$*.log -c flow/synth_block.tcl

$(FLOW_DIR)/%/joined.sha: $(FLOW_DIR)/shell.json $(FLOW_DIR)/engine_%.json FORCE
	$(call stamp,join $* $(TOOL_VERSIONS),$(FLOW_DIR)/shell.json $(FLOW_DIR)/engine_$*.json $(TOP_SOURCES) flow/join.tcl)

$(FLOW_DIR)/%/joined.json: $(FLOW_DIR)/%/joined.sha
	SHELL_JSON=$(FLOW_DIR)/shell.json ENGINE_JSON=$(FLOW_DIR)/engine_$*.json VARIANT=$(VARIANT_$*) OUT=$@ \
	  VARIANT_MODULES="$(VARIANT_MODULES)" SOURCES="$(TOP_SOURCES)" yosys -q -l $(FLOW_DIR)/$*/join.log -c flow/join.tcl

synth-shell: $(FLOW_DIR)/shell.json
synth-disk: $(FLOW_DIR)/disk/joined.json
synth-tape: $(FLOW_DIR)/tape/joined.json

# PACKING
$(FLOW_DIR)/%/pack.sha: $(FLOW_DIR)/%/joined.json FORCE
	$(call stamp,pack $* $(TOOL_VERSIONS),$(FLOW_DIR)/$*/joined.json $(LPF))

$(FLOW_DIR)/%/pack.log: $(FLOW_DIR)/%/pack.sha
	python3 flow/pincheck.py --lpf $(LPF) --json $(FLOW_DIR)/$*/joined.json
	$(NEXTPNR) --json $(FLOW_DIR)/$*/joined.json --lpf $(LPF) --no-promote-globals --pack-only -q -l $@.part
	mv $@.part $@

pack-disk: $(FLOW_DIR)/disk/pack.log
pack-tape: $(FLOW_DIR)/tape/pack.log
synth-pack: pack-disk pack-tape
	@grep -h "Total LUT4s\|Total DFFs" $(FLOW_DIR)/disk/pack.log $(FLOW_DIR)/tape/pack.log || true

# PLACE AND ROUTE
# The shell is final and every run is placed with the committed lock. With
# FREEZE_SHELL=0, disk seed 1 becomes the reference run again: it is placed
# freely and `make lock FREEZE_SHELL=0` takes a new lock from it, which a shell
# change would need.
FREEZE_SHELL ?= 1
ifeq ($(FREEZE_SHELL),1)
lock_for = $(LOCK_FILE)
else
lock_for = $(if $(filter disk-1,$(1)-$(2)),,$(LOCK_FILE))
endif

define pnr_run
$(FLOW_DIR)/$(1)/seed$(2)/inputs.sha: $(FLOW_DIR)/$(1)/joined.json $(call lock_for,$(1),$(2)) FORCE
	$$(call stamp,pnr $(1) seed $(2) $(PNR_OPTIONS) floorplan $(FICON_FLOORPLAN) $$(TOOL_VERSIONS),$(FLOW_DIR)/$(1)/joined.json $(LPF) flow/lock_shell.py flow/shell_digest.py flow/pair_synchronizers.py $(call lock_for,$(1),$(2)))

$(FLOW_DIR)/$(1)/seed$(2)/status: $(FLOW_DIR)/$(1)/seed$(2)/inputs.sha
	rm -f $$(@D)/routed.json $$(@D)/report.json
	FICON_SHELL_PLACEMENT=$(call lock_for,$(1),$(2)) FICON_SHELL_NETLIST=$(FLOW_DIR)/shell.json \
	  timeout $(PNR_LIMIT) $(NEXTPNR) --json $(FLOW_DIR)/$(1)/joined.json --lpf $(LPF) \
	  $(PNR_OPTIONS) --seed $(2) --report $$(@D)/report.json --write $$(@D)/routed.json --textcfg $$(@D)/image.config \
	  -q -l $$(@D)/pnr.log; echo $$$$? > $$@
	python3 flow/check_timing.py $$(@D)/pnr.log --report $$(@D)/report.json --label "$(1) seed $(2)" --expect $(CLOCK_TARGETS) \
	  > $$(@D)/timing.txt || true
	python3 flow/check_crossings.py $$(@D)/report.json --netlist $$(@D)/routed.json --log $$(@D)/pnr.log --related $(RELATED_CLOCKS) \
	  --label "$(1) seed $(2)" > $$(@D)/crossings.txt 2>&1 || true
	python3 flow/check_clock_routes.py $$(@D)/routed.json > $$(@D)/clocks.txt 2>&1 || true
	@cat $$(@D)/timing.txt; tail -n 1 $$(@D)/crossings.txt; tail -n 1 $$(@D)/clocks.txt
endef
$(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(eval $(call pnr_run,$(image),$(seed)))))

# SRAM OUTPUT ENABLE
# The enable timing of shell_sram: SRAM clocks by which the data pads' enable
# rises ahead of the first write data (its dq_oe term on delay1), and its idle
# command clocks between a read and a write, read from its parameters. The
# check's margins follow them, and a change of the controller reruns the check.
SRAM_RTL       := rtl/shell/shell_sram.sv
SRAM_OE_LEAD   := 1
SRAM_READ_GAP  := $(shell sed -n 's/^ *parameter int READ_GAP *= *\([0-9]*\).*/\1/p' $(SRAM_RTL))
SRAM_WRITE_GAP := $(shell sed -n 's/^ *parameter int WRITE_GAP *= *\([0-9]*\).*/\1/p' $(SRAM_RTL))
SRAM_OE_TIMING  = --lead $(SRAM_OE_LEAD) --read-gap $(SRAM_READ_GAP) --write-gap $(SRAM_WRITE_GAP)

$(FLOW_DIR)/%/sram_oe.sha: FORCE
	$(call stamp,sram_oe $(SRAM_OE_TIMING) $(TOOL_VERSIONS),flow/check_sram_oe.py $(LPF) $(SRAM_RTL))

$(FLOW_DIR)/%/sram_oe.txt: $(FLOW_DIR)/%/status $(FLOW_DIR)/%/sram_oe.sha
	python3 flow/check_sram_oe.py $(@D)/routed.json --lpf $(LPF) $(SRAM_OE_TIMING) \
	  --label "$(subst /seed, seed ,$*)" > $@ 2>&1 || true
	@tail -n 1 $@

define pnr_image
pnr-$(1): $(FLOW_DIR)/$(1)/seed$$(SEED)/status $(FLOW_DIR)/$(1)/seed$$(SEED)/sram_oe.txt
	@status=0; grep -q "PASS" $(FLOW_DIR)/$(1)/seed$$(SEED)/timing.txt || { echo "pnr-$(1): seed $$(SEED) missed timing"; status=1; }; \
	  grep -q "PASS" $(FLOW_DIR)/$(1)/seed$$(SEED)/sram_oe.txt || { echo "pnr-$(1): seed $$(SEED) fails the SRAM output enable check"; status=1; }; \
	  exit $$$$status
endef
$(foreach image,$(IMAGES),$(eval $(call pnr_image,$(image))))

# SHELL LOCK
ifneq ($(FREEZE_SHELL),1)
$(LOCK_FILE): $(FLOW_DIR)/disk/seed1/status
	@grep -q "Routing complete" $(FLOW_DIR)/disk/seed1/pnr.log || { echo "lock: the reference run did not route, see $(FLOW_DIR)/disk/seed1/pnr.log"; exit 1; }
	@grep -qx 0 $< || echo "lock: the reference run missed timing, the lock is taken from it all the same"
	python3 flow/extract_shell_placement.py $(FLOW_DIR)/disk/seed1/routed.json $@.part --netlist $(FLOW_DIR)/shell.json
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@
endif

lock: $(LOCK_FILE)

# The lock records the digest of the shell netlist it was taken from, and every
# locked run checks it before placement. A netlist with one LUT changed must be
# refused.
lock-bad:
	@mkdir -p $(FLOW_DIR)
	python3 flow/shell_digest.py tests/cases/lock_netlist.json --lock tests/cases/lock_placement.txt
	@if python3 flow/shell_digest.py tests/cases/lock_netlist_changed.json --lock tests/cases/lock_placement.txt \
	    > $(FLOW_DIR)/lock-bad.log 2>&1; then \
	  cat $(FLOW_DIR)/lock-bad.log; echo "lock-bad: the lock check passed a changed shell netlist"; exit 1; fi
	@grep -q "differs from the one tests/cases/lock_placement.txt was taken from" $(FLOW_DIR)/lock-bad.log || \
	  { cat $(FLOW_DIR)/lock-bad.log; echo "lock-bad: the lock check failed for another reason"; exit 1; }
	@echo "lock-bad: tests/cases/lock_netlist_changed.json refused against tests/cases/lock_placement.txt"

identity: $(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(FLOW_DIR)/$(image)/seed$(seed)/status))
	@status=0; for image in $(IMAGES); do for seed in $(SEEDS); do \
	  run=$(FLOW_DIR)/$$image/seed$$seed; \
	  if grep -q "Routing complete" $$run/pnr.log; then \
	    result=$$(python3 flow/check_shell_identity.py $(FLOW_DIR)/disk/seed1/routed.json $$run/routed.json) || status=1; \
	    echo "$$image seed $$seed: $$(echo "$$result" | tail -1)"; \
	  else echo "$$image seed $$seed: not routed, identity not checked"; status=1; fi; \
	done; done; exit $$status

identity-bad: $(FLOW_DIR)/disk/seed1/status
	python3 flow/move_shell_cell.py $(FLOW_DIR)/disk/seed1/routed.json $(FLOW_DIR)/identity-bad.json
	@if python3 flow/check_shell_identity.py $(FLOW_DIR)/disk/seed1/routed.json $(FLOW_DIR)/identity-bad.json; then \
	  echo "identity-bad: the identity check passed a moved cell"; exit 1; fi
	@echo "identity-bad: the identity check rejected the moved cell as expected"

# BITSTREAMS
# Each image is released from its committed seed. The disk image's is seed 4,
# because seed 1 missed the engine clock by 1.70 MHz at cf17214 (a path from
# the status builder's round-robin into its output register's reset). The tape
# image's is seed 2, because seed 1 missed it by 1.30 MHz with the lock of
# 99847b8 (a slice's context-sweep flag, whose reset input takes the engine
# reset through three LUTs).
COMMITTED_SEED_disk := 4
COMMITTED_SEED_tape := 2

define bitstream
$(FLOW_DIR)/$(1)/image.bit: $(FLOW_DIR)/$(1)/seed$(COMMITTED_SEED_$(1))/status
	@grep -q "Routing complete" $$(<D)/pnr.log || { echo "bitstream: $(1) seed $(COMMITTED_SEED_$(1)) did not route"; exit 1; }
	ecppack --compress --input $$(<D)/image.config --bit $$@
endef
$(foreach image,$(IMAGES),$(eval $(call bitstream,$(image))))

bitstreams: $(foreach image,$(IMAGES),$(FLOW_DIR)/$(image)/image.bit)

# FULL RUN
# Each image must meet timing on its committed seed and on at least one other
# seed, and its crossings, clock routes and SRAM output enable must pass on
# every seed.
flow-full: identity identity-bad bitstreams $(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(FLOW_DIR)/$(image)/seed$(seed)/sram_oe.txt))
	@status=0; for image in $(IMAGES); do others=0; \
	  committed=$$( [ $$image = disk ] && echo $(COMMITTED_SEED_disk) || echo $(COMMITTED_SEED_tape) ); \
	  for seed in $(SEEDS); do cat $(FLOW_DIR)/$$image/seed$$seed/timing.txt; \
	    tail -n 1 $(FLOW_DIR)/$$image/seed$$seed/crossings.txt; grep -q PASS $(FLOW_DIR)/$$image/seed$$seed/crossings.txt || status=1; \
	    tail -n 1 $(FLOW_DIR)/$$image/seed$$seed/clocks.txt; grep -q PASS $(FLOW_DIR)/$$image/seed$$seed/clocks.txt || status=1; \
	    tail -n 1 $(FLOW_DIR)/$$image/seed$$seed/sram_oe.txt; grep -q PASS $(FLOW_DIR)/$$image/seed$$seed/sram_oe.txt || status=1; \
	    if grep -q PASS $(FLOW_DIR)/$$image/seed$$seed/timing.txt; then [ $$seed = $$committed ] || others=$$((others + 1)); \
	    elif [ $$seed = $$committed ]; then echo "flow-full: $$image misses timing on its committed seed $$seed"; status=1; fi; done; \
	  [ $$others -ge 1 ] || { echo "flow-full: $$image meets timing on no seed besides its committed one"; status=1; }; done; exit $$status

TEST_TARGETS += pincheck pincheck-bad crossings-bad clock-routes-bad sram-oe-bad lock-bad synth-pack
FULL_TARGETS += flow-full
