# Proofs of the slice link, slice reset and credits

.PHONY: formal test-formal formal-eco-tree

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
FORMAL = $(BUILD)/formal
FORMAL_JOBS = 2
FORMAL_PROOFS = slice:queue slice:cleared slice:credit slice:merge slice:clearwait slice:reach \
  top:slicereset top:clamp top:credits_link0 top:credits_link1 top:credits_link2 top:credits_link3 top:buffer top:reach \
  top:eco
FORMAL_FAULTS = slice:queue_drop slice:cleared_drop slice:credit_drop slice:merge_drop slice:clearwait_drop \
  top:slicereset_drop top:clamp_drop top:credits_drop top:eco_drop

# Give the ECO tasks a copy of the proof files next to the patched RTL
# The proof files read ../rtl, so the copy links rtl to the patched sources of the drain ECO.
formal-eco-tree: eco-source
	@rm -rf $(FORMAL)/eco_tree
	@mkdir -p $(FORMAL)/eco_tree
	@cp -r formal $(FORMAL)/eco_tree/formal
	@ln -s $(abspath $(ECO_SOURCE))/rtl $(FORMAL)/eco_tree/rtl
	@echo "formal: ECO tasks read $(ECO_SOURCE)/rtl"

# Run one task of a proof file and print its status
# $(1) list of file:task pairs, $(2) status that each must end in
define formal_run
	@mkdir -p $(FORMAL)
	@echo $(1) | tr ' ' '\n' | xargs -P $(FORMAL_JOBS) -I{} sh -c ' \
	  file=$${1%%:*}; task=$${1##*:}; dir=$(abspath $(FORMAL))/$${file}_$${task}; \
	  case $$task in eco*) source=$(abspath $(FORMAL))/eco_tree/formal;; *) source=formal;; esac; \
	  echo "formal: $$file $$task running"; \
	  (cd $$source && sby -f $$file.sby -d $$dir $$task) > $$dir.log 2>&1; \
	  echo "formal: $$file $$task $$(cut -d" " -f1 $$dir/status 2>/dev/null || echo ERROR)"' sh {}
	@failed=0; for pair in $(1); do \
	  file=$${pair%%:*}; task=$${pair##*:}; status=$$(cut -d' ' -f1 $(FORMAL)/$${file}_$${task}/status 2>/dev/null); \
	  if [ "$$status" != "$(2)" ]; then echo "formal: $$file $$task ended in $${status:-no status}, not $(2)"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "formal: all $(words $(1)) tasks ended in $(2)"
endef

# Prove the facts and the mutant agreements under the specification's rules
formal: formal-eco-tree
	$(call formal_run,$(FORMAL_PROOFS),PASS)

# Drop one rule from each proof, which must then fail
test-formal: formal-eco-tree
	$(call formal_run,$(FORMAL_FAULTS),FAIL)
