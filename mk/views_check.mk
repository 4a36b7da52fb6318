# Timing views, one corner a session

.PHONY: check-views test-check-views

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
VIEWS_LEVELS = hiz_slice hiz_top
views_files = $(foreach corner,fast typical slow,$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# Each output's clock-to-output must grow from the fast view through the typical to the slow one
# Like the other own checks, these read the built views and build nothing: a missing view fails them.
check-views:
	$(call own_run,$(OWN)/views.log,$(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level))), \
	  (status=0; $(foreach level,$(VIEWS_LEVELS),python3 scripts/check_views.py --level $(level) \
	    $(call views_files,$(level)) || status=1;) exit $$status))

# The check must fail where the fast view carries the slow delays, and on a view without clock-to-output arcs
test-check-views:
	$(call own_test,$(OWN)/test_views_slow.log,"is not 5% below", \
	  python3 scripts/check_views.py --level hiz_slice $(BUILD)/hiz_slice/views/hiz_slice_slow.lib \
	    $(BUILD)/hiz_slice/views/hiz_slice_typical.lib $(BUILD)/hiz_slice/views/hiz_slice_slow.lib)
	$(call own_test,$(OWN)/test_views_arcs.log,"has no clock-to-output arc", \
	  python3 scripts/check_views.py --level hiz_slice tests/cases/views_no_arcs.lib \
	    $(BUILD)/hiz_slice/views/hiz_slice_typical.lib $(BUILD)/hiz_slice/views/hiz_slice_slow.lib)
