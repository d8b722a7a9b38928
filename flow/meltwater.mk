TOP := build/meltwater
TOP_RTL := rtl/meltwater_pkg.sv $(filter-out rtl/meltwater_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/meltwater_func.sdc
# the partition's own build, whose floorplan, views and GDS the top takes:
# release 1.1's partition, after the library update's ECO
TOP_PARTITION_DIR ?= build/lane_partition
TOP_PARTITION_FLOORPLAN := $(TOP_PARTITION_DIR)/layout/floorplan
TOP_PARTITION_FINAL ?= $(TOP_PARTITION_DIR)/eco
TOP_PARTITION_VIEWS ?= $(TOP_PARTITION_FINAL)/views
# The top is built on the routed partition's views. Continuous integration,
# which places but does not route the partition, gives the floorplan's
# abstract and the placed partition's early views instead.
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/lane_partition.lef
TOP_PARTITION_LIB ?= $(TOP_PARTITION_VIEWS)/lane_partition_slow.lib
TOP_PARTITION_FAST_LIB ?= $(subst _slow.lib,_fast.lib,$(TOP_PARTITION_LIB))
TOP_COMMON := flow/meltwater/settings.tcl flow/meltwater/load.tcl flow/common/tracks.tcl
TOP_LAYOUT_ENV = RESULTS=$(TOP)/layout NETLIST=$(TOP)/synth/netlist.v SDC=$(TOP_SDC) \
  PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_SLOW_LIB=$(TOP_PARTITION_LIB) \
  PARTITION_FAST_LIB=$(TOP_PARTITION_FAST_LIB)
# optional prefix for the router's command, such as a CPU pinning
TOP_RUN ?=
MELTWATER_EARLY_INPUT := $(TOP)/layout/place.def

.PHONY: top-abstract top-synth top-floorplan top-scan top-grid top-place top-image top-picture top-cts top-route top-eco top-final top-gds top-views

top-abstract: $(TOP)/abstract/lane_partition.lef
top-synth: $(TOP)/synth/netlist.v
top-floorplan: $(TOP)/layout/floorplan.def
top-scan: $(TOP)/layout/scan.def
top-grid: $(TOP)/layout/grid.def
top-place: $(TOP)/layout/place.def
top-image: $(TOP)/layout/place.png
top-cts: $(TOP)/layout/cts.def
top-route: $(TOP)/layout/route.def
top-eco: $(TOP)/layout/eco.def
top-final: $(TOP)/final/final.def
top-gds: $(TOP)/final/final.gds
top-views: $(TOP)/views/meltwater.lef $(foreach corner,slow typ fast,$(TOP)/views/meltwater_$(corner).lib)

# early abstract of the partition, from its floorplan
$(TOP)/abstract/inputs.sha256: $(TOP_PARTITION_FLOORPLAN).def flow/meltwater/abstract.tcl FORCE
	$(hash_inputs)
$(TOP)/abstract/lane_partition.lef: $(TOP)/abstract/inputs.sha256
	ABSTRACT_DB=$(TOP_PARTITION_FLOORPLAN).odb ABSTRACT=$@ $(TOP_RUN) \
	  $(call layout,flow/meltwater/abstract.tcl,$(@D)/abstract.log)

# synthesis, with the partitions as black boxes timed by their view where one exists
$(TOP)/synth/inputs.sha256: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(TOP_PARTITION_LIB) FORCE
	$(hash_inputs)
$(TOP)/synth/netlist.v: $(TOP)/synth/inputs.sha256
	$(call synthesize_top,meltwater,$(@D),$(TOP_SDC),$(TOP_RTL),lane_partition,$(TOP_PARTITION_LIB)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# outline, partitions and pins
$(TOP)/layout/floorplan.sha256: $(TOP)/synth/netlist.v $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_COMMON) \
  flow/meltwater/floorplan.tcl flow/meltwater/straps.tcl flow/meltwater/pins.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/floorplan.def: $(TOP)/layout/floorplan.sha256
	$(TOP_LAYOUT_ENV) $(TOP_RUN) $(call layout,flow/meltwater/floorplan.tcl,$(@D)/floorplan.log)

# scan flops
$(TOP)/layout/scan.sha256: $(TOP)/layout/floorplan.def $(TOP_COMMON) flow/meltwater/scan.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/scan.def: $(TOP)/layout/scan.sha256
	$(TOP_LAYOUT_ENV) $(TOP_RUN) $(call layout,flow/meltwater/scan.tcl,$(@D)/scan.log)

# power grid and taps
TOP_GRID_SCRIPT ?= flow/meltwater/grid.tcl
$(TOP)/layout/grid.sha256: $(TOP)/layout/scan.def $(TOP_COMMON) $(TOP_GRID_SCRIPT) flow/meltwater/straps.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/grid.def: $(TOP)/layout/grid.sha256
	$(TOP_LAYOUT_ENV) $(TOP_RUN) $(call layout,$(TOP_GRID_SCRIPT),$(@D)/grid.log)

# placement and scan chains
$(TOP)/layout/place.sha256: $(TOP)/layout/grid.def $(TOP_COMMON) $(TOP_PARTITION_LIB) $(TOP_PARTITION_FAST_LIB) \
  flow/meltwater/place.tcl flow/meltwater/stitch.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/place.def: $(TOP)/layout/place.sha256
	$(TOP_LAYOUT_ENV) $(TOP_RUN) $(call layout,flow/meltwater/place.tcl,$(@D)/place.log)

# clock trees, routing and the final layout
TOP_PARTITION_LATENCY ?= $(TOP_PARTITION_FINAL)/clock_latency.txt
$(TOP)/layout/cts.sha256: $(TOP)/layout/place.def $(TOP_COMMON) $(TOP_PARTITION_LIB) $(TOP_PARTITION_LATENCY) \
  flow/meltwater/cts.tcl flow/meltwater/clock_balance.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/cts.def: $(TOP)/layout/cts.sha256
	$(TOP_LAYOUT_ENV) PARTITION_CLOCK_LATENCY=$(TOP_PARTITION_LATENCY) $(TOP_RUN) \
	  $(call layout,flow/meltwater/cts.tcl,$(@D)/cts.log)
.PRECIOUS: $(TOP)/layout/%_shift.sha256 $(TOP)/layout/%_shift.def
# The scan shift hold stage and the routed repair run one corner a session,
# slow and then fast, as sign-off times them.
TOP_STAGE_CORNERS := slow fast
TOP_REPAIR := $(SHARE_REPAIR) flow/meltwater/scan_port_paths.tcl
TOP_SHIFT_HOLD_SCRIPT ?= flow/meltwater/shift_hold.tcl
$(TOP)/layout/%_shift.sha256: $(TOP)/layout/%.def $(TOP_COMMON) constraints/meltwater_shift.sdc $(TOP_REPAIR) \
  $(TOP_SHIFT_HOLD_SCRIPT) FORCE
	$(hash_inputs)
$(TOP)/layout/%_shift.def: $(TOP)/layout/%_shift.sha256
	$(foreach corner,$(TOP_STAGE_CORNERS),\
	  $(TOP_LAYOUT_ENV) SDC=constraints/meltwater_shift.sdc STAGE=$* SHIFT_CORNER=$(corner) $(TOP_RUN) \
	  $(call layout,$(TOP_SHIFT_HOLD_SCRIPT),$(@D)/$*_shift_$(corner).log);)
$(TOP)/layout/route.sha256: $(TOP)/layout/cts_shift.def $(TOP_COMMON) flow/meltwater/route.tcl FORCE
	$(hash_inputs)
$(TOP)/layout/route.def: $(TOP)/layout/route.sha256
	$(TOP_LAYOUT_ENV) $(TOP_RUN) $(call layout,flow/meltwater/route.tcl,$(@D)/route.log)
TOP_ECO_SCRIPT ?= flow/meltwater/eco.tcl
TOP_REPAIR_AIMS ?= flow/meltwater/repair_aims.tcl
$(TOP)/layout/eco.sha256: $(TOP)/layout/route.def $(TOP_COMMON) $(TOP_REPAIR) $(TOP_ECO_SCRIPT) $(TOP_REPAIR_AIMS) FORCE
	$(hash_inputs)
$(TOP)/layout/eco.def: $(TOP)/layout/eco.sha256
	$(foreach corner,$(TOP_STAGE_CORNERS),\
	  $(TOP_LAYOUT_ENV) ECO_CORNER=$(corner) REPAIR_AIMS=$(TOP_REPAIR_AIMS) $(TOP_RUN) \
	  $(call layout,$(TOP_ECO_SCRIPT),$(@D)/eco_$(corner).log);)
$(TOP)/final/inputs.sha256: $(TOP)/layout/eco_shift.def $(TOP_COMMON) flow/meltwater/final.tcl FORCE
	$(hash_inputs)
$(TOP)/final/final.def: $(TOP)/final/inputs.sha256
	$(TOP_LAYOUT_ENV) FINAL=$(@D) $(TOP_RUN) $(call layout,flow/meltwater/final.tcl,$(@D)/final.log)

# GDS of the top, with the routed partition's own GDS in each instance
$(TOP)/final/final.gds: $(TOP)/final/final.def $(TOP_PARTITION_FINAL)/final.gds flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$< -rd gds=$@ -rd top=meltwater \
	  -rd lefs="$(CELL_LEFS) $(TOP_PARTITION_LEF)" -rd cells="$(CELL_GDS) $(TOP_PARTITION_FINAL)/final.gds" \
	  > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }

# hand-off views of the routed top, each corner in a session of its own
$(TOP)/views/meltwater.lef: $(TOP)/final/final.def flow/meltwater/abstract.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$(TOP)/final/final.odb ABSTRACT=$@ $(call layout,flow/meltwater/abstract.tcl,$(@D)/abstract.log)
$(TOP)/views/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(TOP)/views/meltwater_%.lib: $(TOP)/final/final.def $(TOP)/final/meltwater_%.spef $(TOP)/views/view.sdc flow/meltwater/view.tcl \
  $(TOP_PARTITION_VIEWS)/lane_partition_%.lib
	VIEW_DB=$(TOP)/final/final.odb VIEW_SPEF=$(TOP)/final/meltwater_$*.spef VIEW_SDC=$(TOP)/views/view.sdc VIEW=$@ CORNER=$* \
	  CELL_LIB_DIR=$(RELEASE_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) PARTITION_VIEW=$(TOP_PARTITION_VIEWS)/lane_partition_$*.lib \
	  $(call layout,flow/meltwater/view.tcl,$(@D)/view_$*.log)

# pictures of the placed and the routed top
top-image: $(TOP)/final/final.png
$(TOP)/layout/place.png $(TOP)/final/final.png: $(TOP)/%.png: $(TOP)/%.def flow/meltwater/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ PARTITION_LEF=$(TOP_PARTITION_LEF) \
	  openroad -no_init -exit flow/meltwater/image.tcl > $(@D)/image.log 2>&1

# the README's picture of the whole routed block, drawn from its GDS with the
# kit's layer table
top-picture: runs/meltwater_block.png
runs/meltwater_block.png: $(TOP)/final/final.gds flow/common/picture.py
	klayout -zz -r flow/common/picture.py -rd gds=$< -rd image=$@ -rd width=900 -rd height=360 \
	  -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
