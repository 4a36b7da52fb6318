# Power intent against the final top

.PHONY: check-upf test-check-upf

# Every variable here is read in recipes alone, so the file can be included before BUILD and PLATFORM_DIR are set.
UPF_FILE = upf/hiz_top.upf
UPF_INPUTS = $(UPF_FILE) $(BUILD)/hiz_top/final.v $(BUILD)/hiz_top/final.def $(BUILD)/hiz_slice/final.def
UPF_TEST_DIR = $(OWN_BUILD)/upf-test
upf_env = env UPF_FILE=$(UPF_FILE) NETLIST=$(BUILD)/hiz_top/final.v DEF_FILE=$(BUILD)/hiz_top/final.def \
  SLICE_DEF_FILE=$(BUILD)/hiz_slice/final.def CELL_LEFS="$(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
  FAULTS_SHOWN=20

# Domains, supplies, clamps and the power control of the final top
check-upf:
	$(call own_run,$(OWN)/check_upf.log,$(UPF_INPUTS),$(upf_env) python3 scripts/check_upf.py)

# The check must pass the real inputs and fail on each damaged copy
# The case exits 0 only when both hold, so its status is turned round for own_test, which expects a failure.
UPF_FAULTS = "supply net VDD_RET" "element u_slice4" "upd_bound.10. of u_slice1 reaches" "passes buffer upf_case_buffer" \
  "g_bit.5..u_and pin VDD joins VDD_SW" "u_slice2 pin VDD_SW joins VDD,"
test-check-upf:
	$(call own_test,$(OWN)/test_check_upf.log,$(UPF_FAULTS), \
	  ! $(upf_env) CASE_DIR=$(UPF_TEST_DIR) python3 tests/cases/upf_faults.py)
