MURPHI_BUILD := $(BUILD)/model
MURPHI_SOURCES := $(wildcard formal/murphi/*.m)
MURPHI_MODELS := swath_order swath_exchange swath_pipeline host_replay
MURPHI_TIME ?= 300
MURPHI_THREADS ?= 3
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

# planted faults, each an edit of one model and the error it must raise
murphi.owner-no-wait.model := swath_order
murphi.owner-no-wait.edit := s/^       | (writer\[b\].seam = POLLED \& !(writer\[neighbor(b)\].live \& !before(writer\[b\].row, writer\[neighbor(b)\].next))))/       | writer[b].seam = POLLED)/
murphi.owner-no-wait.expect := seam zones from a partly written halo

murphi.owner-waits-for-halo.model := swath_order
murphi.owner-waits-for-halo.edit := s/^    if tagged | !writer\[n\].live then/    if tagged \& !halo[k].empty then/
murphi.owner-waits-for-halo.expect := liveness property "swath completes once disturbances end" violated

murphi.filled-row-no-head.model := swath_order
murphi.filled-row-no-head.edit := s/^    if owner != b then$$/    if owner != b \& !fill then/
murphi.filled-row-no-head.expect := seam degraded while its neighbor was live

murphi.halo-tag-ignored.model := swath_order
murphi.halo-tag-ignored.edit := s/^  return (r \/ SLOTS) % HALO_TAGS;/  return 0;/
murphi.halo-tag-ignored.expect := seam zones from the halo of another row

murphi.free-check-one-side.model := swath_order
murphi.free-check-one-side.edit := s/^    if proc\[s\].effective < f then/    if proc[s].effective > f | f = ROWS then/
murphi.free-check-one-side.expect := slot written while its old row may still be read

murphi.floor-counts-lost.model := swath_order
murphi.floor-counts-lost.edit := s/forall b: writer_t do !writer\[b\].live | writer\[b\].row > floor endforall/forall b: writer_t do writer[b].row > floor endforall/
murphi.floor-counts-lost.expect := deadlock

murphi.live-drops-mid-row.model := swath_order
murphi.live-drops-mid-row.edit := s/^                  | (writer\[b\].along \& !writer\[b\].filled\[writer\[b\].next % SLOTS\]);/                  ;/
murphi.live-drops-mid-row.expect := seam zones from a partly written halo

murphi.completion-kept-at-follow.model := swath_exchange
murphi.completion-kept-at-follow.edit := /^    proc\[s\].fresh := false;$$/{n;d}
murphi.completion-kept-at-follow.expect := side loaded a value proc_clk does not hold

murphi.hold-keeps-stepping.model := swath_exchange
murphi.hold-keeps-stepping.edit := s/^    proc\[s\].mode != HOLD \& proc\[s\].crossing < completion()/    proc[s].crossing < completion()/
murphi.hold-keeps-stepping.expect := side loaded a value proc_clk does not hold

murphi.load-ignores-reset-view.model := swath_exchange
murphi.load-ignores-reset-view.edit := s/^    \& !proc\[s\].resetting$$/    \& true/
murphi.load-ignores-reset-view.expect := follow seen by a running side

murphi.follow-at-once.model := swath_exchange
murphi.follow-at-once.edit := /^    \& (proc\[s\].mode = COPY -> proc\[s\].effective = tx\[s\].free \& !tx\[s\].closing)$$/d
murphi.follow-at-once.expect := rows sent counted as dropped

murphi.follow-before-step.model := swath_exchange
murphi.follow-before-step.edit := s/^    \& (proc\[s\].mode = COPY -> proc\[s\].effective = tx\[s\].free \& !tx\[s\].closing)$$/    \& (proc[s].mode = COPY -> proc[s].effective = tx[s].free)/
murphi.follow-before-step.expect := rows sent counted as dropped

murphi.step-cut-by-reset.model := swath_exchange
murphi.step-cut-by-reset.edit := s/^  tx\[s\].mode := RESETTING;$$/&\n  tx[s].closing := false;/
murphi.step-cut-by-reset.expect := rows sent counted as dropped

murphi.free-cleared-by-reset.model := swath_exchange
murphi.free-cleared-by-reset.edit := s/^  tx\[s\].loaded := false;$$/&\n  tx[s].free := 0;/
murphi.free-cleared-by-reset.expect := free pointer moved back

murphi.publish-before-landing.model := swath_pipeline
murphi.publish-before-landing.edit := s/^        if idle then$$/        if true then/; s/^        writer\[b\].publish := R_GAP;$$/        writer[b].publish := R_IDLE_WAIT;/; /^        writer\[b\].gap := 2;$$/d
murphi.publish-before-landing.expect := row sent with a stale column

murphi.owner-wait-off-by-one.model := swath_pipeline
murphi.owner-wait-off-by-one.edit := s/^        if was\[b\].neighbor_next\[s\] <= r then/        if was[b].neighbor_next[s] < r then/
murphi.owner-wait-off-by-one.expect := seam zones from a partly written halo

murphi.next-row-unblocked.model := swath_pipeline
murphi.next-row-unblocked.edit := s/^      if was\[b\].count > 0 \& !was\[b\].blocked then/      if was[b].count > 0 then/
murphi.next-row-unblocked.expect := write carries the slot of another row

murphi.pipeline-halo-tag-ignored.model := swath_pipeline
murphi.pipeline-halo-tag-ignored.edit := s/^  return (r \/ SLOTS) % HALO_TAGS;/  return 0;/
murphi.pipeline-halo-tag-ignored.expect := seam zones from the halo of another row

murphi.key-sequence-only.model := host_replay
murphi.key-sequence-only.edit := s/return sent\[i\].seq = sent\[j\].seq & sent\[i\].port = sent\[j\].port & sent\[i\].payload = sent\[j\].payload;/return sent[i].seq = sent[j].seq;/
murphi.key-sequence-only.expect := stored reply sent for a different request

murphi.key-without-source.model := host_replay
murphi.key-without-source.edit := s/if !isundefined(cached) & source(cached) = source(j) & same_key(cached, j) then/if !isundefined(cached) \& same_key(cached, j) then/
murphi.key-without-source.expect := stored reply sent for a different request

murphi.key-for-current-host.model := host_replay
murphi.key-for-current-host.edit := s/if !isundefined(cached) & source(cached) = source(j) & same_key(cached, j) then/if !isundefined(cached) \& source(j) = host \& same_key(cached, j) then/
murphi.key-for-current-host.expect := stored reply sent for a different request

murphi.clear-after-store.model := host_replay
murphi.clear-after-store.edit := /^      undefine cached;$$/d; s/^      cached := j;$$/      cached := j;\n    endif;\n    if sent[j].payload = HOST_TOOL | sent[j].payload = HOST_PEER then\n      undefine cached;/
murphi.clear-after-store.expect := write executed twice

murphi.reply-by-sequence.model := host_replay
murphi.reply-by-sequence.edit := s/return sent\[content\].seq = sent\[waiting\].seq & sent\[content\].payload = sent\[waiting\].payload;/return sent[content].seq = sent[waiting].seq;/
murphi.reply-by-sequence.expect := reply taken for another request

murphi.network-reorders.model := host_replay
murphi.network-reorders.edit := s/^  j := tool_requests.item\[0\];/  j := tool_requests.item[tool_requests.count - 1];/; s/^  drop_request(0);/  drop_request(tool_requests.count - 1);/
murphi.network-reorders.expect := write executed twice

murphi.tool-repeats-request.model := host_replay
murphi.tool-repeats-request.edit := s/^        j >= tool.issued$$/        true/
murphi.tool-repeats-request.expect := reply taken for another request

murphi.peer-hands-back.model := host_replay
murphi.peer-hands-back.edit := s/d != WRITE_B & d != HOST_TOOL &/d != WRITE_B \&/
murphi.peer-hands-back.expect := write executed twice

murphi.reply-cleared-by-own-reset.model := host_replay
murphi.reply-cleared-by-own-reset.edit := /^rule "port resets at its own request"$$/,/^end;$$/s/^  lose_requests();$$/&\n  undefine cached;/
murphi.reply-cleared-by-own-reset.expect := write executed twice

murphi.go-kept-by-own-reset.model := host_replay
murphi.go-kept-by-own-reset.edit := /^rule "port resets at its own request"$$/,/^end;$$/{/^  port.go := false;$$/d}
murphi.go-kept-by-own-reset.expect := port reset twice for one request

murphi.bit-kept-by-own-reset.model := host_replay
murphi.bit-kept-by-own-reset.edit := /^rule "port resets at its own request"$$/,/^end;$$/{/^  port.requested := false;$$/d}
murphi.bit-kept-by-own-reset.expect := port reset twice for one request

murphi.bit-kept-by-other-reset.model := host_replay
murphi.bit-kept-by-other-reset.edit := /^rule "eth_tx reset of another cause"$$/,/^end;$$/{/^  port.requested := false;$$/d}
murphi.bit-kept-by-other-reset.expect := port reset twice for one request

murphi.store-kept-by-proc-reset.model := host_replay
murphi.store-kept-by-proc-reset.edit := /^rule "proc_clk reset"$$/,/^end;$$/s/^  clear_store();$$/  for j: request_t do executed[j] := false; endfor;/
murphi.store-kept-by-proc-reset.expect := stored reply for a write that a reset undid

MURPHI_FAULTS := owner-no-wait owner-waits-for-halo filled-row-no-head halo-tag-ignored free-check-one-side \
	floor-counts-lost live-drops-mid-row completion-kept-at-follow hold-keeps-stepping load-ignores-reset-view \
	publish-before-landing owner-wait-off-by-one next-row-unblocked pipeline-halo-tag-ignored \
	key-sequence-only key-without-source key-for-current-host clear-after-store reply-by-sequence \
	network-reorders tool-repeats-request peer-hands-back follow-at-once follow-before-step step-cut-by-reset \
	free-cleared-by-reset reply-cleared-by-own-reset go-kept-by-own-reset bit-kept-by-own-reset \
	bit-kept-by-other-reset store-kept-by-proc-reset

.PHONY: model model-tools model-faults

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass) model-faults
	@cd $(MURPHI_BUILD) && for name in $(MURPHI_MODELS); do \
		printf '%-16s %s\n' $$name "$$(grep -E 'states, [0-9]+ rules fired' $$name.log | sed 's/^[[:space:]]*//')"; done

model-faults: $(MURPHI_FAULTS:%=$(MURPHI_BUILD)/fault/%.pass)

model-tools:
	@command -v rumur > /dev/null || { echo "rumur not found on PATH (apt package rumur)"; exit 1; }
	@command -v $(MURPHI_CC) > /dev/null || { echo "$(MURPHI_CC) not found on PATH"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout not found on PATH"; exit 1; }

# a run over MURPHI_TIME seconds fails
$(MURPHI_BUILD)/%.pass: formal/murphi/%.m | model-tools
	mkdir -p $(MURPHI_BUILD)
	rm -f $@
	rumur --colour off --deadlock-detection stuck --threads $(MURPHI_THREADS) $< --output $(MURPHI_BUILD)/$*.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) $(MURPHI_BUILD)/$*.c -o $(MURPHI_BUILD)/$* -lpthread
	@status=0; timeout $(MURPHI_TIME) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MURPHI_TIME) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: checker failed with status $$status, see $(MURPHI_BUILD)/$*.log"; exit 1; fi
	@grep -q 'No error found' $(MURPHI_BUILD)/$*.log || { echo "$*: no 'No error found' line"; exit 1; }
	@grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MURPHI_BUILD)/$*.log || \
		{ echo "$*: no state count line"; exit 1; }
	touch $@

# Planted faults run on one thread, so the first error found is always the same one. Their covers are
# taken out, because rumur checks liveness only once every cover has been hit.
MURPHI_NO_COVERS := -e '/^ *cover ".*;$$/d' -e '/^ *cover "/,/;$$/d'

$(MURPHI_BUILD)/fault/%.pass: $(MURPHI_SOURCES) | model-tools
	mkdir -p $(MURPHI_BUILD)/fault
	rm -f $@
	@test -n "$(murphi.$*.model)" || { echo "fault $* has no model"; exit 1; }
	sed $(MURPHI_NO_COVERS) formal/murphi/$(murphi.$*.model).m > $(MURPHI_BUILD)/fault/$*.base.m
	sed -e '$(murphi.$*.edit)' $(MURPHI_NO_COVERS) formal/murphi/$(murphi.$*.model).m > $(MURPHI_BUILD)/fault/$*.m
	@! cmp -s $(MURPHI_BUILD)/fault/$*.base.m $(MURPHI_BUILD)/fault/$*.m || \
		{ echo "fault $*: edit did not apply"; exit 1; }
	rumur --colour off --deadlock-detection stuck --threads 1 $(MURPHI_BUILD)/fault/$*.m \
		--output $(MURPHI_BUILD)/fault/$*.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) $(MURPHI_BUILD)/fault/$*.c -o $(MURPHI_BUILD)/fault/$* -lpthread
	@status=0; timeout $(MURPHI_TIME) $(MURPHI_BUILD)/fault/$* > $(MURPHI_BUILD)/fault/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "fault $*: not reported"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "fault $*: timed out after $(MURPHI_TIME) s"; exit 1; fi
	@grep -qF '$(murphi.$*.expect)' $(MURPHI_BUILD)/fault/$*.log || \
		{ echo 'fault $*: expected $(murphi.$*.expect)'; grep -m1 -A2 'error trace for the error' $(MURPHI_BUILD)/fault/$*.log; exit 1; }
	@echo 'fault $*: $(murphi.$*.expect)'
	touch $@
