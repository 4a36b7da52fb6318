# Top abstract against its die outline

.PHONY: check-outline test-check-outline

# Read the routed slice's views, as the hand-off does
# This file must be read before the top's block file, for the reason that mk/handoff.mk gives.
ifneq ($(filter check-outline test-check-outline,$(MAKECMDGOALS)),)
SLICE_VIEWS ?= final
endif

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
OUTLINE_TEST = $(or $(BUILD),build)/outline-test

check-outline: handoff
	@python3 scripts/check_outline.py $(HANDOFF)

# The check must fail on an abstract that blocks M3 over the notch again
test-check-outline: handoff
	@python3 tests/cases/outline_notch.py $(HANDOFF) $(OUTLINE_TEST) || exit 1
	@python3 scripts/check_outline.py $(OUTLINE_TEST) > $(OUTLINE_TEST).log 2>&1; status=$$?; \
	grep -E '^(FAULT|outline: (PASS|FAIL))' $(OUTLINE_TEST).log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT: .*outside the die boundary of hiz_top.gds, layer M3: [0-9.]* um2' \
	  $(OUTLINE_TEST).log; then echo "test: PASS, the outline check failed on M3 over the notch"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi
