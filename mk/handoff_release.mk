# Hand-off of both grades

.PHONY: handoff-release check-handoff-release test-check-handoff-release

RELEASE_HANDOFF = build/handoff
RELEASE_HANDOFF_TEST = build/handoff-release-test
RELEASE_GRADES = $(foreach grade,$(GRADES),$(grade)=$(CORE_PERIOD_PS_$(grade)))

# Copy each grade's hand-off into a folder named by its grade
# Each grade's own steps build and check its hand-off, so a missing one fails here instead of being built again.
handoff-release:
	@for grade in $(GRADES); do \
	  [ -f build/$$grade/handoff/MANIFEST ] || { echo "handoff-release: build/$$grade/handoff has no MANIFEST"; exit 1; }; \
	done
	@rm -rf $(RELEASE_HANDOFF).new && mkdir -p $(RELEASE_HANDOFF).new
	@for grade in $(GRADES); do cp -r build/$$grade/handoff $(RELEASE_HANDOFF).new/$$grade || exit 1; done
	@rm -rf $(RELEASE_HANDOFF) && mv $(RELEASE_HANDOFF).new $(RELEASE_HANDOFF)
	@echo "handoff-release: grades $(GRADES) in $(RELEASE_HANDOFF)"

check-handoff-release: handoff-release
	@python3 scripts/check_handoff_release.py $(RELEASE_HANDOFF) $(RELEASE_GRADES)

# The check must fail on a copy with one grade's view changed and the other grade's constraints at the wrong period
test-check-handoff-release: handoff-release
	@rm -rf $(RELEASE_HANDOFF_TEST) && cp -r $(RELEASE_HANDOFF) $(RELEASE_HANDOFF_TEST)
	@echo "# one more line" >> $(RELEASE_HANDOFF_TEST)/$(firstword $(GRADES))/hiz_slice_slow.lib
	@sed -i 's/-period $(CORE_PERIOD_PS_$(lastword $(GRADES)))0*/-period 999.9/' \
	  $(RELEASE_HANDOFF_TEST)/$(lastword $(GRADES))/hiz_top_func_on.sdc
	@python3 scripts/check_handoff_release.py $(RELEASE_HANDOFF_TEST) $(RELEASE_GRADES) \
	  > $(RELEASE_HANDOFF_TEST).log 2>&1; status=$$?; grep FAULT $(RELEASE_HANDOFF_TEST).log; \
	if [ $$status -ne 0 ] && grep -q 'hiz_slice_slow.lib does not match' $(RELEASE_HANDOFF_TEST).log && \
	  grep -q 'hiz_top_func_on.sdc sets the core clock to 999.9' $(RELEASE_HANDOFF_TEST).log; then \
	  echo "test: PASS, the check failed on both damaged grades"; else echo "test: FAIL, exit $$status"; exit 1; fi
