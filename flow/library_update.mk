# Both levels and the flat design timed on their final layouts with the kit's
# own Liberty (revision 0.1.4 on this machine) and, by the same method, with
# the revision that sign-off reads, so that a library update's effect is known
# before it meets the block. No layout changes, and each run is a session.
LIBRARY_UPDATE := build/library_update
UPDATE_LIB_DIR ?= $(KIT)/sg13g2_stdcell/lib
UPDATE_CORNERS := slow fast
UPDATE_MODES := func shift
UPDATE_REVISIONS := signoff update
update_lib_dir = $(if $(filter update,$1),$(UPDATE_LIB_DIR),$(TIMING_LIB_DIR))
update_partition_view = $(if $(filter update,$1),$(LIBRARY_UPDATE)/views/lane_partition_$2.lib,$(PARTITION)/views/lane_partition_$2.lib)
UPDATE_LEVEL_RUNS := $(foreach level,lane_partition meltwater,$(foreach revision,$(UPDATE_REVISIONS),\
  $(foreach mode,$(UPDATE_MODES),$(foreach corner,$(UPDATE_CORNERS),$(level)_$(revision)_$(mode)_$(corner)))))
update_flat_runs = $(foreach mode,$(UPDATE_MODES),$(foreach corner,$(UPDATE_CORNERS),$(LIBRARY_UPDATE)/flat_$1/$(mode)_$(corner).log))

.PHONY: library-update
library-update: $(addprefix $(LIBRARY_UPDATE)/,$(addsuffix .log,$(UPDATE_LEVEL_RUNS)))
	$(foreach revision,$(UPDATE_REVISIONS),$(MAKE) --no-print-directory FLAT=$(LIBRARY_UPDATE)/flat_$(revision) \
	  FLAT_LIB_DIR=$(call update_lib_dir,$(revision)) FLAT_TOP_DIR=build/meltwater/final FLAT_PARTITION_DIR=$(PARTITION)/final \
	  $(call update_flat_runs,$(revision));)
	$(PYTHON) scripts/library_update_table.py --runs $(LIBRARY_UPDATE) \
	  --signoff-revision $(TIMING_LIB_REVISION) \
	  --update-revision "$$(sed -n 's/.*revision : "\$$Revision: *\([0-9.]*\) *\$$".*/\1/p' $(UPDATE_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_slow).lib)" \
	  --report lane_partition=build/signoff/lane_partition/report.json --report meltwater=build/signoff/meltwater/report.json \
	  | tee $(LIBRARY_UPDATE)/summary.txt

# the partition's views written with the update, for the top alone
$(LIBRARY_UPDATE)/views/lane_partition_%.lib: $(PARTITION)/final/final.def $(PARTITION)/final/lane_partition_%.spef \
  $(PARTITION)/views/view.sdc flow/lane_partition/view.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(PARTITION)/final/final.odb VIEW_SPEF=$(PARTITION)/final/lane_partition_$*.spef VIEW_SDC=$(PARTITION)/views/view.sdc \
	  VIEW=$@ CORNER=$* CELL_LIB_DIR=$(UPDATE_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) SRAM_CORNER=$(SRAM_CORNER_$*) \
	  $(call layout,flow/lane_partition/view.tcl,$(@D)/view_$*.log)

# $(call update_level_run,level,revision,mode,corner)
define update_level_run
$(LIBRARY_UPDATE)/$1_$2_$3_$4.log: build/$1/final/final.v build/$1/final/$1_$4.spef constraints/$1_$3.sdc \
  scripts/level_timing.tcl $(if $(filter meltwater,$1),$(call update_partition_view,$2,$4))
	@mkdir -p $$(@D)
	NAME=$1_$2_$3_$4 DESIGN=$1 NETLIST=build/$1/final/final.v SDC=constraints/$1_$3.sdc SPEF=build/$1/final/$1_$4.spef \
	  LIBS="$(call update_lib_dir,$2)/sg13g2_stdcell_$(CELL_CORNER_$4).lib \
	  $(if $(filter meltwater,$1),$(call update_partition_view,$2,$4),$(KIT)/sg13g2_sram/lib/$(SRAM)_$(SRAM_CORNER_$4).lib)" \
	  sta -exit scripts/level_timing.tcl > $$@.new 2>&1 || true
	@grep -qE '^RESULT $1_$2_$3_$4:' $$@.new || { tail -5 $$@.new; echo "FAIL $1_$2_$3_$4: no result"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,lane_partition meltwater,$(foreach revision,$(UPDATE_REVISIONS),$(foreach mode,$(UPDATE_MODES),\
  $(foreach corner,$(UPDATE_CORNERS),$(eval $(call update_level_run,$(level),$(revision),$(mode),$(corner)))))))

