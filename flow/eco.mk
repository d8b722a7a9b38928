# Release 1.1: both levels of release 1.0 timed with the kit's own cell
# Liberty (revision 0.1.4) and repaired by an ECO on release 1.0's final
# databases. Release 1.0's stages above stay as they are and rebuild those
# databases first.
PARTITION_ECO := $(PARTITION)/eco
TOP_ECO := build/meltwater/eco
ECO_PARTITION_VIEWS := $(PARTITION_ECO)/views
# the repair that both ECO scripts source
export ECO_REPAIR := $(abspath tools/eco_repair.tcl)

.PHONY: partition-eco partition-eco-views top-eco top-eco-views eco-image
partition-eco: $(PARTITION_ECO)/final.def $(PARTITION_ECO)/final.gds
partition-eco-views: $(ECO_PARTITION_VIEWS)/lane_partition.lef $(foreach corner,slow typ fast,$(ECO_PARTITION_VIEWS)/lane_partition_$(corner).lib)
top-eco: $(TOP_ECO)/final.def $(TOP_ECO)/final.gds
top-eco-views: $(TOP_ECO)/views/meltwater.lef $(foreach corner,slow typ fast,$(TOP_ECO)/views/meltwater_$(corner).lib)

# the partition's ECO and its final layout
$(PARTITION_ECO)/inputs.sha256: $(PARTITION)/final/final.def eco/lane_partition.tcl $(PARTITION_SDC) \
  flow/common/cut_resistance.tcl flow/lane_partition/reports.tcl $(ECO_REPAIR) FORCE
	$(hash_inputs)
$(PARTITION_ECO)/eco.def: $(PARTITION_ECO)/inputs.sha256
	START_DB=$(PARTITION)/final/final.odb RESULTS=$(@D) SDC=$(PARTITION_SDC) \
	  $(call layout,eco/lane_partition.tcl,$(@D)/eco.log)
$(PARTITION_ECO)/final.def: $(PARTITION_ECO)/eco.def flow/lane_partition/final.tcl
	$(LAYOUT_ENV) RESULTS=$(@D) FINAL=$(@D) $(call layout,flow/lane_partition/final.tcl,$(@D)/final.log)
$(PARTITION_ECO)/final.gds: $(PARTITION_ECO)/final.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$< -rd gds=$@ -rd top=lane_partition \
	  -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }

# corner parasitics and timing views of the partition, each corner a session
$(foreach corner,slow typ fast,$(PARTITION_ECO)/lane_partition_$(corner).spef) &: $(PARTITION_ECO)/final.def flow/common/extract_corners.tcl
	LEVEL=lane_partition DB=$(PARTITION_ECO)/final.odb OUT=$(PARTITION_ECO) \
	  $(call layout,flow/common/extract_corners.tcl,$(PARTITION_ECO)/extract_corners.log)
$(ECO_PARTITION_VIEWS)/lane_partition.lef: $(PARTITION_ECO)/final.def
	@mkdir -p $(@D)
	cp $(PARTITION_ECO)/lane_partition.lef $@
$(ECO_PARTITION_VIEWS)/lane_partition_%.lib: $(PARTITION_ECO)/final.def $(PARTITION_ECO)/lane_partition_%.spef \
  $(PARTITION)/views/view.sdc flow/lane_partition/view.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(PARTITION_ECO)/final.odb VIEW_SPEF=$(PARTITION_ECO)/lane_partition_$*.spef VIEW_SDC=$(PARTITION)/views/view.sdc \
	  VIEW=$@ CORNER=$* CELL_LIB_DIR=$(RELEASE_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) SRAM_CORNER=$(SRAM_CORNER_$*) \
	  $(call layout,flow/lane_partition/view.tcl,$(@D)/view_$*.log)

# the top's ECO, on the partition's new views: scan shift first, then the
# functional mode, whose setup repair then sees the hold buffers of shift
TOP_ECO_ENV = RESULTS=$(TOP_ECO) PARTITION_LEF=$(ECO_PARTITION_VIEWS)/lane_partition.lef \
  PARTITION_SLOW_LIB=$(ECO_PARTITION_VIEWS)/lane_partition_slow.lib PARTITION_FAST_LIB=$(ECO_PARTITION_VIEWS)/lane_partition_fast.lib
$(TOP_ECO)/inputs.sha256: $(TOP)/final/final.def eco/meltwater.tcl constraints/meltwater_func.sdc constraints/meltwater_shift.sdc \
  $(ECO_PARTITION_VIEWS)/lane_partition.lef $(ECO_PARTITION_VIEWS)/lane_partition_slow.lib $(ECO_PARTITION_VIEWS)/lane_partition_fast.lib \
  flow/common/cut_resistance.tcl $(ECO_REPAIR) FORCE
	$(hash_inputs)
# the second pass is written under the stage name that the top's final stage loads
$(TOP_ECO)/eco_shift.def: $(TOP_ECO)/inputs.sha256
	$(TOP_ECO_ENV) MODE=shift SDC=constraints/meltwater_shift.sdc START_DB=$(TOP)/final/final.odb STAGE=eco_scan \
	  $(call layout,eco/meltwater.tcl,$(@D)/eco_scan.log)
	$(TOP_ECO_ENV) MODE=func SDC=constraints/meltwater_func.sdc START_DB=$(TOP_ECO)/eco_scan.odb STAGE=eco_shift \
	  $(call layout,eco/meltwater.tcl,$(@D)/eco_func.log)
$(TOP_ECO)/final.def: $(TOP_ECO)/eco_shift.def flow/meltwater/final.tcl
	$(TOP_ECO_ENV) FINAL=$(@D) NETLIST=$(TOP)/synth/netlist.v SDC=$(TOP_SDC) \
	  $(call layout,flow/meltwater/final.tcl,$(@D)/final.log)
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(PARTITION_ECO)/final.gds flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$< -rd gds=$@ -rd top=meltwater \
	  -rd lefs="$(CELL_LEFS) $(ECO_PARTITION_VIEWS)/lane_partition.lef" -rd cells="$(CELL_GDS) $(PARTITION_ECO)/final.gds" \
	  > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }

# corner parasitics and timing views of the top, each corner a session
$(foreach corner,slow typ fast,$(TOP_ECO)/meltwater_$(corner).spef) &: $(TOP_ECO)/final.def flow/common/extract_corners.tcl
	LEVEL=meltwater DB=$(TOP_ECO)/final.odb OUT=$(TOP_ECO) \
	  $(call layout,flow/common/extract_corners.tcl,$(TOP_ECO)/extract_corners.log)
$(TOP_ECO)/views/meltwater.lef: $(TOP_ECO)/final.def flow/meltwater/abstract.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$(TOP_ECO)/final.odb ABSTRACT=$@ $(call layout,flow/meltwater/abstract.tcl,$(@D)/abstract.log)
$(TOP_ECO)/views/meltwater_%.lib: $(TOP_ECO)/final.def $(TOP_ECO)/meltwater_%.spef $(TOP)/views/view.sdc flow/meltwater/view.tcl \
  $(ECO_PARTITION_VIEWS)/lane_partition_%.lib
	@mkdir -p $(@D)
	VIEW_DB=$(TOP_ECO)/final.odb VIEW_SPEF=$(TOP_ECO)/meltwater_$*.spef VIEW_SDC=$(TOP)/views/view.sdc VIEW=$@ CORNER=$* \
	  CELL_LIB_DIR=$(RELEASE_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) PARTITION_VIEW=$(ECO_PARTITION_VIEWS)/lane_partition_$*.lib \
	  $(call layout,flow/meltwater/view.tcl,$(@D)/view_$*.log)

# pictures of both routed levels after the ECO, and the README's picture
eco-image: $(PARTITION_ECO)/final.png $(TOP_ECO)/final.png runs/meltwater_block.png
$(PARTITION_ECO)/final.png: $(PARTITION_ECO)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/common/image.tcl > $(@D)/image.log 2>&1
$(TOP_ECO)/final.png: $(TOP_ECO)/final.def flow/meltwater/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ PARTITION_LEF=$(ECO_PARTITION_VIEWS)/lane_partition.lef \
	  openroad -no_init -exit flow/meltwater/image.tcl > $(@D)/image.log 2>&1

# the run record's pictures of each ECO: added cells red, resized orange,
# moved blue
ECO_PICTURE_LEFS := --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
.PHONY: eco-pictures
eco-pictures: runs/library_update_eco_partition.png runs/library_update_eco_top.png
runs/library_update_eco_partition.png: $(PARTITION)/final/final.def $(PARTITION_ECO)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(PARTITION)/final/final.def --final $(PARTITION_ECO)/final.def \
	  $(ECO_PICTURE_LEFS) --image $@ --width 500
runs/library_update_eco_top.png: $(TOP)/final/final.def $(TOP_ECO)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(TOP)/final/final.def --final $(TOP_ECO)/final.def \
	  $(ECO_PICTURE_LEFS) --lef $(ECO_PARTITION_VIEWS)/lane_partition.lef --image $@ --width 900
