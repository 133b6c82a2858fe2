# PROTOCOL AND PIPELINE MODELS
MURPHI_DIR := $(abspath $(BUILD))/model_check
MURPHI    := models/murphi
MODEL_RUN  = MODEL_DIR=$(MURPHI_DIR) bash $(MURPHI)/check.sh

MODEL_QUIET  := RETRIES=0 ERRORS=0 ABORTS=0 FRONT_LOSSES=0 BACK_LOSSES=0
MODEL_ADMISSION  := EXCHANGES=3 SLOTS=1 LENGTH0=2 LENGTH1=2 LENGTH2=1 MAXLENGTH=2
MODEL_SHORT      := LENGTH0=2 LENGTH1=1 MAXLENGTH=2
MODEL_REPLAY     := TAPE=true REPLAY=true
MODEL_INSIDE     := FRONT_LOSSES=1 INSIDE=2
MODEL_COUNT      := $(MODEL_INSIDE) LOSS_COUNT=true OPS_IN_ORDER=false OPS_DELAYED=true
MODEL_ORDERED    := $(MODEL_INSIDE) RETURN_AFTER_LOSS_OP=true
MODEL_TINY       := EXCHANGES=3 SLOTS=1 LENGTH0=1 LENGTH1=1 LENGTH2=1 MAXLENGTH=1
MODEL_PAIR       := EXCHANGES=2 SLOTS=2 LENGTH0=1 LENGTH1=1 MAXLENGTH=1
MODEL_TWICE      := $(MODEL_COUNT) FRONT_LOSSES=2

.PHONY: model model-tool
model: model-tool
	@mkdir -p $(MURPHI_DIR)
	@failed=0; \
	for tape in false true; do \
	  variant=$$([ $$tape = true ] && echo tape || echo disk); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-retry pass TAPE=$$tape $(MODEL_QUIET) RETRIES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-error pass TAPE=$$tape $(MODEL_QUIET) ERRORS=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-abort pass TAPE=$$tape $(MODEL_QUIET) ABORTS=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-front-loss pass TAPE=$$tape $(MODEL_QUIET) FRONT_LOSSES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-back-loss pass TAPE=$$tape $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-both-losses pass TAPE=$$tape $(MODEL_SHORT) $(MODEL_QUIET) FRONT_LOSSES=1 BACK_LOSSES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-admission pass TAPE=$$tape $(MODEL_ADMISSION) $(MODEL_QUIET) ERRORS=1 FRONT_LOSSES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-admission-abort pass TAPE=$$tape $(MODEL_ADMISSION) $(MODEL_QUIET) ABORTS=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-admission-retry pass TAPE=$$tape $(MODEL_ADMISSION) $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-dh-ahead pass TAPE=$$tape $(MODEL_QUIET) RETRIES=1 DH_CCW=2 || failed=$$((failed + 1)); \
	done; \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-front-loss-unheld pass \
	  $(MODEL_SHORT) $(MODEL_QUIET) FRONT_LOSSES=1 HOLD_DH=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/link_replay.m link pass || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m pipeline-disk pass TAPE=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m pipeline-tape pass TAPE=true || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/back_drop.m back-drop pass || failed=$$((failed + 1)); \
	\
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay pass $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-back-loss pass \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-front-loss pass \
	  $(MODEL_REPLAY) $(MODEL_SHORT) $(MODEL_QUIET) RETRIES=1 FRONT_LOSSES=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-abort pass \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 ABORTS=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-error pass \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 ERRORS=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-admission pass \
	  $(MODEL_REPLAY) $(MODEL_ADMISSION) $(MODEL_QUIET) RETRIES=1 ABORTS=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-drops pass \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 STORE=2 STORE_DROPS=true || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m tape-replay-twice pass \
	  $(MODEL_REPLAY) $(MODEL_SHORT) $(MODEL_QUIET) RETRIES=2 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m replay-path pass || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m replay-path-asking pass QUIET_RECOVERY=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m replay-path-xoff pass RECOVERIES=0 || failed=$$((failed + 1)); \
	\
	for tape in false true; do \
	  variant=$$([ $$tape = true ] && echo tape || echo disk); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-loss-count pass TAPE=$$tape $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) \
	    || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-loss-ordered pass TAPE=$$tape $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_ORDERED) \
	    || failed=$$((failed + 1)); \
	  $(MODEL_RUN) $(MURPHI)/messages.m $$variant-loss-count-twice pass TAPE=$$tape $(MODEL_TINY) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=3 \
	    || failed=$$((failed + 1)); \
	done; \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-twice-pair pass $(MODEL_PAIR) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=2 \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-twice-short pass $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=2 \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-twice-late pass $(MODEL_TINY) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=3 LATE_TAKE=true \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-twice-admission pass $(MODEL_ADMISSION) $(MODEL_QUIET) $(MODEL_TWICE) LENGTH1=1 \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-twice-admitted pass $(MODEL_TINY) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=3 \
	  OLD_FIRST_ENDED=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-admission pass $(MODEL_ADMISSION) $(MODEL_QUIET) $(MODEL_COUNT) \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-retry pass $(MODEL_SHORT) $(MODEL_QUIET) RETRIES=1 $(MODEL_COUNT) \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-ordered-admission pass $(MODEL_ADMISSION) $(MODEL_QUIET) $(MODEL_ORDERED) \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m disk-loss-count-back pass $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) BACK_LOSSES=1 \
	  || failed=$$((failed + 1)); \
	\
	$(MODEL_RUN) $(MURPHI)/messages.m fault-ack-path "stale IU accepted by a reused slot" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) ERRORS=1 ACK_IN_ORDER=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-hold-disk "liveness" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) ERRORS=1 ABORT_ON_HOLD=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-hold-tape "liveness" \
	  TAPE=true $(MODEL_QUIET) ERRORS=1 ABORT_ON_HOLD=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-window "credited CCW with DH queued without its data header" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) WINDOW_TO_DISPATCH=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-back-loss "back-end executes an exchange out of chain order" \
	  $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 LOSS_ENDS_HELD=false BACK_LOSS_ENDS_ALL=false BACK_RULE_CHECKED=false \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-back-all "CCW dispatched for an exchange of a back-end outage" \
	  $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 BACK_LOSS_ENDS_ALL=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-back-refuse "CCW dispatched for an exchange of a back-end outage" \
	  $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 BACK_REFUSE=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-back-quiet "link error of a back-end loss sent before the link returned" \
	  $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 QUIET_BACK_MARKED=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-slot-free "completion for a free slot" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) FRONT_LOSSES=1 's/slots\[s\]\.backend = 0 & !slots/!slots/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-park "exchanges admitted out of arrival order" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) 's/^  if park_count = 0 then/  if true then/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-tape-hold "tape device executes out of delivered order" \
	  TAPE=true $(MODEL_QUIET) RETRIES=1 's/if TAPE | s = r.slot then/if s = r.slot then/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-retry-twice "retried dispatch that was not requested" \
	  $(MODEL_QUIET) RETRIES=1 's/^  queue_push(s, iu.k, true, true, true);/  queue_push(s, iu.k, true, true, true); queue_push(s, iu.k, true, true, true);/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-chain-order "first dispatches out of chain order" \
	  $(MODEL_QUIET) 's/queue_push(s, iu.k, !has_dh(iu.ox, iu.k), false, false);/queue_push(s, iu.k, !has_dh(iu.ox, iu.k), false, true);/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-credit-limit "IU beyond the credit limit" \
	  $(MODEL_QUIET) 's/k < channel\[x\].limit/k <= channel[x].limit/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-n-plus-r "ST_GOOD without exactly N + R dispatches" \
	  $(MODEL_QUIET) RETRIES=1 's/^    ghost\[x\].dispatches\[e.k\] := ghost\[x\].dispatches\[e.k\] + 1;/    if !e.retry then ghost[x].dispatches[e.k] := ghost[x].dispatches[e.k] + 1; endif;/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-credit-repeat "credit limit not increasing" \
	  $(MODEL_QUIET) 's/slots\[s\].target > slots\[s\].granted/slots[s].target >= slots[s].granted/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-dh-modulo "data header widened to another CCW" \
	  $(MODEL_QUIET) DH_CCW=2 DH_MODULO=1 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-quiet-marked "for an exchange the channel does not hold" \
	  $(MODEL_QUIET) FRONT_LOSSES=1 QUIET_MARKED=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-lost-dh "exchange ended while its data header can still come" \
	  $(MODEL_QUIET) FRONT_LOSSES=1 HOLD_DH=false 's/  & slots\[queue\[0\]\.slot\]\.state = SL_OPEN & slots\[queue\[0\]\.slot\]\.marked/  \& slots[queue[0].slot].state = SL_OPEN/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-dh-alone "credited CCW with DH queued without its data header" \
	  $(MODEL_QUIET) 's/^  return HOLD_DH \& has_dh/  return false \& has_dh/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/link_replay.m fault-link-window "IU delivered out of order or twice" \
	  WINDOW=4 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/link_replay.m fault-link-xoff "liveness" \
	  PERIODIC_HEADER=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/link_replay.m fault-link-ack "liveness" \
	  PERIODIC_HEADER=false XOFF_FREE=0 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m fault-dev-history "DEV read differs from sequential execution" \
	  DEV_HISTORY=6 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m fault-exch-history "EXCH read differs from sequential execution" \
	  SLOT_HISTORY=3 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m fault-pop-replay "dispatch record from a stale ENTRY word" \
	  's/if d.head != op.dev_read.head then/if false then/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m fault-queue-order "dispatch out of queue order" \
	  's/      order_head(op.slot);/      order_append(op.slot);/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/slice_pipeline.m fault-ready-twice "READY twice" \
	  's/  if !d.listed then/  if true then/' || failed=$$((failed + 1)); \
	\
	$(MODEL_RUN) $(MURPHI)/back_drop.m fault-drop-flag "record sent before the loss op of its fall passed" \
	  MATCH_COUNT=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/back_drop.m fault-drop-merge "dropping only while a fall is not covered" \
	  ISSUE_LATEST=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/back_drop.m fault-drop-alias "record sent before the loss op of its fall passed" \
	  COUNT=2 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/back_drop.m fault-drop-wrap "record sent before the loss op of its fall passed" \
	  FALLS=17 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/back_drop.m fault-drop-stuck "liveness" \
	  ISSUE_LATEST=false 's/^  dropping -> covered < falls;/  true;/' || failed=$$((failed + 1)); \
	\
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-stale "replay carries another CCW's command" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 REPLAY_CHECKED=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-ended "CCW dispatched for an ended exchange" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 ABORTS=1 REPLAY_ENDED_DROPPED=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-direct "retry for an exchange the channel does not hold" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 ABORTS=1 REFUSAL_TO_SLICE=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-both "retried dispatch that was not requested" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 \
	  's/^      queue_push(s, a.k, true, true, true);/      queue_push(s, a.k, true, true, true); slots[s].retry_k := a.k; slots[s].retry_send := true;/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-free "replay answer for another exchange in a reused slot" \
	  $(MODEL_REPLAY) $(MODEL_ADMISSION) $(MODEL_QUIET) RETRIES=1 ABORTS=1 REPLAY_HOLDS_SLOT=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-orphan "liveness" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 LOSS_CLEARS_REPLAY=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-replay-kept "replay answer that was not requested" \
	  $(MODEL_REPLAY) $(MODEL_QUIET) RETRIES=1 BACK_LOSSES=1 LOSS_CLEARS_ANSWERS=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m fault-path-side-link "liveness" \
	  ANSWER_LINK=false PARK_OPS=0 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m fault-path-xoff "liveness" \
	  ANSWER_LINK=false PARK_OPS=0 RECOVERIES=0 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m fault-path-park-op "no answer waits in the retry manager" \
	  ANSWER_LINK=false PARK_OPS=2 || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/replay_path.m fault-path-room "liveness" ANSWER_FREE=false || failed=$$((failed + 1)); \
	\
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-overtake "for an exchange the channel does not hold" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_INSIDE) OPS_IN_ORDER=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-overtake-admission "for an exchange the channel does not hold" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) $(MODEL_INSIDE) OPS_IN_ORDER=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-early-return "for an exchange the channel does not hold" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_INSIDE) || failed=$$((failed + 1)); \
	MODEL_THREADS=1 $(MODEL_RUN) $(MURPHI)/messages.m fault-loss-mark-first "exchange opened after the return marked" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_INSIDE) OPS_IN_ORDER=false OPS_DELAYED=true MARK_IN_LOSS=true || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-count-first "for an exchange the channel does not hold" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) 's/^  if LOSS_COUNT \& OLD_FIRST_ENDED \& iu.losses < slice_losses then/  if false then/' \
	  's/^    if iu.losses < slice_losses then$$/    if false then/' 's/^  !LOSS_COUNT$$/  true/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-count-ack "acknowledgement of no final status" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) \
	  's/^  if slots\[s\]\.state = SL_ENDED \& slots\[s\]\.losses = n then/  if slots[s].state = SL_ENDED then/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-ack-reuse "old acknowledgement reaches another exchange in a reused slot" \
	  $(MODEL_TINY) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=3 ACK_BY_STATUS_COUNT=false OLD_FIRST_ENDED=false \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-up-late "liveness" \
	  $(MODEL_PAIR) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=1 UP_OP_COUNTED=false || failed=$$((failed + 1)); \
	MODEL_THREADS=1 $(MODEL_RUN) $(MURPHI)/messages.m fault-loss-late-stamp "for an exchange the channel does not hold" \
	  $(MODEL_TINY) $(MODEL_QUIET) $(MODEL_TWICE) INSIDE=2 LATE_TAKE=true STAMP_BEFORE_FALL=false \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-park-hold "an exchange open at a front loss without its status after the return" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) PARK_STATUS_HELD=false || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-park-room "park manager's status FIFO overflow" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) \
	  's/^  return LOSS_COUNT \& iu.kind = IN_CMD \& iu.first \& park_status_count = PARK_STATUSES;/  return false;/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-count-back "link error of a back-end loss sent before the link returned" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) BACK_LOSSES=1 \
	  's/^          slots\[s\]\.losses := slice_losses - 1;/          slots[s].losses := slice_losses;/' \
	  's/^          slots\[s\]\.marked := true;/          slots[s].marked := false;/' || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m fault-loss-park-twice "status for an exchange the channel does not hold" \
	  $(MODEL_SHORT) $(MODEL_QUIET) $(MODEL_COUNT) 's/^  pop_park_status();$$/  park_status_count := park_status_count;/' \
	  || failed=$$((failed + 1)); \
	$(MODEL_RUN) $(MURPHI)/messages.m reset-loses-park-status "an exchange open at a front loss without its status after the return" \
	  $(MODEL_ADMISSION) $(MODEL_QUIET) $(MODEL_COUNT) LOST_PARK_STATUS_EXCUSED=false || failed=$$((failed + 1)); \
	\
	if [ $$failed -ne 0 ]; then echo "model: $$failed run(s) failed"; exit 1; fi; \
	echo "model: every run gave its expected result"

model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur || sudo apt-get install -y rumur
	@command -v rumur > /dev/null || { echo "model: rumur is not installed and cannot be installed"; exit 1; }

FULL_TARGETS += model
