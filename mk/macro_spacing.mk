# M4 spacing at the macros

.PHONY: check-macro-spacing test-check-macro-spacing

# Every variable here is read in recipes alone, so the file can be included before BUILD and PLATFORM_DIR are set.
MACRO_SPACING = $(OWN)/macro_spacing
MACRO_SPACING_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_SPACING_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
MACRO_SPACING_SUB_DEFS_hiz_slice =
MACRO_SPACING_SUB_DEFS_hiz_top = hiz_slice=$(BUILD)/hiz_slice/final.def

# $(1) level
macro_spacing_inputs = $(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.gds $(MACRO_SPACING_DECK) $(MACRO_SPACING_LEFS) \
  $(foreach entry,$(MACRO_SPACING_SUB_DEFS_$(1)),$(lastword $(subst =, ,$(entry))))
macro_spacing_env = env OWN_THREADS=$(OWN_THREADS) LEVEL=$(1) WORK_DIR=$(MACRO_SPACING) FAULTS_SHOWN=20 \
  DEF_FILE=$(call level_dir,$(1))/final.def GDS_FILE=$(call level_dir,$(1))/final.gds SUB_DEFS="$(MACRO_SPACING_SUB_DEFS_$(1))" \
  DRC_DECK=$(MACRO_SPACING_DECK) MACRO_LEFS="$(MACRO_SPACING_LEFS)"
macro_spacing_run = $(or $(PYTHON_EXE),$(error PYTHON_EXE is not set)) scripts/check_macro_spacing.py

# Markers of the design near each macro, at both levels
check-macro-spacing: check-macro-spacing-hiz_slice check-macro-spacing-hiz_top
check-macro-spacing-%:
	@mkdir -p $(MACRO_SPACING)
	$(call own_run,$(MACRO_SPACING)/macro_spacing_$*.log,$(call macro_spacing_inputs,$*), \
	  $(call macro_spacing_env,$*) $(macro_spacing_run))

# The check must fail on a wire 30 nm from a pin of the slice's first bank
test-check-macro-spacing:
	@mkdir -p $(MACRO_SPACING)
	$(call own_test,$(MACRO_SPACING)/test_macro_spacing.log,"M4.S.2 marker of the design near g_bank", \
	  $(call macro_spacing_env,hiz_slice) CHECK_CASE=tests/cases/macro_spacing_faults.py $(macro_spacing_run))
