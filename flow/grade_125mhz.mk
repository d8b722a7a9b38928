# The 125 MHz speed grade: core_clk at 8.0 ns, built from synthesis on
# release 1.1's floorplan in folders of its own. The release's rules run the
# grade through the variables below, so that nothing of release 1.1 changes:
# the grade's constraints, a patched copy of the RTL, its own grid stage and
# the kit's cell Liberty in every view.
GRADE := build/grade_125mhz
GRADE_SOURCE := grade_125mhz
GRADE_NAME := 125 MHz speed grade
GRADE_CONSTRAINTS := constraints/grade_125mhz
GRADE_PATCHES := $(sort $(wildcard $(GRADE_SOURCE)/rtl/*.patch))
GRADE_RELEASE_RTL := $(sort $(wildcard rtl/*.sv))

# the router's repair with a share of extra wire capacitance, which the grade's
# routed repair stages source
export SHARE_REPAIR := $(abspath tools/share_repair.tcl)

# each bank's clock lead over its registers at the slow corner (specification,
# Speed grade at 125 MHz)
GRADE_SRAM_LEAD_SLOW := 0.6 0.8

# a trial can give either level another folder, RTL or stage script
GRADE_PARTITION ?= $(GRADE)/lane_partition
GRADE_PARTITION_RTL ?= $(addprefix $(GRADE)/,$(PARTITION_RTL))
GRADE_TOP ?= $(GRADE)/meltwater
GRADE_TOP_SHIFT_HOLD ?= $(GRADE_SOURCE)/flow/meltwater/shift_hold.tcl
GRADE_TOP_ECO ?= $(GRADE_SOURCE)/flow/meltwater/eco.tcl

GRADE_VARS = PARTITION=$(GRADE_PARTITION) PARTITION_SDC=$(GRADE_CONSTRAINTS)/lane_partition_func.sdc \
  PARTITION_RTL="$(GRADE_PARTITION_RTL)" \
  PARTITION_FLOORPLAN_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/floorplan.tcl \
  PARTITION_FLOORPLAN_SCRIPT_EXTRA=$(GRADE_SOURCE)/flow/lane_partition/router_region.tcl \
  PARTITION_CTS_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/cts.tcl PARTITION_CTS_SCRIPT_EXTRA="$(addprefix $(GRADE_SOURCE)/flow/lane_partition/,sram_clock.tcl table_gate_clock.tcl)" \
  PARTITION_ECO_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/eco.tcl PARTITION_ECO_SCRIPT_EXTRA=$(SHARE_REPAIR) \
  TOP=$(GRADE_TOP) TOP_SDC=$(GRADE_CONSTRAINTS)/meltwater_func.sdc TOP_RTL="$(addprefix $(GRADE)/,$(TOP_RTL))" \
  TOP_PARTITION_DIR=$(GRADE)/lane_partition TOP_GRID_SCRIPT=$(GRADE_SOURCE)/flow/meltwater/grid.tcl \
  TOP_ECO_SCRIPT=$(GRADE_TOP_ECO) TOP_SHIFT_HOLD_SCRIPT=$(GRADE_TOP_SHIFT_HOLD) TOP_SHIFT_HOLD_CORNERS="slow fast" TOP_ECO_CORNERS="slow fast" \
  TOP_REPAIR_EXTRA="$(SHARE_REPAIR) $(GRADE_SOURCE)/flow/meltwater/scan_port_paths.tcl" \
  TIMING_LIB_DIR=$(RELEASE_LIB_DIR) \
  RELEASE_FINAL_lane_partition=$(GRADE)/lane_partition/final RELEASE_FINAL_meltwater=$(GRADE)/meltwater/final \
  RELEASE_VIEWS_lane_partition=$(GRADE)/lane_partition/views RELEASE_VIEWS_meltwater=$(GRADE)/meltwater/views \
  RELEASE_SIGNOFF_lane_partition=lane_partition_125mhz RELEASE_SIGNOFF_meltwater=meltwater_125mhz \
  FLOW_FINAL_lane_partition=$(GRADE)/lane_partition/final FLOW_FINAL_meltwater=$(GRADE)/meltwater/final \
  CONSTRAINTS_lane_partition_func=$(GRADE_CONSTRAINTS)/lane_partition_func.sdc \
  CONSTRAINTS_meltwater_func=$(GRADE_CONSTRAINTS)/meltwater_func.sdc \
  FLAT=$(GRADE)/flat FLAT_SCRIPT=$(GRADE_SOURCE)/scripts/flat_timing.tcl \
  DENSITY=$(GRADE)/current_density POWER_WINDOW=$(GRADE)/power_window \
  SRAM_LEAD_DIR=$(GRADE)/sram_clock_lead SRAM_LEAD_slow="$(GRADE_SRAM_LEAD_SLOW)" \
  HANDOFF=$(GRADE)/handoff MAPS=$(GRADE)/handoff MAPS_FAULTS=$(GRADE)/maps_faults HANDOFF_CHECK=$(GRADE)/handoff_sdc \
  HANDOFF_ORIGIN="$(GRADE_NAME): built from synthesis at 8.0 ns on release 1.1's floorplan, RTL patches $(notdir $(GRADE_PATCHES))" \
  SIM_ROOT=$(GRADE)/sims

.PHONY: grade-rtl grade grade-stages grade-build grade-signoff grade-handoff ci-grade-lock

# the RTL with the grade's patches, each file rewritten only when it differs
$(GRADE)/rtl/inputs.sha256: $(GRADE_RELEASE_RTL) $(GRADE_PATCHES) FORCE
	$(hash_inputs)
$(GRADE)/rtl/patched: $(GRADE)/rtl/inputs.sha256
	rm -rf $(GRADE)/rtl_new && mkdir -p $(GRADE)/rtl_new/rtl
	cp $(GRADE_RELEASE_RTL) $(GRADE)/rtl_new/rtl/
	$(foreach patch,$(GRADE_PATCHES),patch --quiet --no-backup-if-mismatch -d $(GRADE)/rtl_new -p1 < $(patch);)
	for file in $(GRADE)/rtl_new/rtl/*.sv; do \
	  cmp -s $$file $(GRADE)/rtl/$$(basename $$file) || cp $$file $(GRADE)/rtl/; done
	rm -rf $(GRADE)/rtl_new
	touch $@
grade-rtl: $(GRADE)/rtl/patched

# both levels of the grade to GDS, views and pictures
grade: grade-rtl
	$(MAKE) --no-print-directory grade-build $(GRADE_VARS)
grade-build:
	$(MAKE) final views image
	$(MAKE) top-final top-gds top-views top-image

# any target of the flow on the grade, such as make grade-stages STAGES="place top-place"
grade-stages: grade-rtl
	$(MAKE) --no-print-directory $(STAGES) $(GRADE_VARS)

# the grade's whole sign-off and every project check on it
grade-signoff: grade-rtl
	$(MAKE) --no-print-directory signoff $(GRADE_VARS) SIGNOFF_STEPS="grade-build $(filter-out signoff-build,$(SIGNOFF_STEPS))"
grade-handoff: grade-rtl
	$(MAKE) --no-print-directory handoff $(GRADE_VARS)

# the locked limits of the grade's configurations
ci-grade-lock:
	$(foreach level,lane_partition meltwater,$(SIGNOFF) run signoff/$(level)_125mhz.toml --only lock \
	  --out build/signoff/$(level)_125mhz.ci;)
