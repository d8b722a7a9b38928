# parasitics of each corner, hand-off constraints and the hand-off folder of
# each level
HANDOFF := build/handoff
HANDOFF_LEVELS := lane_partition meltwater
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# These read what the final stage wrote, and name no file that has a rule of
# the layout, so that a hand-off never starts a stage of the flow.
# The hand-off is of the released design (RELEASE_* in the Makefile).
handoff_libs_lane_partition = $(RELEASE_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$1).lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_$(SRAM_CORNER_$1).lib
handoff_libs_meltwater = $(RELEASE_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$1).lib \
  $(RELEASE_VIEWS_lane_partition)/lane_partition_$1.lib
HANDOFF_LEFS_lane_partition := $(CELL_LEFS)
HANDOFF_LEFS_meltwater := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(RELEASE_VIEWS_lane_partition)/lane_partition.lef
# $(call level_spefs,folder,level)
level_spefs = $(foreach corner,$(HANDOFF_CORNERS),$1/$2_$(corner).spef)
corner_spefs = $(call level_spefs,$(RELEASE_FINAL_$1),$1)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(RELEASE_FINAL_$1)/$1_$(mode).sdc)

.PHONY: corner-spef spef-compare handoff-sdc handoff-sdc-check handoff-sdc-check-faults handoff

# corner parasitics of each level's own final layout, which its views read;
# those of the partition after its ECO come from flow/eco.mk
# One extraction with the flow's rules and the kit's cut resistances, scaled
# to each corner as sign-off scales its own.
corner-spef: $(foreach level,$(HANDOFF_LEVELS),$(call corner_spefs,$(level)))
define corner_parasitics
$(call level_spefs,$(call flow_final_of,$1),$1) &: $(call flow_final_of,$1)/final.def flow/common/extract_corners.tcl
	LEVEL=$1 DB=$(call flow_final_of,$1)/final.odb OUT=$(call flow_final_of,$1) \
	  $$(call layout,flow/common/extract_corners.tcl,$(call flow_final_of,$1)/extract_corners.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call corner_parasitics,$(level))))

# against sign-off's own extraction, where a sign-off run left one
SPEF_COMPARE := build/spef_compare
SPEF_COMPARE_NETS := core_clk
spef-compare: corner-spef
	@mkdir -p $(SPEF_COMPARE)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(PYTHON) scripts/spef_compare.py --level $(level) --corner $(corner) \
	    --spef $(RELEASE_FINAL_$(level))/$(level)_$(corner).spef \
	    --signoff-spef build/signoff/$(RELEASE_SIGNOFF_$(level))/parasitics/$(CELL_CORNER_$(corner)).spef \
	    --def $(RELEASE_FINAL_$(level))/final.def --signoff-def build/signoff/$(RELEASE_SIGNOFF_$(level))/layout/final.def \
	    --nets $(SPEF_COMPARE_NETS) > $(SPEF_COMPARE)/$(level)_$(corner).txt;))
	@cat $(SPEF_COMPARE)/*.txt

# hand-off constraints
# The committed constraints are read on the final tree at all three corners and
# written out whole, with at_mean_arrival's reference register by name.
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdcs,$(level)))
define handoff_constraints
$(RELEASE_FINAL_$1)/$1_$2.sdc: $(RELEASE_FINAL_$1)/final.def $(call corner_spefs,$1) $(call constraints_of,$1,$2) flow/common/handoff_sdc.tcl
	DB=$(RELEASE_FINAL_$1)/final.odb SDC=$(call constraints_of,$1,$2) OUT=$$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$1,$(corner))" \
	  SPEF_$(corner)=$(RELEASE_FINAL_$1)/$1_$(corner).spef) \
	  $$(call layout,flow/common/handoff_sdc.tcl,$(RELEASE_FINAL_$1)/$1_$2_sdc.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# each hand-off SDC against the committed constraints, in one session with
# the final netlist and the parasitics of every corner
HANDOFF_CHECK := build/handoff_sdc
HANDOFF_SDC_TOLERANCE_NS := 0.005
# $(call handoff_sdc_check,level,mode,hand-off sdc,log)
handoff_sdc_check = LEVEL=$1 MODE=$2 NETLIST=$(RELEASE_FINAL_$1)/final.v LEFS="$(HANDOFF_LEFS_$1)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$1,$(corner))" \
  SPEF_$(corner)=$(RELEASE_FINAL_$1)/$1_$(corner).spef) \
  COMMITTED=$(call constraints_of,$1,$2) HANDOFF=$3 TOLERANCE=$(HANDOFF_SDC_TOLERANCE_NS) \
  $(call layout_status,scripts/handoff_sdc_check.tcl,$4)

handoff-sdc-check: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdcs,$(level)))
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  log=$(HANDOFF_CHECK)/$(level)_$(mode).log; \
	  $(call handoff_sdc_check,$(level),$(mode),$(RELEASE_FINAL_$(level))/$(level)_$(mode).sdc,$$log) || failed=1; \
	  grep -qE '^(PASS|FAIL) ' $$log || { tail -5 $$log; echo "FAIL $(level) $(mode): no result" >> $$log; failed=1; };)) \
	grep -hE '^(PASS|FAIL) ' $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(HANDOFF_CHECK)/$(level)_$(mode).log)) > $(HANDOFF_CHECK)/summary.txt; \
	grep '^FAIL ' $(HANDOFF_CHECK)/summary.txt || true; \
	echo "handoff-sdc-check: $$(grep -c '^PASS ' $(HANDOFF_CHECK)/summary.txt) passed, $$(grep -c '^FAIL ' $(HANDOFF_CHECK)/summary.txt) failed"; \
	test $$failed -eq 0

# each sed script under tests/cases/handoff_sdc edits a copy of the hand-off
# SDC that its '# level:' and '# mode:' lines name, and the check must fail
# with the message of its '# fails:' line
handoff-sdc-check-faults: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdcs,$(level)))
	@found=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	for fault in $$(grep -l '^# level: $(level)$$' tests/cases/handoff_sdc/*.sed); do \
	  found=$$((found + 1)); name=$$(basename $$fault .sed); out=$(HANDOFF_CHECK)/faults/$$name; mkdir -p $$out; \
	  mode=$$(sed -n 's/^# mode: //p' $$fault); expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  sdc=$(RELEASE_FINAL_$(level))/$(level)_$$mode.sdc; \
	  test -s $$sdc || { echo "$$fault: no hand-off SDC $$sdc"; exit 1; }; \
	  sed -f $$fault $$sdc > $$out/handoff.sdc; \
	  if cmp -s $$out/handoff.sdc $$sdc; then echo "$$fault: changes nothing in $$sdc"; exit 1; fi; \
	  if $(call handoff_sdc_check,$(level),$$mode,$$out/handoff.sdc,$$out/check.log); then \
	    echo "$$fault: passed, '$$expected' expected to fail"; exit 1; \
	  fi; \
	  grep "^FAIL $$expected" $$out/check.log > $$out/failed.log || \
	    { echo "$$fault: '$$expected' did not fail"; tail -5 $$out/check.log; exit 1; }; \
	  sed "s|^|$$name: |" $$out/failed.log; \
	done;) \
	test $$found -gt 0 || { echo "no bad input under tests/cases/handoff_sdc"; exit 1; }

# the hand-off folder of each level
# maps/ is drawn by the maps target, which the Makefile includes before this
# file, and is kept when the rest of the folder is collected again. The maps
# come from sign-off's copy of the layout, which must be the final one.
HANDOFF_MAPS_TARGET := $(if $(filter flow/maps.mk,$(MAKEFILE_LIST)),maps)
HANDOFF_MAP_FILES := $(foreach net,VDD VSS,ir_drop_$(net).png ir_drop_$(net).csv \
  current_density_$(net).png current_density_$(net).csv) summary.txt
# a level whose partition was rebuilt after it is stale as a whole
HANDOFF_PARTS_meltwater := lane_partition
# where each level's released layout comes from
handoff_origin_lane_partition = ECO eco/lane_partition.tcl (library update) on release 1.0's final layout $$(sha256sum < build/lane_partition/final/final.def | cut -c1-64)
handoff_origin_meltwater = laid out from synthesis on the partition's views after its ECO
# $(call handoff_sources,level): hand-off name and the file it is copied from
handoff_sources = $1.gds:$(RELEASE_FINAL_$1)/final.gds $1.lef:$(RELEASE_VIEWS_$1)/$1.lef $1.v:$(RELEASE_FINAL_$1)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$1_$(corner).lib:$(RELEASE_VIEWS_$1)/$1_$(corner).lib \
  $1_$(corner).spef:$(RELEASE_FINAL_$1)/$1_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$1_$(mode).sdc:$(RELEASE_FINAL_$1)/$1_$(mode).sdc)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call corner_spefs,$(level)) $(call handoff_sdcs,$(level))) \
  handoff-sdc-check $(HANDOFF_MAPS_TARGET)
	@commit=$$(git rev-parse HEAD); changed=$$(git status --porcelain | wc -l); \
	test -n "$(RELEASE_LIB_REVISION)" || { echo "FAIL hand-off: no revision read from $(RELEASE_LIB_DIR)"; exit 1; }; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  out=$(HANDOFF)/$(level); mkdir -p $$out; \
	  find $$out -mindepth 1 -maxdepth 1 ! -name maps -exec rm -rf {} +; \
	  $(foreach part,$(HANDOFF_PARTS_$(level)),if [ $(RELEASE_FINAL_$(level))/final.odb -ot $(RELEASE_FINAL_$(part))/final.odb ]; then \
	    echo "FAIL $(level) hand-off: $(part)'s final layout is newer than this level's"; exit 1; fi;) \
	  for pair in $(call handoff_sources,$(level)); do \
	    name=$${pair%%:*}; source=$${pair#*:}; \
	    test -s $$source || { echo "FAIL $(level) hand-off: $$source is missing or empty"; exit 1; }; \
	    if [ $$source -ot $(RELEASE_FINAL_$(level))/final.odb ]; then \
	      echo "FAIL $(level) hand-off: $$source is older than the final layout"; exit 1; fi; \
	    cp $$source $$out/$$name; \
	  done; \
	  for map in $(HANDOFF_MAP_FILES); do \
	    test -s $$out/maps/$$map || { echo "FAIL $(level) hand-off: maps/$$map is missing or empty (make maps draws it)"; exit 1; }; \
	  done; \
	  cmp -s "$(MAPS_DEF_$(level))" $(RELEASE_FINAL_$(level))/final.def || \
	    { echo "FAIL $(level) hand-off: the maps were drawn on '$(MAPS_DEF_$(level))', not on the final layout"; exit 1; }; \
	  { echo "$(level) hand-off"; echo "commit $$commit"; \
	    echo "final layout $$(sha256sum < $(RELEASE_FINAL_$(level))/final.def | cut -c1-64) ($(RELEASE_FINAL_$(level))/final.def)"; \
	    $(if $(HANDOFF_ORIGIN),echo "$(HANDOFF_ORIGIN)",echo "$(handoff_origin_$(level))"); \
	    echo "cell Liberty revision $(RELEASE_LIB_REVISION) (the kit's own), which sign-off reads, in every timing view and constraint here"; \
	    if [ $$changed -eq 0 ]; then echo "work tree clean"; \
	    else echo "work tree not clean: $$changed paths differ from the commit"; git status --porcelain | sed 's/^/  /'; fi; \
	    echo; ( cd $$out && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort | xargs sha256sum ); } > $$out/MANIFEST.txt; \
	  echo "$$out: $$(grep -cE '^[0-9a-f]{64}  ' $$out/MANIFEST.txt) files, commit $$commit, $$changed paths changed";)
