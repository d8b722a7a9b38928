include tools/tools.mk
-include flow/meltwater.mk

# process kit and the platform files of the open flow, where the machine keeps them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff
PARTITION_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lane_partition.json"))["files"]))')

PARTITION := build/lane_partition
PARTITION_SDC := constraints/lane_partition_func.sdc
PARTITION_FLOW := flow/common/setup.tcl flow/common/tracks.tcl
LAYOUT_ENV = DESIGN=lane_partition RESULTS=$(PARTITION)/layout NETLIST=$(PARTITION)/synth/netlist.v SDC=$(PARTITION_SDC)

# the committed constraints of each level and mode, and the folder of each
# level's final stage (a speed grade names its own)
constraints_of = $(or $(CONSTRAINTS_$1_$2),constraints/$1_$2.sdc)
flow_final_of = $(or $(FLOW_FINAL_$1),build/$1/final)

# A stage reruns when the content of its inputs changes: each keeps a list of
# their hashes, rewritten only when it differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef
FORCE:

PHONY_STAGES := cts route eco final views
.PHONY: $(PHONY_STAGES) synth floorplan place checks equiv early early-partition early-top check-floorplan \
  image views-early widths ci ci-bench ci-partition-bench ci-release-lock model-check ci-flow check-floorplan-faults checks-faults clean-partition FORCE

synth: $(PARTITION)/synth/netlist.v
floorplan: $(PARTITION)/layout/floorplan.def
place: $(PARTITION)/layout/place.def

# synthesis
$(PARTITION)/synth/inputs.sha256: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)
$(PARTITION)/synth/netlist.v: $(PARTITION)/synth/inputs.sha256
	$(call synthesize,lane_partition,$(@D),$(PARTITION_SDC),$(PARTITION_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# floorplan: outline, banks, pins, scan flops, grid
PARTITION_FLOORPLAN_SCRIPT ?= flow/lane_partition/floorplan.tcl
$(PARTITION)/layout/floorplan.sha256: $(PARTITION)/synth/netlist.v $(PARTITION_SDC) $(PARTITION_FLOW) \
  $(addprefix flow/lane_partition/,floorplan.tcl macros.tcl regions.tcl pins.tcl scan_swap.tcl bank_registers.tcl pdn.tcl) \
  $(PARTITION_FLOORPLAN_SCRIPT) $(PARTITION_FLOORPLAN_SCRIPT_EXTRA) FORCE
	$(hash_inputs)
$(PARTITION)/layout/floorplan.def: $(PARTITION)/layout/floorplan.sha256
	$(LAYOUT_ENV) $(call layout,$(PARTITION_FLOORPLAN_SCRIPT),$(@D)/floorplan.log)

# placement and scan chains
$(PARTITION)/layout/place.sha256: $(PARTITION)/layout/floorplan.def $(PARTITION_SDC) $(PARTITION_FLOW) \
  $(addprefix flow/lane_partition/,place.tcl scan_stitch.tcl clock_gates.tcl reports.tcl) FORCE
	$(hash_inputs)
$(PARTITION)/layout/place.def: $(PARTITION)/layout/place.sha256
	$(LAYOUT_ENV) $(call layout,flow/lane_partition/place.tcl,$(@D)/place.log)

# constraints, macros and supplies of the placed partition
checks: $(PARTITION)/layout/place.def
	$(LAYOUT_ENV) $(call layout,flow/lane_partition/checks.tcl,$(PARTITION)/layout/checks.log)

# the placed netlist against the RTL
equiv: $(PARTITION)/equiv/passed
$(PARTITION)/equiv/inputs.sha256: $(PARTITION)/layout/place.def $(PARTITION)/synth/netlist.v $(PARTITION_RTL) \
  tools/equivalence.sh tools/drop_port.py FORCE
	$(hash_inputs)
$(PARTITION)/equiv/passed: $(PARTITION)/equiv/inputs.sha256
	$(call equivalence,lane_partition,$(PARTITION)/layout/place.v,$(PARTITION)/synth/stages,$(@D),$(PARTITION_RTL)) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@touch $@

# sign-off's early checks of constraints on each level
early: early-partition early-top
early-partition: $(PARTITION)/layout/place.def
	$(SIGNOFF) run signoff/lane_partition.toml --early $<
early-top: $(if $(wildcard flow/meltwater.mk),$(MELTWATER_EARLY_INPUT),build/meltwater/synth/netlist.v)
	$(SIGNOFF) run signoff/meltwater.toml --early $< $(EARLY_TOP_VIEWS)

# floorplan and scan targets
check-floorplan: $(PARTITION)/layout/place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(PARTITION)/layout/floorplan.def --placed $< --flow flow/lane_partition

# early views of the placed partition, each corner in a session of its own
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
views-early: $(foreach corner,slow typ fast,$(PARTITION)/views_early/lane_partition_$(corner).lib)
$(PARTITION)/views_early/view.sdc $(PARTITION)/views/view.sdc: $(PARTITION_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(PARTITION)/views_early/lane_partition_%.lib: $(PARTITION)/layout/place.def $(PARTITION)/views_early/view.sdc flow/lane_partition/view.tcl
	VIEW_DB=$(PARTITION)/layout/place.odb VIEW_SDC=$(PARTITION)/views_early/view.sdc VIEW=$@ CORNER=$* \
	  CELL_LIB_DIR=$(TIMING_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) SRAM_CORNER=$(SRAM_CORNER_$*) $(call layout,flow/lane_partition/view.tcl,$(@D)/view_$*.log)

# clock tree, routing and the final layout
cts: $(PARTITION)/layout/cts.def
route: $(PARTITION)/layout/route.def
eco: $(PARTITION)/layout/eco.def
final: $(PARTITION)/final/final.def $(PARTITION)/final/final.gds
PARTITION_CTS_SCRIPT ?= flow/lane_partition/cts.tcl
$(PARTITION)/layout/cts.sha256: $(PARTITION)/layout/place.def $(PARTITION_SDC) $(PARTITION_FLOW) \
  $(addprefix flow/lane_partition/,cts.tcl sram_clock.tcl reports.tcl) $(PARTITION_CTS_SCRIPT) $(PARTITION_CTS_SCRIPT_EXTRA) FORCE
	$(hash_inputs)
$(PARTITION)/layout/cts.def: $(PARTITION)/layout/cts.sha256
	$(LAYOUT_ENV) $(call layout,$(PARTITION_CTS_SCRIPT),$(@D)/cts.log)
$(PARTITION)/layout/route.sha256: $(PARTITION)/layout/cts.def $(PARTITION_SDC) $(PARTITION_FLOW) flow/lane_partition/route.tcl FORCE
	$(hash_inputs)
$(PARTITION)/layout/route.def: $(PARTITION)/layout/route.sha256
	$(LAYOUT_ENV) $(call layout,flow/lane_partition/route.tcl,$(@D)/route.log)
PARTITION_ECO_SCRIPT ?= flow/lane_partition/eco.tcl
$(PARTITION)/layout/eco.sha256: $(PARTITION)/layout/route.def $(PARTITION_SDC) $(PARTITION_FLOW) \
  flow/lane_partition/eco.tcl flow/lane_partition/reports.tcl $(ROUTED_REPAIR) $(PARTITION_ECO_SCRIPT) $(PARTITION_ECO_SCRIPT_EXTRA) FORCE
	$(hash_inputs)
$(PARTITION)/layout/eco.def: $(PARTITION)/layout/eco.sha256
	$(LAYOUT_ENV) $(call layout,$(PARTITION_ECO_SCRIPT),$(@D)/eco.log)
$(PARTITION)/final/inputs.sha256: $(PARTITION)/layout/eco.def $(PARTITION_SDC) $(PARTITION_FLOW) \
  flow/lane_partition/final.tcl flow/lane_partition/reports.tcl FORCE
	$(hash_inputs)
$(PARTITION)/final/final.def: $(PARTITION)/final/inputs.sha256
	$(LAYOUT_ENV) FINAL=$(@D) $(call layout,flow/lane_partition/final.tcl,$(@D)/final.log)

# GDS of the routed partition, with the kit's cells and SRAMs drawn in
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
# Cells are timed with the flow platform's copy of the kit's Liberty, which
# sign-off reads, in flat timing and in every timing view handed off.
TIMING_LIB_DIR := $(PLATFORM)/lib
TIMING_LIB_REVISION = $(shell sed -n 's/.*revision : "\$$Revision: *\([0-9.]*\) *\$$".*/\1/p' $(TIMING_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_slow).lib)

# The released design, which sign-off, the project's checks and the hand-off
# judge: release 1.4, the partition of release 1.0 after the library update's
# ECO (flow/eco.mk) under the top laid out from its RTL on that partition's
# views, both timed with the kit's own cell Liberty.
RELEASE_FINAL_lane_partition := $(PARTITION)/eco
RELEASE_FINAL_meltwater := build/meltwater/final
RELEASE_VIEWS_lane_partition := $(PARTITION)/eco/views
RELEASE_VIEWS_meltwater := build/meltwater/views
RELEASE_SIGNOFF_lane_partition := lane_partition_library_update
RELEASE_SIGNOFF_meltwater := meltwater_release_1_5
RELEASE_LIB_DIR := $(KIT)/sg13g2_stdcell/lib
RELEASE_LIB_REVISION = $(shell sed -n 's/.*revision : "\$$Revision: *\([0-9.]*\) *\$$".*/\1/p' $(RELEASE_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_slow).lib)
CELL_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
$(PARTITION)/final/final.gds: $(PARTITION)/final/final.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd design=$< -rd gds=$@ -rd top=lane_partition \
	  -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }

# hand-off views of the routed partition, each corner in a session of its own
views: $(PARTITION)/views/lane_partition.lef $(foreach corner,slow typ fast,$(PARTITION)/views/lane_partition_$(corner).lib)
$(PARTITION)/views/lane_partition.lef: $(PARTITION)/final/final.def
	@mkdir -p $(@D)
	cp $(PARTITION)/final/lane_partition.lef $@
$(PARTITION)/views/lane_partition_%.lib: $(PARTITION)/final/final.def $(PARTITION)/final/lane_partition_%.spef $(PARTITION)/views/view.sdc flow/lane_partition/view.tcl
	VIEW_DB=$(PARTITION)/final/final.odb VIEW_SPEF=$(PARTITION)/final/lane_partition_$*.spef VIEW_SDC=$(PARTITION)/views/view.sdc VIEW=$@ CORNER=$* \
	  CELL_LIB_DIR=$(TIMING_LIB_DIR) CELL_CORNER=$(CELL_CORNER_$*) SRAM_CORNER=$(SRAM_CORNER_$*) $(call layout,flow/lane_partition/view.tcl,$(@D)/view_$*.log)

# pictures of the placed and the routed partition
image: $(PARTITION)/layout/place.png $(PARTITION)/final/final.png
$(PARTITION)/layout/place.png $(PARTITION)/final/final.png: $(PARTITION)/%.png: $(PARTITION)/%.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -exit flow/common/image.tcl > $(@D)/image.log 2>&1

# first synthesis at each allowed decode width, in scratch copies of the RTL
WIDTHS := 3 4 5
widths: $(foreach width,$(WIDTHS),$(PARTITION)/widths/$(width)/cells.rpt)
.PRECIOUS: $(PARTITION)/widths/%/inputs.sha256
$(PARTITION)/widths/%/inputs.sha256: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl FORCE
	$(hash_inputs)
$(PARTITION)/widths/%/cells.rpt: $(PARTITION)/widths/%/inputs.sha256
	@mkdir -p $(@D)/rtl
	cp $(PARTITION_RTL) $(@D)/rtl/
	sed -i -E 's/(localparam int DECODE_WIDTH = )[0-9]+;/\1$*;/' $(@D)/rtl/meltwater_pkg.sv
	$(call synthesize,lane_partition,$(@D),$(PARTITION_SDC),$(addprefix $(@D)/,$(PARTITION_RTL))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the partition's flow through global placement, as continuous integration runs it
CI_TOP_VIEWS := TOP_PARTITION_LEF=build/meltwater/abstract/lane_partition.lef \
  TOP_PARTITION_LIB=$(PARTITION)/views_early/lane_partition_slow.lib EARLY_TOP_VIEWS="-D views=build/lane_partition/views_early -D abstract=build/meltwater/abstract/lane_partition.lef"
ci-flow: place
	$(MAKE) checks
	$(MAKE) equiv
	$(MAKE) early-partition
	$(MAKE) views-early
	$(MAKE) early-top $(CI_TOP_VIEWS)
	$(MAKE) check-floorplan

# the lock, the design and the testbench at both levels, mutants at the top
ci-bench:
	$(SIGNOFF) run signoff/meltwater.toml --only $(CI_CHECKS) --out build/signoff/meltwater.ci
ci-partition-bench:
	$(SIGNOFF) run signoff/lane_partition.toml --only lock,design,bench,coverage --out build/signoff/lane_partition.ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
# the locked limits of the released design's configurations
ci-release-lock:
	$(foreach level,lane_partition meltwater,$(SIGNOFF) run signoff/$(RELEASE_SIGNOFF_$(level)).toml --only lock \
	  --out build/signoff/$(RELEASE_SIGNOFF_$(level)).ci;)

# the reference model decodes what it encodes, and rejects a corrupted stream
model-check:
	$(PYTHON) model/meltwater_model.py
	@if $(PYTHON) model/meltwater_model.py --corrupt > build/model_corrupt.log 2>&1; then \
	  echo "model check passed a corrupted stream"; exit 1; fi

# every step runs, and the last line counts them
CI_STEPS := model-check ci-bench ci-partition-bench ci-release-lock ci-grade-lock ci-flow check-floorplan-faults checks-faults
ci:
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-partition:
	rm -rf $(PARTITION)

# each bad input under tests/cases/floorplan must fail the named check
check-floorplan-faults: $(PARTITION)/layout/place.def
	@for fault in tests/cases/floorplan/*.sed; do \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  sed -f $$fault $< > $(PARTITION)/layout/fault.def; \
	  if $(PYTHON) scripts/check_floorplan.py --floorplan $(PARTITION)/layout/floorplan.def \
	      --placed $(PARTITION)/layout/fault.def --flow flow/lane_partition > $(PARTITION)/layout/fault.log; then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(PARTITION)/layout/fault.log || { echo "$$fault: '$$expected' did not fail"; exit 1; }; \
	done

# each bad input under tests/cases/flow_checks must fail the flow's own checks
checks-faults: $(PARTITION)/layout/place.def
	@for fault in tests/cases/flow_checks/*.sdc; do \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  cat $(PARTITION_SDC) $$fault > $(PARTITION)/layout/fault.sdc; \
	  if $(LAYOUT_ENV) SDC=$(PARTITION)/layout/fault.sdc $(call layout_status,flow/lane_partition/checks.tcl,$(PARTITION)/layout/fault_checks.log); then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $(PARTITION)/layout/fault_checks.log || { echo "$$fault: '$$expected' did not fail"; exit 1; }; \
	done

# scan shift and four-state reset of a level's netlist; the top runs flat
# with PARTITION_NETLIST in its four partitions
LEVEL ?= lane_partition
NETLIST_lane_partition := $(PARTITION)/layout/place.v
NETLIST_meltwater := build/meltwater/layout/place.v
NETLIST ?= $(NETLIST_$(LEVEL))
PARTITION_NETLIST ?= $(PARTITION)/layout/place.v
SIM_ROOT ?= build/sims
SIM_DIR ?= $(SIM_ROOT)/$(LEVEL)
SIM_CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SIM_MODELS := $(SIM_CELLS) tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
# the SRAM model logs its writes into this package, which goes first
SIM_PACKAGES := tb/bank_write_log_pkg.sv
SIM_NETLISTS = $(NETLIST) $(if $(filter meltwater,$(LEVEL)),$(PARTITION_NETLIST))
SIM_DEFINES = $(if $(filter meltwater,$(LEVEL)),+define+LEVEL_MELTWATER)
# flops each chain is expected to hold, within 10%, as measured on the placed netlists
SCAN_EXPECT_lane_partition := 0-3=539
SCAN_EXPECT_meltwater := 0-15=539 16=723 17=109

.PHONY: scan-shift reset-x scan-shift-faults reset-x-faults

scan-shift: $(SIM_NETLISTS)
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/scan_chains.py --top $(LEVEL) $(addprefix --netlist ,$(SIM_NETLISTS)) \
	  $(addprefix --lib ,$(SIM_MODELS)) $(addprefix --expect ,$(SCAN_EXPECT_$(LEVEL))) \
	  --svh $(SIM_DIR)/chains.svh --list $(SIM_DIR)/chains.txt | tee $(SIM_DIR)/scan_chains.log
	$(call simulate,scan_shift_tb,$(SIM_DEFINES) +incdir+$(SIM_DIR) $(SIM_PACKAGES) tb/scan_shift_tb.sv $(SIM_NETLISTS) $(SIM_MODELS)) \
	  2>&1 | tee $(SIM_DIR)/scan_shift.log

# The top's reset runs a second time with the master idling on the slave and
# HREADY following HREADYOUT. Both runs go on when one fails, and each has its log.
RESET_X_RUNS_lane_partition := reset_x
RESET_X_RUNS_meltwater := reset_x reset_x_idle
RESET_X_RUNS = $(RESET_X_RUNS_$(LEVEL))
reset_x_sources = $(SIM_DEFINES) $(SIM_PACKAGES) tb/reset_x_tb.sv $(filter-out tb/reset_x_tb.sv,tb/$(1)_tb.sv) $(SIM_NETLISTS) $(SIM_MODELS)

reset-x: $(SIM_NETLISTS)
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	$(foreach run,$(RESET_X_RUNS),echo "reset-x: $(run)"; \
	  $(call simulate,$(run)_tb,$(call reset_x_sources,$(run))) 2>&1 | tee $(SIM_DIR)/$(run).log || failed="$$failed $(run)";) \
	test -z "$$failed" || { echo "reset-x failed:$$failed"; exit 1; }

# each bad input (a sed script on NETLIST, for the level its '# level:' line
# names) must make every run of the check, or each run of its '# runs:' line,
# fail with the message of its '# fails:' line
# a bad input that names a build applies to that build's netlist alone
SIM_BUILD ?= release
FAULT_RUNS_reset-x = $(RESET_X_RUNS)
scan-shift-faults reset-x-faults: $(SIM_NETLISTS)
	@check=$(patsubst %-faults,%,$@); cases=tests/cases/$$(echo $$check | tr - _); found=0; \
	for fault in $$cases/*.sed; do \
	  grep -q "^# level: $(LEVEL)$$" $$fault || continue; \
	  build=$$(sed -n 's/^# build: //p' $$fault); test -z "$$build" -o "$$build" = "$(SIM_BUILD)" || continue; \
	  found=$$((found + 1)); \
	  name=$$(basename $$fault .sed); out=$(SIM_DIR)/faults/$$name; mkdir -p $$out; \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  runs=$$(sed -n 's/^# runs: //p' $$fault); test -n "$$runs" || runs="$(FAULT_RUNS_$(@:-faults=))"; \
	  sed -f $$fault $(NETLIST) > $$out/netlist.v; \
	  if cmp -s $$out/netlist.v $(NETLIST); then echo "$$fault: changes nothing in $(NETLIST)"; exit 1; fi; \
	  if $(MAKE) --no-print-directory $$check LEVEL=$(LEVEL) NETLIST=$$out/netlist.v \
	      PARTITION_NETLIST=$(PARTITION_NETLIST) SIM_DIR=$$out > $$out/run.log 2>&1; then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  rm -f $$out/failed.log; \
	  for log in $${runs:-run}; do \
	    grep "^FAIL $$expected" $$out/$$log.log | sed "s|^|$${runs:+$$log: }|" >> $$out/failed.log \
	      || { echo "$$fault: '$$expected' did not fail$${runs:+ in $$log}"; tail -20 $$out/$$log.log; exit 1; }; \
	  done; \
	  sed "s|^|$$name: |" $$out/failed.log; \
	done; \
	test $$found -gt 0 || { echo "no bad input for $(LEVEL) under $$cases"; exit 1; }

# each bank's clock lead over its registers, at every corner: 0.3 to 0.8 ns at
# the slow corner (specification, Clock tree), ahead at the others
SRAM_LEAD_slow := 0.3 0.8
SRAM_LEAD_typ := positive
SRAM_LEAD_fast := positive
SRAM_LEAD_NETLIST ?= $(RELEASE_FINAL_lane_partition)/final.v
SRAM_LEAD_SPEF ?= $(RELEASE_FINAL_lane_partition)/final.spef
SRAM_LEAD_LIB_DIR ?= $(RELEASE_LIB_DIR)
SRAM_LEAD_DIR ?= build/sram_clock_lead
.PHONY: sram-clock-lead sram-clock-lead-faults
sram-clock-lead: $(foreach corner,slow typ fast,$(SRAM_LEAD_DIR)/$(corner).log)
	@grep -h "^corner" $^
$(SRAM_LEAD_DIR)/%.log: $(SRAM_LEAD_NETLIST) $(SRAM_LEAD_SPEF) scripts/sram_clock_lead.tcl
	@mkdir -p $(@D)
	NETLIST=$(SRAM_LEAD_NETLIST) SPEF=$(SRAM_LEAD_SPEF) SDC=$(PARTITION_SDC) CORNER=$* \
	  CELL_LIB=$(SRAM_LEAD_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$*).lib \
	  SRAM_LIB=$(KIT)/sg13g2_sram/lib/$(SRAM)_$(SRAM_CORNER_$*).lib LEAD="$(SRAM_LEAD_$*)" \
	  sta -exit scripts/sram_clock_lead.tcl > $@.new 2>&1 || { grep -E "^(PASS|FAIL)" $@.new; exit 1; }
	@mv $@.new $@
sram-clock-lead-faults: $(RELEASE_FINAL_lane_partition)/final.v
	@for fault in tests/cases/sram_clock_lead/*.sed; do \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  mkdir -p build/sram_clock_lead_fault; sed -f $$fault $< > build/sram_clock_lead_fault/final.v; \
	  if cmp -s build/sram_clock_lead_fault/final.v $<; then echo "$$fault: changes nothing"; exit 1; fi; \
	  rm -f build/sram_clock_lead_fault/slow.log*; \
	  if $(MAKE) --no-print-directory SRAM_LEAD_NETLIST=build/sram_clock_lead_fault/final.v \
	      SRAM_LEAD_DIR=build/sram_clock_lead_fault build/sram_clock_lead_fault/slow.log > /dev/null 2>&1; then \
	    echo "$$fault: passed"; exit 1; fi; \
	  grep "^FAIL $$expected" build/sram_clock_lead_fault/slow.log.new || { echo "$$fault: $$expected did not fail"; exit 1; }; \
	done

# power of each level over the steady windows of full-rate accumulation and
# of BIST on all banks; the sign-off configurations must name the heavier
.PHONY: power-window power-window-faults
POWER_WINDOW_CONFIGURATIONS := $(foreach level,lane_partition meltwater,--configuration $(level)=signoff/$(RELEASE_SIGNOFF_$(level)).toml)
POWER_WINDOW ?= build/power_window
power-window: $(RELEASE_FINAL_lane_partition)/final.gds $(RELEASE_FINAL_meltwater)/final.gds
	$(PYTHON) scripts/power_window.py --out $(POWER_WINDOW) --chosen workload $(POWER_WINDOW_CONFIGURATIONS) | tee $(POWER_WINDOW).txt

# the reports of power-window, read as if the configurations named the BIST window
power-window-faults:
	@if $(PYTHON) scripts/power_window.py --out $(POWER_WINDOW) --chosen bist --reports $(POWER_WINDOW_CONFIGURATIONS) > $(POWER_WINDOW)_fault.txt; then \
	  echo "the BIST window passed as the peak"; exit 1; fi
	@grep "^FAIL sign-off's power window is test=bist" $(POWER_WINDOW)_fault.txt


# flat timing of the top with its partitions, each mode and corner a session
FLAT := build/flat
FLAT_TOP_DIR ?= $(RELEASE_FINAL_meltwater)
FLAT_PARTITION_DIR ?= $(RELEASE_FINAL_lane_partition)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_LIB_DIR ?= $(RELEASE_LIB_DIR)
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
FLAT_SCRIPT ?= scripts/flat_timing.tcl
.PHONY: flat-timing flat-timing-faults
flat-timing: $(addprefix $(FLAT)/,$(addsuffix .log,$(FLAT_RUNS)))
	@cat $^ | grep -E '^(PASS|FAIL) ' | tee $(FLAT)/summary.txt
	@! grep -q '^FAIL' $(FLAT)/summary.txt
$(FLAT)/%.log: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_DIR)/final.v \
  $(foreach corner,slow typ fast,$(FLAT_TOP_DIR)/meltwater_$(corner).spef $(FLAT_PARTITION_DIR)/lane_partition_$(corner).spef) \
  $(FLAT_SCRIPT) $(call constraints_of,meltwater,func) $(call constraints_of,meltwater,shift)
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	MODE=$$mode SDC=$(call constraints_of,meltwater,$(word 1,$(subst _, ,$*))) CORNER=$$corner CELL_LIB=$(FLAT_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$(word 2,$(subst _, ,$*))).lib \
	  SRAM_LIB=$(KIT)/sg13g2_sram/lib/$(SRAM)_$(SRAM_CORNER_$(word 2,$(subst _, ,$*))).lib \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_DIR)/meltwater_$$corner.spef \
	  PARTITION_NETLIST=$(FLAT_PARTITION_DIR)/final.v PARTITION_SPEF=$(FLAT_PARTITION_DIR)/lane_partition_$$corner.spef REPORTS=$(@D)/reports \
	  sta -exit $(FLAT_SCRIPT) > $@.new 2>&1 || true
	@grep -qE '^(PASS|FAIL) $*:' $@.new || { tail -5 $@.new; echo "FAIL $*: no result"; exit 1; }
	@mv $@.new $@

# each bad netlist under tests/cases/flat_timing must fail the named run
flat-timing-faults: $(FLAT_TOP_NETLIST)
	@for fault in tests/cases/flat_timing/*.sed; do \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  mkdir -p build/flat_fault; sed -f $$fault $< > build/flat_fault/final.v; \
	  if cmp -s build/flat_fault/final.v $<; then echo "$$fault: changes nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory FLAT=build/flat_fault FLAT_TOP_NETLIST=build/flat_fault/final.v build/flat_fault/$$expected.log; \
	  grep "^FAIL $$expected" build/flat_fault/$$expected.log || { echo "$$fault: $$expected did not fail"; exit 1; }; \
	done

# strap and via current density of each level, from the sign-off current files
DENSITY := build/current_density
DENSITY_CELLS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
# Sign-off's own copy of the layout is read, because the final stage can be
# run again after sign-off and its DEF then no longer matches the current files.
DENSITY_IR_lane_partition ?= build/signoff/$(RELEASE_SIGNOFF_lane_partition)/ir
DENSITY_DEF_lane_partition ?= build/signoff/$(RELEASE_SIGNOFF_lane_partition)/layout/final.def
DENSITY_CELLS_lane_partition ?= $(DENSITY_CELLS)
DENSITY_IR_meltwater ?= build/signoff/$(RELEASE_SIGNOFF_meltwater)/ir
DENSITY_DEF_meltwater ?= build/signoff/$(RELEASE_SIGNOFF_meltwater)/layout/final.def
DENSITY_CELLS_meltwater ?= $(DENSITY_CELLS) $(RELEASE_VIEWS_lane_partition)/lane_partition.lef
DENSITY_FAULT_LEVEL ?= lane_partition
current_density = $(PYTHON) scripts/current_density.py --lef $(PLATFORM)/lef/sg13g2_tech.lef \
  $(addprefix --cells ,$(DENSITY_CELLS_$1)) --def $(DENSITY_DEF_$1) --scale 1.25 --limit 0.70 \
  $(addprefix --net ,$2) --current $3
.PHONY: current-density current-density-faults
current-density:
	@mkdir -p $(DENSITY)
	@failed=0; \
	$(foreach level,lane_partition meltwater,\
	  $(call current_density,$(level),VDD VSS,$(DENSITY_IR_$(level))) > $(DENSITY)/$(level).txt 2>&1 || failed=1; \
	  grep -q '^PASS \|^FAIL ' $(DENSITY)/$(level).txt || echo "FAIL $(level) current density: no result" >> $(DENSITY)/$(level).txt;) \
	grep -h '^FAIL \|^PASS ' $(DENSITY)/lane_partition.txt $(DENSITY)/meltwater.txt | tee $(DENSITY)/summary.txt; \
	test $$failed -eq 0

# each awk script edits a copy of the VDD current file, and the check must fail
# with the message of its '# fails:' line
current-density-faults:
	@found=0; \
	for fault in tests/cases/current_density/*.awk; do \
	  found=$$((found + 1)); name=$$(basename $$fault .awk); out=$(DENSITY)/faults/$$name; mkdir -p $$out; \
	  expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  awk -f $$fault $(DENSITY_IR_$(DENSITY_FAULT_LEVEL))/VDD.current.csv > $$out/VDD.current.csv; \
	  if cmp -s $$out/VDD.current.csv $(DENSITY_IR_$(DENSITY_FAULT_LEVEL))/VDD.current.csv; then echo "$$fault: changes nothing"; exit 1; fi; \
	  if $(call current_density,$(DENSITY_FAULT_LEVEL),VDD,$$out/VDD.current.csv) > $$out/run.log 2>&1; then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $$out/run.log > $$out/failed.log || { echo "$$fault: '$$expected' did not fail"; tail -20 $$out/run.log; exit 1; }; \
	  sed "s|^|$$name: |" $$out/failed.log; \
	done; \
	test $$found -gt 0 || { echo "no bad input under tests/cases/current_density"; exit 1; }

# every level from a clean checkout to GDS and views, the whole sign-off of
# each level, then the project's own checks; every step runs, and the last
# line counts them
SIGNOFF_NETLISTS := NETLIST=$(RELEASE_FINAL_lane_partition)/final.v
SIGNOFF_TOP_NETLISTS := LEVEL=meltwater NETLIST=$(RELEASE_FINAL_meltwater)/final.v PARTITION_NETLIST=$(RELEASE_FINAL_lane_partition)/final.v
SIGNOFF_STEPS := signoff-build signoff-partition signoff-partition-drc signoff-top sram-clock-lead sram-clock-lead-faults flat-timing \
  flat-timing-faults current-density current-density-faults power-window power-window-faults signoff-sims \
  handoff handoff-sdc-check-faults maps-faults
# a release passes --release to both whole runs
SIGNOFF_RUN_FLAGS ?=
.PHONY: signoff signoff-build signoff-partition signoff-partition-drc signoff-top signoff-sims
signoff:
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff step failed: $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
signoff-build:
	$(MAKE) final views image
	$(MAKE) partition-eco partition-eco-views eco-image
	$(MAKE) top-final top-gds top-views top-image top-picture
signoff-partition:
	$(SIGNOFF) run signoff/$(RELEASE_SIGNOFF_lane_partition).toml $(SIGNOFF_RUN_FLAGS)
signoff-top:
	$(SIGNOFF) run signoff/$(RELEASE_SIGNOFF_meltwater).toml $(SIGNOFF_RUN_FLAGS)
# A release leaves the kit's extra rules out of a design of over 10,000 cells,
# so the partition's DRC runs again with them, outside the release.
PARTITION_DRC := build/signoff/$(RELEASE_SIGNOFF_lane_partition).drc
SIGNOFF_DRC_JOBS ?= 8
signoff-partition-drc:
	$(SIGNOFF) run signoff/$(RELEASE_SIGNOFF_lane_partition).toml --only drc -j $(SIGNOFF_DRC_JOBS) --out $(PARTITION_DRC)
	@$(PYTHON) -c 'import json, sys; drc = json.load(open(sys.argv[1]))["checks"]["drc"]; \
	  notes = " ".join(drc.get("notes", [])); \
	  sys.exit("partition drc: " + drc["status"] + ", " + notes) if drc["status"] != "pass" or "not run" in notes else \
	  print("partition drc with the extra rules: pass,", [item["text"] for item in drc["items"] if item["name"] == "deck"][0])' \
	  $(PARTITION_DRC)/report.json
signoff-sims:
	$(MAKE) scan-shift $(SIGNOFF_NETLISTS)
	$(MAKE) scan-shift $(SIGNOFF_TOP_NETLISTS)
	$(MAKE) reset-x $(SIGNOFF_NETLISTS)
	$(MAKE) reset-x $(SIGNOFF_TOP_NETLISTS)
	$(MAKE) scan-shift-faults $(SIGNOFF_NETLISTS)
	$(MAKE) scan-shift-faults $(SIGNOFF_TOP_NETLISTS)
	$(MAKE) reset-x-faults $(SIGNOFF_NETLISTS)
	$(MAKE) reset-x-faults $(SIGNOFF_TOP_NETLISTS)
include flow/maps.mk
include flow/handoff.mk
include flow/eco.mk
include flow/grade_125mhz.mk
