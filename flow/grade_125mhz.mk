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

# each bank's clock lead over its registers at the slow corner (specification,
# Speed grade at 125 MHz)
GRADE_SRAM_LEAD_SLOW := 0.6 0.8

# a trial can give either level another folder, RTL or stage script
GRADE_PARTITION ?= $(GRADE)/lane_partition
GRADE_PARTITION_RTL ?= $(addprefix $(GRADE)/,$(PARTITION_RTL))
GRADE_TOP ?= $(GRADE)/meltwater
GRADE_TOP_SHIFT_HOLD ?= flow/meltwater/shift_hold.tcl
GRADE_TOP_ECO ?= flow/meltwater/eco.tcl
GRADE_TOP_GRID ?= $(GRADE_SOURCE)/flow/meltwater/grid.tcl

GRADE_VARS = PARTITION=$(GRADE_PARTITION) PARTITION_SDC=$(GRADE_CONSTRAINTS)/lane_partition_func.sdc \
  PARTITION_RTL="$(GRADE_PARTITION_RTL)" \
  PARTITION_FLOORPLAN_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/floorplan.tcl \
  PARTITION_FLOORPLAN_SCRIPT_EXTRA=$(GRADE_SOURCE)/flow/lane_partition/router_region.tcl \
  PARTITION_CTS_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/cts.tcl PARTITION_CTS_SCRIPT_EXTRA="$(addprefix $(GRADE_SOURCE)/flow/lane_partition/,sram_clock.tcl table_gate_clock.tcl)" \
  PARTITION_ECO_SCRIPT=$(GRADE_SOURCE)/flow/lane_partition/eco.tcl PARTITION_ECO_SCRIPT_EXTRA=$(SHARE_REPAIR) \
  TOP=$(GRADE_TOP) TOP_SDC=$(GRADE_CONSTRAINTS)/meltwater_func.sdc TOP_RTL="$(addprefix $(GRADE)/,$(TOP_RTL))" \
  TOP_PARTITION_DIR=$(GRADE)/lane_partition TOP_PARTITION_FINAL=$(GRADE)/lane_partition/final \
  TOP_PARTITION_VIEWS=$(GRADE)/lane_partition/views TOP_GRID_SCRIPT=$(GRADE_TOP_GRID) \
  TOP_ECO_SCRIPT=$(GRADE_TOP_ECO) TOP_SHIFT_HOLD_SCRIPT=$(GRADE_TOP_SHIFT_HOLD) TOP_REPAIR_AIMS=$(GRADE_SOURCE)/flow/meltwater/repair_aims.tcl \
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
  SIM_ROOT=$(GRADE)/sims SIM_BUILD=grade_125mhz

.PHONY: grade-rtl grade grade-stages grade-build grade-signoff grade-handoff ci-grade-lock grade-supply-trace \
  grade-supply-trace-faults grade-repair-census grade-repair-census-faults grade-repair-picture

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
	$(MAKE) --no-print-directory signoff $(GRADE_VARS) \
	  SIGNOFF_STEPS="grade-build $(filter-out signoff-build,$(SIGNOFF_STEPS)) grade-supply-trace grade-supply-trace-faults \
	  grade-repair-census grade-repair-census-faults"
grade-handoff: grade-rtl
	$(MAKE) --no-print-directory handoff $(GRADE_VARS)

# the top's static drop on each rail, traced from its taps to the worst cell
# node through sign-off's current file and split by layer, strap and via array
GRADE_TRACE := $(GRADE)/supply_trace
GRADE_TRACE_IR ?= build/signoff/meltwater_125mhz/ir
GRADE_TRACE_DEF ?= build/signoff/meltwater_125mhz/layout/final.def
GRADE_TRACE_CELLS := $(DENSITY_CELLS) $(GRADE)/lane_partition/views/lane_partition.lef
# $(call supply_trace,net,ir folder)
supply_trace = $(PYTHON) scripts/supply_trace.py --def $(GRADE_TRACE_DEF) --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  $(addprefix --cells ,$(GRADE_TRACE_CELLS)) --net $1 --current $2/$1.current.csv --voltage $2/$1.voltage.csv
grade-supply-trace:
	@mkdir -p $(GRADE_TRACE)
	@failed=0; \
	for net in VDD VSS; do \
	  $(call supply_trace,$$net,$(GRADE_TRACE_IR)) > $(GRADE_TRACE)/$$net.txt 2>&1 || failed=1; \
	  grep -q '^PASS \|^FAIL ' $(GRADE_TRACE)/$$net.txt || { echo "FAIL $$net trace: no result" >> $(GRADE_TRACE)/$$net.txt; failed=1; }; \
	done; \
	grep -h '^PASS \|^FAIL ' $(GRADE_TRACE)/VDD.txt $(GRADE_TRACE)/VSS.txt | tee $(GRADE_TRACE)/summary.txt; \
	test $$failed -eq 0

# Each awk script edits a copy of the file that its '# file:' line names, and
# the trace of VDD must fail with the message of its '# fails:' line.
grade-supply-trace-faults:
	@rm -rf $(GRADE_TRACE)/faults; found=0; \
	for fault in tests/cases/supply_trace/*.awk; do \
	  found=$$((found + 1)); name=$$(basename $$fault .awk); out=$(GRADE_TRACE)/faults/$$name; mkdir -p $$out; \
	  file=$$(sed -n 's/^# file: //p' $$fault); expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  test -n "$$file" -a -n "$$expected" || { echo "$$fault: no '# file:' or '# fails:' line"; exit 1; }; \
	  ln -s $(abspath $(GRADE_TRACE_IR))/VDD.*.csv $$out/; rm $$out/$$file; \
	  awk -f $$fault $(GRADE_TRACE_IR)/$$file > $$out/$$file; \
	  if cmp -s $$out/$$file $(GRADE_TRACE_IR)/$$file; then echo "$$fault: changes nothing"; exit 1; fi; \
	  if $(call supply_trace,VDD,$$out) > $$out/run.log 2>&1; then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $$out/run.log > $$out/failed.log || { echo "$$fault: '$$expected' did not fail"; tail -20 $$out/run.log; exit 1; }; \
	  sed "s|^|$$name: |" $$out/failed.log; \
	done; \
	test $$found -gt 0 || { echo "no bad input under tests/cases/supply_trace"; exit 1; }

# The top's repair cells by kind, with the top's own power from sign-off's
# table of the same layout. The grade's goal is 3,400 repair cells at most.
GRADE_CENSUS := $(GRADE)/repair_census
GRADE_CENSUS_DEF ?= $(GRADE)/meltwater/final/final.def
GRADE_CENSUS_POWER ?= build/signoff/meltwater_125mhz/power/instances.tsv
GRADE_CENSUS_AT_MOST := 3400
# $(call repair_census,def)
repair_census = $(PYTHON) scripts/repair_census.py --def $1 --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  --lef $(GRADE)/lane_partition/views/lane_partition.lef --at-most $(GRADE_CENSUS_AT_MOST)
grade-repair-census:
	@mkdir -p $(GRADE_CENSUS)
	$(call repair_census,$(GRADE_CENSUS_DEF)) --power $(GRADE_CENSUS_POWER) > $(GRADE_CENSUS)/census.txt 2>&1; \
	  status=$$?; cat $(GRADE_CENSUS)/census.txt; test $$status -eq 0

# the strip with its repair cells marked, for the grade's records
GRADE_REPAIR_PICTURE ?= runs/grade_125mhz_repairs_1.3.png
grade-repair-picture:
	$(PYTHON) scripts/repair_picture.py --def $(GRADE_CENSUS_DEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(GRADE)/lane_partition/views/lane_partition.lef --image $(GRADE_REPAIR_PICTURE)

# Each awk script edits a copy of the final DEF, and the census must fail
# with the message of its '# fails:' line.
grade-repair-census-faults:
	@rm -rf $(GRADE_CENSUS)/faults; found=0; \
	for fault in tests/cases/repair_census/*.awk; do \
	  found=$$((found + 1)); name=$$(basename $$fault .awk); out=$(GRADE_CENSUS)/faults/$$name; mkdir -p $$out; \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  test -n "$$expected" || { echo "$$fault: no '# fails:' line"; exit 1; }; \
	  awk -f $$fault $(GRADE_CENSUS_DEF) > $$out/final.def; \
	  if cmp -s $$out/final.def $(GRADE_CENSUS_DEF); then echo "$$fault: changes nothing"; exit 1; fi; \
	  if $(call repair_census,$$out/final.def) > $$out/run.log 2>&1; then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $$out/run.log > $$out/failed.log || { echo "$$fault: '$$expected' did not fail"; tail -5 $$out/run.log; exit 1; }; \
	  sed "s|^|$$name: |" $$out/failed.log; \
	done; \
	test $$found -gt 0 || { echo "no bad input under tests/cases/repair_census"; exit 1; }

# the locked limits of the grade's configurations
ci-grade-lock:
	$(foreach level,lane_partition meltwater,$(SIGNOFF) run signoff/$(level)_125mhz.toml --only lock \
	  --out build/signoff/$(level)_125mhz.ci;)
