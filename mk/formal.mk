# Proofs of the release 1.2 slice

.PHONY: formal-1.2 test-formal-1.2 formal-1.2-tree

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
# The queue, cleared and reach tasks of slice.sby and the credit, buffer and ECO tasks of top.sby probe the
# registers of the four-entry queue, which the release 1.2 queue does not have. queue.sby proves the slice's
# facts on the one-entry queue in their place, and links.sby the links' credits and buffers. banks.sby proves
# the leaf banks' write-skip (a skipped bank would be written with the word it holds, and the merge takes a
# bank's read data only after an access to that bank) and fails without the refill rule or with one term of
# a bank enable dropped.
FORMAL_1_2 = $(BUILD)/formal-1.2
FORMAL_1_2_JOBS = 2
FORMAL_1_2_PROOFS = queue:queue queue:queue_reach slice:credit slice:merge slice:clearwait \
  top:slicereset top:clamp top:reach gates:flags gates:merge banks:words banks:words_reach
FORMAL_1_2_FAULTS = queue:queue_drop queue:queue_short slice:credit_drop slice:merge_drop slice:clearwait_drop \
  top:slicereset_drop top:clamp_drop gates:flags_drop gates:flags_drop_read \
  gates:flags_drop_clear gates:merge_drop gates:merge_drop_merged banks:words_refill_free banks:words_drop_write \
  banks:words_drop_read

# Give the proofs a copy of the proof files next to the release 1.2 RTL
# The proof files read ../rtl, so the copy links rtl to the patched sources. The slice of release 1.2 clocks
# its banks, flags and merge registers through gates, so the copy of slice.sby also reads the gate and its
# cell and proves with every clock edge apart. gates.sby compares the gated modules with those of release 1.1,
# which it reads from ../rtl_1_1, linked to the repository's own RTL.
formal-1.2-tree: source-1.2
	@rm -rf $(FORMAL_1_2)/tree
	@mkdir -p $(FORMAL_1_2)/tree
	@cp -r formal $(FORMAL_1_2)/tree/formal
	@sed -i -e 's/^\[options\]$$/[options]\nmulticlock on/' -e 's/--top slice_check hiz_leaf_bank.sv/--top slice_check cells.sv hiz_clock_gate.sv hiz_leaf_bank.sv/' \
	  -e 's|^macro_boxes.v$$|cells.sv\nmacro_boxes.v\n../rtl/lib/hiz_clock_gate.sv|' $(FORMAL_1_2)/tree/formal/slice.sby
	@ln -s $(abspath $(R12_SOURCE))/rtl $(FORMAL_1_2)/tree/rtl
	@ln -s $(abspath rtl) $(FORMAL_1_2)/tree/rtl_1_1
	@echo "formal-1.2: proofs read $(R12_SOURCE)/rtl, and release 1.1 from rtl"

# Run each task of a proof file and print its status and time
# $(1) list of file:task pairs, $(2) status that each must end in
define formal_1_2_run
	@echo $(1) | tr ' ' '\n' | xargs -P $(FORMAL_1_2_JOBS) -I{} sh -c ' \
	  file=$${1%%:*}; task=$${1##*:}; dir=$(abspath $(FORMAL_1_2))/$${file}_$${task}; start=$$(date +%s); \
	  echo "formal-1.2: $$file $$task running"; \
	  (cd $(FORMAL_1_2)/tree/formal && sby -f $$file.sby -d $$dir $$task) > $$dir.log 2>&1; \
	  echo "formal-1.2: $$file $$task $$(cut -d" " -f1 $$dir/status 2>/dev/null || echo ERROR) in $$(( $$(date +%s) - start )) s"' sh {}
	@failed=0; for pair in $(1); do \
	  file=$${pair%%:*}; task=$${pair##*:}; status=$$(cut -d' ' -f1 $(FORMAL_1_2)/$${file}_$${task}/status 2>/dev/null); \
	  if [ "$$status" != "$(2)" ]; then echo "formal-1.2: $$file $$task ended in $${status:-no status}, not $(2)"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "formal-1.2: all $(words $(1)) tasks ended in $(2)"
endef

# Prove the queue and the slice facts on the release 1.2 RTL
formal-1.2: formal-1.2-tree
	$(call formal_1_2_run,$(FORMAL_1_2_PROOFS),PASS)

# Drop one rule, or one queue entry, from each proof, which must then fail
test-formal-1.2: formal-1.2-tree
	$(call formal_1_2_run,$(FORMAL_1_2_FAULTS),FAIL)
