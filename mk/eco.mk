# Release 1.1 drain ECO of the top

.PHONY: eco-source synth-eco eco-find eco-top finish-eco views-eco eco picture-eco

ECO = $(BUILD)/hiz_top_eco
ECO_SOURCE = $(ECO)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIRS = rtl tb tests/netlist

# Patch a copy of the frozen sources
# The copy is made afresh whenever a source or a patch changes, so the frozen files are never touched.
eco-source:
	$(call stage,$(ECO)/source.stamp,$(ECO_PATCHES) $(shell find $(ECO_SOURCE_DIRS) -type f | sort), \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r --parents $(ECO_SOURCE_DIRS) $(ECO_SOURCE) && \
	  $(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(patch) &&) true)

# Synthesize the patched RTL, for the equivalence proof of the changed netlist
synth-eco: eco-source $(SLICE_VIEW_STAGE)
	$(call stage,$(ECO)/synth.stamp,$(ECO)/source.stamp $(TOP_SDC_FILES) tools/synth.tcl $(SLICE_VIEW_LIB), \
	  env $(TOP_ENV) $(SYNTH_ENV) RESULTS_DIR=$(ECO)/synth REPORTS_DIR=$(ECO)/reports \
	  VERILOG_FILES="$(addprefix $(ECO_SOURCE)/,$(TOP_RTL))" \
	  $(SYNTH_RUN) > $(ECO)/synth.log 2>&1)

# Find the gates to change in the release 1.0 netlist
eco-find: finish-top
	$(call stage,$(ECO)/find.stamp,$(TOP)/final.v scripts/eco_find.py scripts/check_common.py, \
	  python3 scripts/eco_find.py $(ECO)/eco_nets.tcl $(TOP)/final.v $(LIB_FILES) > $(ECO)/find.log 2>&1)

# Change the routed database
eco-top: eco-find
	$(call stage,$(ECO)/route.stamp,$(TOP)/final.odb $(ECO)/eco_nets.tcl $(TOP_SDC_FILES) $(TOP_FLOW) \
	  flow/hiz_top/eco.tcl $(SLICE_VIEW_FAST_LIB), \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_ROUTE) RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO)/reports \
	  ODB_FILE=$(TOP)/final.odb ECO_NETS=$(ECO)/eco_nets.tcl \
	  $(PNR_RUN) flow/hiz_top/eco.tcl > $(ECO)/route.log 2>&1)

# Write the final database and the GDS as the flow does
finish-eco: eco-top
	$(call stage,$(ECO)/final.stamp,$(ECO)/route.odb $(TOP_SDC_FILES) $(TOP_FLOW) flow/hiz_top/finish.tcl \
	  $(SLICE_VIEW_FAST_LIB) $(BUILD)/hiz_slice/final.gds, \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_FINISH) RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO)/reports \
	  ODB_FILE=$(ECO)/route.odb \
	  $(PNR_RUN) flow/hiz_top/finish.tcl > $(ECO)/final.log 2>&1)

# Views of the changed top for the chip
views-eco: finish-eco
	$(call stage,$(ECO)/views.stamp,$(ECO)/final.odb $(TOP_SDC_FILES) flow/hiz_top/views.tcl flow/lib/views.tcl \
	  $(BUILD)/hiz_slice/views/hiz_slice_typical.lib, \
	  $(foreach corner,slow typical fast,env $(TOP_ENV) RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO)/reports \
	    ODB_FILE=$(ECO)/final.odb CORNER=$(corner) \
	    CORNER_LIB_FILES="$(TOP_VIEW_LIBS_$(corner))" VIEWS_SDC=constraints/hiz_top/views.sdc \
	    $(PNR_RUN) flow/hiz_top/views.tcl > $(ECO)/views_$(corner).log 2>&1 &&) true)

eco: views-eco synth-eco

# The new gates and the nets routed again, around the changed gates
picture-eco: finish-eco
	mkdir -p doc/images
	env $(TOP_ENV) PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(CURDIR)/doc/images/hiz_top_eco.png \
	  PICTURE_NETS="$$(sed -n 's/^set eco_\(ready_net\|kept_nets\|register_nets\) {\(.*\)}/\2/p' $(ECO)/eco_nets.tcl) \
	    eco_drain_partial eco_drain_ready eco_hold_after $(foreach port,0 1,eco_hold_aoi22_$(port)_y eco_hold_oai22_$(port)_y)" \
	  PICTURE_WIDTH=960 $(VIEWER) -gui flow/hiz_top/picture_eco.tcl

CLEAN_DIRS += $(ECO)
