# static IR-drop and current-density maps of both levels at 1.25 times the
# peak window's load, drawn from sign-off's voltage and current files
MAPS := build/handoff
MAPS_LEVELS := lane_partition meltwater
MAPS_IR_lane_partition ?= build/signoff/$(RELEASE_SIGNOFF_lane_partition)/ir
MAPS_IR_meltwater ?= build/signoff/$(RELEASE_SIGNOFF_meltwater)/ir
MAPS_REPORT_lane_partition ?= build/signoff/$(RELEASE_SIGNOFF_lane_partition)/report.json
MAPS_REPORT_meltwater ?= build/signoff/$(RELEASE_SIGNOFF_meltwater)/report.json

# Sign-off's own copy of the DEF is read, because the final stage can be run
# again after sign-off. The script checks every layout file that sign-off
# lists among its inputs against the report's hash.
MAPS_DEF_lane_partition ?= build/signoff/$(RELEASE_SIGNOFF_lane_partition)/layout/final.def
MAPS_DEF_meltwater ?= build/signoff/$(RELEASE_SIGNOFF_meltwater)/layout/final.def
MAPS_CELLS_lane_partition ?= $(DENSITY_CELLS_lane_partition)
MAPS_CELLS_meltwater ?= $(DENSITY_CELLS_meltwater)

# A 10 um square spans at least one rail of each net, which lie 7.56 um apart,
# so no square of a row area is left blank.
MAPS_SQUARE_UM := 10

# $(call ir_maps,level,ir folder,DEF,report,output folder)
ir_maps = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) scripts/ir_maps.py --level $1 --ir $2 --def $3 \
  --report $4 --lef $(PLATFORM)/lef/sg13g2_tech.lef $(addprefix --cells ,$(MAPS_CELLS_$1)) \
  --net VDD --net VSS --supply 1.2 --scale 1.25 --square $(MAPS_SQUARE_UM) --out $5
maps_of = $(call ir_maps,$1,$(MAPS_IR_$1),$(MAPS_DEF_$1),$(MAPS_REPORT_$1),$(MAPS)/$1/maps)

.PHONY: maps maps-record maps-faults
maps:
	$(call maps_of,lane_partition)
	$(call maps_of,meltwater)

# the run record's copies of the maps
maps-record: maps
	for level in $(MAPS_LEVELS); do for net in VDD VSS; do \
	  cp $(MAPS)/$$level/maps/ir_drop_$$net.png runs/ir_map_$${level}_$$net.png; \
	  cp $(MAPS)/$$level/maps/current_density_$$net.png runs/ir_map_$${level}_$${net}_density.png; \
	done; done

# Each bad input must stop the maps with its message. A map is planted first,
# as an earlier run would leave it, and must be gone afterwards.
MAPS_FAULTS := build/maps_faults
MAPS_FAULT_LEVEL := lane_partition
MAPS_FAULT_IR := $(MAPS_IR_$(MAPS_FAULT_LEVEL))
MAPS_FAULT_DEF := $(MAPS_DEF_$(MAPS_FAULT_LEVEL))
MAPS_FAULT_REPORT := $(MAPS_REPORT_$(MAPS_FAULT_LEVEL))

# $(call maps_fault,case,ir folder,DEF,message)
define maps_fault
mkdir -p $(MAPS_FAULTS)/$1/maps; touch $(MAPS_FAULTS)/$1/maps/ir_drop_VDD.png; \
if $(call ir_maps,$(MAPS_FAULT_LEVEL),$2,$3,$(MAPS_FAULT_REPORT),$(MAPS_FAULTS)/$1/maps) > $(MAPS_FAULTS)/$1/run.log 2>&1; then \
  echo "$1: the maps were drawn, '$4' expected"; exit 1; \
fi; \
grep "^FAIL .*$4" $(MAPS_FAULTS)/$1/run.log || { echo "$1: '$4' did not fail"; tail -5 $(MAPS_FAULTS)/$1/run.log; exit 1; }; \
if ls $(MAPS_FAULTS)/$1/maps/*.png > /dev/null 2>&1; then echo "$1: a map was left behind"; exit 1; fi
endef

maps-faults:
	@rm -rf $(MAPS_FAULTS); found=0; \
	for fault in tests/cases/maps/*.awk; do \
	  found=$$((found + 1)); name=$$(basename $$fault .awk); out=$(MAPS_FAULTS)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$fault); expected=$$(sed -n 's/^# fails: //p' $$fault); \
	  mkdir -p $$out/ir; ln -s $(abspath $(MAPS_FAULT_IR))/*.csv $$out/ir/; rm $$out/ir/$$file; \
	  awk -f $$fault $(MAPS_FAULT_IR)/$$file > $$out/ir/$$file; \
	  if cmp -s $$out/ir/$$file $(MAPS_FAULT_IR)/$$file; then echo "$$fault: changes nothing"; exit 1; fi; \
	  $(call maps_fault,$$name,$$out/ir,$(MAPS_FAULT_DEF),$$expected); \
	done; \
	test $$found -gt 0 || { echo "no bad input under tests/cases/maps"; exit 1; }
	@out=$(MAPS_FAULTS)/missing; mkdir -p $$out/ir; ln -s $(abspath $(MAPS_FAULT_IR))/*.csv $$out/ir/; \
	rm $$out/ir/VSS.current.csv; \
	$(call maps_fault,missing,$$out/ir,$(MAPS_FAULT_DEF),VSS.current.csv is missing)
	@out=$(MAPS_FAULTS)/edited_def; mkdir -p $$out; \
	{ cat $(MAPS_FAULT_DEF); echo "# edited after sign-off"; } > $$out/final.def; \
	$(call maps_fault,edited_def,$(MAPS_FAULT_IR),$$out/final.def,is not the .* that sign-off read)
