FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   := $(FLOW_PROJECT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/quad_agent/base
OPENROAD     ?= openroad

# The platform bars scan flops and clock gates, and maps flops to DFFHQx4,
# which has no scan twin. DONT_USE_CELLS must be given on the command line
# because the platform assigns it. SLVT stays out of synthesis.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  PROJECT_DIR=$(FLOW_PROJECT) \
  WORK_HOME=$(FLOW_BUILD)/orfs \
  NUM_CORES=8

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp also holds the stamp of the stage before it.
SYNTH_INPUTS = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)) \
  $(FLOW_PROJECT)/flow/config.mk $(FLOW_PROJECT)/flow/flow.mk \
  $(FLOW_PROJECT)/flow/constraints/func.sdc
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.hash $(FLOW_PROJECT)/flow/bus_plan.csv \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,outline.tcl pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.hash \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,post_global_place.tcl scan_stitch.tcl place_checks.tcl)

define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-stamp-force
$(FLOW_BUILD)/synth.hash: flow-stamp-force
	$(call content_hash,$(SYNTH_INPUTS))
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash flow-stamp-force
	$(call content_hash,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/floorplan.hash flow-stamp-force
	$(call content_hash,$(PLACE_INPUTS))

# STAGES
.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_BUILD)/synth.hash
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(FLOW_RESULTS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/floorplan.hash
	rm -f $(ORFS_RESULTS)/2_*
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# Timing is repaired once after detailed placement, and the repaired
# database stands as the placed one for the later stages.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.hash
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_6_place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/3_place.odb $@

# CHECKS
PLATFORM_LIBS = $$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# These read whatever was placed last and rebuild nothing. The -fail targets run the same checks with a wrong setting or a
# constraint that names nothing, and pass only when the checks fail.
FLOORPLAN_CHECK = PROJECT_DIR=$(FLOW_PROJECT) PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
  FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
  $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_floorplan.tcl
PLACE_CHECK = PROJECT_DIR=$(FLOW_PROJECT) PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
  LIB_LIST="$(PLATFORM_LIBS)" \
  $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/place_checks.tcl

.PHONY: check-floorplan check-floorplan-fail check-place check-place-fail
check-floorplan:
	$(FLOORPLAN_CHECK)

check-floorplan-fail:
	! MAX_ROUTING_LAYER=M8 START_UTILIZATION=62 $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/check_floorplan_fail.log 2>&1
	grep -q "FAIL start utilization" $(FLOW_BUILD)/check_floorplan_fail.log
	grep -q "FAIL signal routing ends at M8" $(FLOW_BUILD)/check_floorplan_fail.log

check-place:
	$(PLACE_CHECK)

check-place-fail:
	printf 'set_false_path -from [get_ports no_such_port]\n' > $(FLOW_BUILD)/unmatched.sdc
	! EXTRA_SDC=$(FLOW_BUILD)/unmatched.sdc $(PLACE_CHECK) > $(FLOW_BUILD)/check_place_fail.log 2>&1
	grep -q "Constraint query matches nothing: get_ports no_such_port" $(FLOW_BUILD)/check_place_fail.log

# REPORTS
# place-report reads the placed database; unit-count synthesizes once more
# with the hierarchy kept, to count the cells of each unit.
.PHONY: place-report unit-count
place-report:
	mkdir -p $(FLOW_BUILD)/reports
	PROJECT_DIR=$(FLOW_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	  LIB_LIST="$(PLATFORM_LIBS)" $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/place_report.tcl \
	  > $(FLOW_BUILD)/reports/place.txt
	grep -A3 "^TIMING" $(FLOW_BUILD)/reports/place.txt

unit-count: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_BUILD)/units
	$(ORFS) WORK_HOME=$(FLOW_BUILD)/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	python3 $(FLOW_PROJECT)/flow/scripts/unit_count.py \
	  $(FLOW_BUILD)/units/reports/asap7/quad_agent/base/synth_stat.txt > $(FLOW_BUILD)/units.csv
	cat $(FLOW_BUILD)/units.csv
