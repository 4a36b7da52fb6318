# Hand-off views

.PHONY: handoff handoff-assemble check-handoff test-check-handoff

# Read the routed slice's views, as the stages from the clock tree on do
# This file must be read before the top's block file. Without the setting, that file takes the early slice
# views for these goals, and the top would be rebuilt from synthesis on them.
ifneq ($(filter handoff handoff-assemble check-handoff test-check-handoff,$(MAKECMDGOALS)),)
SLICE_VIEWS ?= final
endif

# Every other variable here is read in recipes alone, so the file can be included before BUILD is set.
HANDOFF = $(or $(BUILD),build)/handoff
HANDOFF_WORK = $(or $(BUILD),build)/handoff_work
HANDOFF_TEST = $(or $(BUILD),build)/handoff-test
HANDOFF_THREADS = 4
HANDOFF_LEVELS = hiz_slice hiz_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func_on func_off scan_shift
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)

# Files of the hand-off, each as name=source
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
  $(level).gds=$(call level_dir,$(level))/final.gds $(level).v=$(call level_dir,$(level))/final.v \
  $(level).lef=$(call level_dir,$(level))/views/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib=$(call level_dir,$(level))/views/$(level)_$(corner).lib \
    $(level)_$(corner).spef=$(call level_dir,$(level))/views/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc=$(HANDOFF_WORK)/$(level)_$(mode).sdc)) \
  hiz_top.upf=upf/hiz_top.upf
handoff_sources = $(foreach entry,$(HANDOFF_FILES),$(lastword $(subst =, ,$(entry))))

# Mode constraints, one session per level and mode
# The committed mode files source others and set each port budget against a register of the final layout
# through a procedure of the sign-off, so each is read on the final database with the slow corner's
# parasitics and written back by write_sdc as plain, self-contained SDC.
HANDOFF_SDC_LIBS_hiz_slice = $(LIB_FILES) $(SLICE_MACRO_LIBS)
HANDOFF_SDC_LIBS_hiz_top = $(LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/hiz_slice/views/hiz_slice_slow.lib
HANDOFF_SDC_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(call level_dir,$(level))/final.odb \
  $(call level_dir,$(level))/views/$(level)_slow.spef $(wildcard constraints/$(level)/*.sdc)) \
  $(BUILD)/hiz_slice/views/hiz_slice_slow.lib /opt/signoff/sdc.tcl scripts/write_sdc.tcl
handoff_sdc_env = env HANDOFF_THREADS=$(HANDOFF_THREADS) ODB_FILE=$(call level_dir,$(1))/final.odb \
  CORNER_LIB_FILES="$(HANDOFF_SDC_LIBS_$(1))" SPEF_FILE=$(call level_dir,$(1))/views/$(1)_slow.spef \
  MODE_SDC=constraints/$(1)/$(2).sdc SDC_OUT=$(HANDOFF_WORK)/$(1)_$(2).sdc

# Write the mode constraints, then copy the views and list them in the manifest
# A missing manifest means the folder was removed, so the copy runs again whatever the stamp says.
handoff: finish-top views-slice views-top
	@mkdir -p $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK)/sdc.stamp,$(HANDOFF_SDC_INPUTS), \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	    $(call handoff_sdc_env,$(level),$(mode)) $(PNR_RUN) scripts/write_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$(level)_$(mode).log 2>&1 &&)) true)
	@[ -f $(HANDOFF)/MANIFEST ] || rm -f $(HANDOFF_WORK)/handoff.stamp
	$(call stage,$(HANDOFF_WORK)/handoff.stamp,$(handoff_sources) mk/handoff.mk, \
	  $(MAKE) --no-print-directory handoff-assemble HANDOFF_COMMIT=$(HANDOFF_COMMIT))

# The folder is filled under a new name and swapped in whole, so a failed copy leaves no partial hand-off.
handoff-assemble:
	@[[ "$(HANDOFF_COMMIT)" =~ ^[0-9a-f]{40}(-dirty)?$$ ]] || { echo "handoff: no commit found"; exit 1; }
	@rm -rf $(HANDOFF).new && mkdir -p $(HANDOFF).new
	@for entry in $(HANDOFF_FILES); do cp $${entry#*=} $(HANDOFF).new/$${entry%%=*} || exit 1; done
	@cd $(HANDOFF).new && { echo "file,bytes,sha256,source,commit"; \
	  for entry in $(HANDOFF_FILES); do file=$${entry%%=*}; \
	    size=$$(stat -c %s $$file) && sum=$$(sha256sum $$file | cut -d' ' -f1) || exit 1; \
	    echo "$$file,$$size,$$sum,$${entry#*=},$(HANDOFF_COMMIT)"; \
	  done; } > MANIFEST
	@rm -rf $(HANDOFF) && mv $(HANDOFF).new $(HANDOFF)
	@echo "handoff: $(words $(HANDOFF_FILES)) views and MANIFEST in $(HANDOFF), commit $(HANDOFF_COMMIT)"

# Read the hand-off back
check-handoff: handoff
	$(call own_run,$(HANDOFF_WORK)/check_handoff.log,$(HANDOFF)/MANIFEST, \
	  python3 scripts/check_handoff.py $(HANDOFF))

# Damage copies of the hand-off, one fault each; the check must fail on each and pass the undamaged copy
HANDOFF_FAULTS := "missing from LEF" "missing from Liberty" "matches nothing" "net not in the netlist" \
  "sha256" "Liberty corner" "hiz_top.gds layout"
test-check-handoff: handoff
	@mkdir -p $(HANDOFF_WORK)
	@echo "test: handoff_faults"
	@python3 tests/cases/handoff_faults.py $(HANDOFF) $(HANDOFF_TEST) > $(HANDOFF_WORK)/test_check_handoff.log 2>&1; \
	status=$$?; grep -E '^(case|FAULT|handoff-faults)' $(HANDOFF_WORK)/test_check_handoff.log; \
	missing=0; for fault in $(HANDOFF_FAULTS); do \
	  grep -q "FAULT:.*$$fault" $(HANDOFF_WORK)/test_check_handoff.log || { echo "test: no fault for $$fault"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ]; then \
	  echo "test: PASS, the check failed on every damaged copy and passed the undamaged one"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi
