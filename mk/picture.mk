# Unit picture of the top level

.PHONY: picture-units test-picture-units

UNIT_PICTURE = doc/images/hiz_top_units.png
UNIT_PICTURE_WIDTH = 640
UNIT_PICTURE_TEST = $(BUILD)/picture-test
unit_picture_inputs = --top-def $(BUILD)/hiz_top/final.def --slice-def $(BUILD)/hiz_slice/final.def \
  --lef $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD)/hiz_slice/views/hiz_slice.lef

# Colour the cells of each unit on the routed top
picture-units:
	python3 scripts/unit_picture.py $(unit_picture_inputs) --width $(UNIT_PICTURE_WIDTH) --output $(UNIT_PICTURE)

# The picture must not be drawn from a slice cell in an unknown orientation
test-picture-units:
	python3 tests/cases/unit_picture_fault.py $(unit_picture_inputs) --work $(UNIT_PICTURE_TEST)
