# Proofs of the slice and the top

.PHONY: formal-proofs test-formal-proofs

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
# queue.sby proves the slice's one-entry queue, slice.sby its credit, merge and CLEAR facts, top.sby the slice
# reset, the clamps and the top's reach. gates.sby compares the gated flags and merge stage with their ungated
# forms in formal/ungated. banks.sby proves the leaf banks' write-skip (a skipped bank would be written with the
# word it holds, and the merge takes a bank's read data only after an access to that bank) and fails without the
# refill rule or with one term of a bank enable dropped.
FORMAL = $(BUILD)/formal
FORMAL_JOBS = 2
FORMAL_PROOFS = queue:queue queue:queue_reach slice:credit slice:merge slice:clearwait \
  top:slicereset top:clamp top:reach gates:flags gates:merge banks:words banks:words_reach
FORMAL_FAULTS = queue:queue_drop queue:queue_short slice:credit_drop slice:merge_drop slice:clearwait_drop \
  top:slicereset_drop top:clamp_drop gates:flags_drop gates:flags_drop_read \
  gates:flags_drop_clear gates:merge_drop gates:merge_drop_merged banks:words_refill_free banks:words_drop_write \
  banks:words_drop_read

# Run each task of a proof file and print its status and time
# The proof files read ../rtl from formal/. $(1) list of file:task pairs, $(2) status that each must end in
define formal_run
	@mkdir -p $(FORMAL)
	@echo $(1) | tr ' ' '\n' | xargs -P $(FORMAL_JOBS) -I{} sh -c ' \
	  file=$${1%%:*}; task=$${1##*:}; dir=$(abspath $(FORMAL))/$${file}_$${task}; start=$$(date +%s); \
	  rm -rf $$dir; echo "formal: $$file $$task running"; \
	  (cd formal && sby -f $$file.sby -d $$dir $$task) > $$dir.log 2>&1; \
	  echo "formal: $$file $$task $$(cut -d" " -f1 $$dir/status 2>/dev/null || echo ERROR) in $$(( $$(date +%s) - start )) s"' sh {}
	@failed=0; for pair in $(1); do \
	  file=$${pair%%:*}; task=$${pair##*:}; status=$$(cut -d' ' -f1 $(FORMAL)/$${file}_$${task}/status 2>/dev/null); \
	  if [ "$$status" != "$(2)" ]; then echo "formal: $$file $$task ended in $${status:-no status}, not $(2)"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "formal: all $(words $(1)) tasks ended in $(2)"
endef

# Prove the queue, slice, top, gate and bank facts
formal-proofs:
	$(call formal_run,$(FORMAL_PROOFS),PASS)

# Drop one rule, or one queue entry, from each proof, which must then fail
test-formal-proofs:
	$(call formal_run,$(FORMAL_FAULTS),FAIL)
