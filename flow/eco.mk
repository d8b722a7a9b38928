# The partition of releases 1.1 and 1.4: release 1.0's partition timed with
# the kit's own cell Liberty (revision 0.1.4) and repaired by an ECO on its
# final database. Release 1.0's stages above stay as they are and rebuild that
# database first. The top's ECO of release 1.1 (eco/meltwater.tcl) is not
# built here, because release 1.4 lays the top out again from its RTL.
PARTITION_ECO := $(PARTITION)/eco
ECO_PARTITION_VIEWS := $(PARTITION_ECO)/views
# the repair that the ECO scripts source
export ECO_REPAIR := $(abspath tools/eco_repair.tcl)

.PHONY: partition-eco partition-eco-views eco-image
partition-eco: $(PARTITION_ECO)/final.def $(PARTITION_ECO)/final.gds
partition-eco-views: $(ECO_PARTITION_VIEWS)/lane_partition.lef $(foreach corner,slow typ fast,$(ECO_PARTITION_VIEWS)/lane_partition_$(corner).lib)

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

# picture of the routed partition after the ECO
eco-image: $(PARTITION_ECO)/final.png
$(PARTITION_ECO)/final.png: $(PARTITION_ECO)/final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/common/image.tcl > $(@D)/image.log 2>&1

# the run record's pictures of each ECO: added cells red, resized orange,
# moved blue
ECO_PICTURE_LEFS := --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
.PHONY: eco-pictures
eco-pictures: runs/library_update_eco_partition.png
runs/library_update_eco_partition.png: $(PARTITION)/final/final.def $(PARTITION_ECO)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start $(PARTITION)/final/final.def --final $(PARTITION_ECO)/final.def \
	  $(ECO_PICTURE_LEFS) --image $@ --width 500
