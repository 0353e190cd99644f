FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   := $(FLOW_PROJECT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/quad_agent/base
OPENROAD     ?= openroad

include $(FLOW_PROJECT)/flow/dont_use.mk

# The stages named on one command line must run in order, whatever -j the
# caller gave.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  PROJECT_DIR=$(FLOW_PROJECT) \
  WORK_HOME=$(FLOW_BUILD)/orfs \
  NUM_CORES=8

# Detailed routing is most of the run and scales with threads, so it gets
# 10; every other stage runs on 8. On 14 threads it held 42 GB of the
# machine's 47 on this design in route-1.
ROUTE_THREADS = 10

# From the tree on, the stock metrics are skipped. They call OpenSTA's clock
# skew report, which can crash after the hooks change exceptions, and the
# hooks report each stage instead.
ORFS_LATE = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp also holds the stamp of the stage before it. A stage's settings
# are its own sections of config.mk, so that a later stage's setting does not
# rerun an earlier stage.
SYNTH_INPUTS = $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)) $(FLOW_PROJECT)/flow/dont_use.mk \
  $(FLOW_PROJECT)/flow/constraints/func.sdc
SYNTH_SECTIONS = TOP,SOURCES,MACROS,LIBRARIES AND CORNERS,SYNTHESIS
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.hash $(FLOW_PROJECT)/flow/bus_plan.csv \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,pins.tcl floorplan.tcl scan_swap.tcl pdn.tcl)
FLOORPLAN_SECTIONS = FLOORPLAN,ROUTING
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.hash \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,post_global_place.tcl pre_detail_place.tcl scan_stitch.tcl scan_enable_tree.tcl place_checks.tcl)
PLACE_SECTIONS = PLACEMENT,REPAIR
CTS_INPUTS = $(FLOW_BUILD)/place.hash \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,pre_cts.tcl post_cts.tcl net_walk.tcl scan_reorder.tcl stage_report.tcl)
CTS_SECTIONS = CLOCK TREE
ROUTE_INPUTS = $(FLOW_BUILD)/cts.hash \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,pre_global_route.tcl post_global_route.tcl net_walk.tcl)
ROUTE_SECTIONS = GLOBAL ROUTE,DETAILED ROUTE
ECO_INPUTS = $(FLOW_BUILD)/route.hash $(addprefix $(FLOW_PROJECT)/flow/scripts/,eco_extract.tcl eco_load.tcl eco.tcl stage_report.tcl)
ECO_SECTIONS = DETAILED ROUTE
REPAIR_INPUTS = $(FLOW_BUILD)/eco.hash \
  $(addprefix $(FLOW_PROJECT)/flow/scripts/,repair_nets.py router_report.py eco_hold_nets.py eco_route.tcl eco_splice.py)
REPAIR_SECTIONS = DETAILED ROUTE
TRIM_INPUTS = $(FLOW_BUILD)/eco.hash $(addprefix $(FLOW_PROJECT)/flow/scripts/,trim_supply_stacks.py router_report.py)
TRIM_SECTIONS = DETAILED ROUTE
FINAL_INPUTS = $(FLOW_BUILD)/trim.hash $(addprefix $(FLOW_PROJECT)/flow/scripts/,pre_final_report.tcl final_report.tcl)
FINAL_SECTIONS = FINAL

# The lines of the named sections of config.mk; TOP is what stands above the
# first section.
config_sections = awk -v names='$(1)' 'BEGIN { on = names ~ /(^|,)TOP(,|$$)/ } \
  /^\# [A-Z][A-Z ]*$$/ { on = index("," names ",", "," substr($$0, 3) ",") > 0 } on' $(FLOW_PROJECT)/flow/config.mk

define content_hash
	@mkdir -p $(dir $@)
	@(sha256sum $(1); $(call config_sections,$(2))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-stamp-force
$(FLOW_BUILD)/synth.hash: flow-stamp-force
	$(call content_hash,$(SYNTH_INPUTS),$(SYNTH_SECTIONS))
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash flow-stamp-force
	$(call content_hash,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SECTIONS))
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/floorplan.hash flow-stamp-force
	$(call content_hash,$(PLACE_INPUTS),$(PLACE_SECTIONS))
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/place.hash flow-stamp-force
	$(call content_hash,$(CTS_INPUTS),$(CTS_SECTIONS))
$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/cts.hash flow-stamp-force
	$(call content_hash,$(ROUTE_INPUTS),$(ROUTE_SECTIONS))
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/route.hash flow-stamp-force
	$(call content_hash,$(ECO_INPUTS),$(ECO_SECTIONS))
$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/eco.hash flow-stamp-force
	$(call content_hash,$(REPAIR_INPUTS),$(REPAIR_SECTIONS))
$(FLOW_BUILD)/trim.hash: $(FLOW_BUILD)/eco.hash flow-stamp-force
	$(call content_hash,$(TRIM_INPUTS),$(TRIM_SECTIONS))
$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/trim.hash flow-stamp-force
	$(call content_hash,$(FINAL_INPUTS),$(FINAL_SECTIONS))

# STAGES
.PHONY: synth floorplan legal-place place cts route eco trim repair final
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
legal-place: $(FLOW_RESULTS)/3_5_place_dp.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_eco.odb
trim: $(FLOW_RESULTS)/5_trim.odb
repair: $(FLOW_RESULTS)/5_repair.odb
final: $(FLOW_RESULTS)/6_final.odb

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

# Global placement ends with the scan stitch, the scan enable tree and the
# placement checks (post_global_place.tcl). CI goes on to the legalized
# placement, without the timing repair.
$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.hash
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_5_place_dp.odb $@

# Timing is repaired once after detailed placement, and the repaired
# database stands as the placed one for the later stages.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	rm -f $(ORFS_RESULTS)/3_6_*
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_6_place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/3_place.odb $@

# Timing is repaired by the POST_CTS hook, after the port budgets have been
# set against the built tree.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/cts.hash
	rm -f $(ORFS_RESULTS)/4_*
	$(ORFS_LATE) do-cts
	cp $(ORFS_RESULTS)/4_cts.sdc $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/4_cts.odb $@

# The routed database has no filler yet, so that a change after routing
# needs no filler removal.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/route.hash
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	$(ORFS_LATE) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/
	$(ORFS_LATE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/5_2_route.odb $@

# ECO
# Setup is repaired on the extracted parasitics of the routed database, in a
# work folder of its own, by threshold swaps that keep every wire as routed
# (eco.tcl says why), on parasitics extracted in a session of its own
# (eco_extract.tcl says why). Its result stands as the routed database of
# the final stage.
ECO_WORK = $(FLOW_BUILD)/eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/quad_agent/base
$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/eco.hash
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(ORFS_LATE) WORK_HOME=$(ECO_WORK) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco_extract run
	$(ORFS_LATE) WORK_HOME=$(ECO_WORK) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco run
	cp $(ECO_RESULTS)/5_3_eco.odb $@

# ECO WITH NEW CELLS (TRIAL)
# Repairs slew, setup and hold with new and resized cells on the swap's
# database, in a work folder of its own, and routes the changed nets with
# every other net held as special wiring: on a routed database the router
# needs as much memory as for a full route here. The routed nets' wires are
# then copied into the database that kept every other wire. The final stage
# does not read it yet (runs/route-8.rst, "ECO trials with new cells").
ECO_TRIAL_WORK = $(FLOW_BUILD)/eco-trial
ECO_TRIAL_RESULTS = $(ECO_TRIAL_WORK)/results/asap7/quad_agent/base
ECO_TRIAL_RUN = $(ORFS_LATE) WORK_HOME=$(ECO_TRIAL_WORK)
.PHONY: eco-trial
eco-trial: $(FLOW_RESULTS)/5_eco.odb
	rm -rf $(ECO_TRIAL_WORK)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(addprefix $(ECO_RESULTS)/,5_3_eco.odb 5_3_eco_routed.spef 5_1_grt.sdc) $(ECO_TRIAL_RESULTS)/
	$(ECO_TRIAL_RUN) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair run
	$(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/eco_hold_nets.py \
	  $(ECO_TRIAL_RESULTS)/5_4_eco_grt.odb $(ECO_TRIAL_RESULTS)/5_4_eco_hold.odb $(ECO_TRIAL_RESULTS)/5_4_eco_nets.txt
	$(ECO_TRIAL_RUN) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/eco_splice.py $(ECO_TRIAL_RESULTS)/5_4_eco_hold_routed.odb \
	  $(ECO_TRIAL_RESULTS)/5_4_eco_grt.odb $(ECO_TRIAL_RESULTS)/5_4_eco_nets.txt $(ECO_TRIAL_RESULTS)/5_4_eco.odb

# ROUTE REPAIR (TRIAL)
# The violations that the detailed router left after its last round are
# repaired on the ECO's database, in a work folder of its own, in up to
# REPAIR_ROUNDS rounds. The final stage does not read its result: on
# route-14 the sign-off command's routing check found 5 M3 and 2 M4 corner
# spacing violations between the rerouted nets and held ones, which the
# router, holding them as special wiring, did not report (runs/route-14.rst).
# In each round, the signal nets that the last report names
# lose their wires (repair_nets.py), every other net is held as special
# wiring, the router routes the taken-up nets alone, and their new wires
# are copied into the database that kept every other wire, as in the trial
# ECO. A round reads the report of the round before it, so a net that the
# router left against a held one is routed again with that one taken up too.
# The rounds end when a report holds no violation. Taking up every net
# within 1.0 um or 0.3 um of each violation as well (306 and 109 nets on
# route-14) left 1,678 violations after four of the router's iterations and
# 995 after three, and was stopped. Each round's report is repair/reports/.../5_5_repair<N>_drc.rpt.
REPAIR_WORK = $(FLOW_BUILD)/repair
REPAIR_RESULTS = $(REPAIR_WORK)/results/asap7/quad_agent/base
REPAIR_REPORTS = $(REPAIR_WORK)/reports/asap7/quad_agent/base
REPAIR_ROUNDS = 3
$(FLOW_RESULTS)/5_repair.odb: $(FLOW_RESULTS)/5_eco.odb $(FLOW_BUILD)/repair.hash
	rm -rf $(REPAIR_WORK)
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_REPORTS)
	cp $(FLOW_RESULTS)/5_eco.odb $(REPAIR_RESULTS)/5_5_repair0.odb
	cp $(FLOW_BUILD)/orfs/reports/asap7/quad_agent/base/5_route_drc.rpt $(REPAIR_REPORTS)/5_5_repair0_drc.rpt
	set -e; last=0; \
	for round in $$(seq 1 $(REPAIR_ROUNDS)); do \
	  stem=$(REPAIR_RESULTS)/5_5_repair$$round; \
	  echo "route repair: round $$round"; \
	  $(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/repair_nets.py $(REPAIR_RESULTS)/5_5_repair$$last.odb \
	    $(REPAIR_REPORTS)/5_5_repair$${last}_drc.rpt $${stem}_open.odb $${stem}_nets.txt; \
	  [ -s $${stem}_nets.txt ] || break; \
	  $(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/eco_hold_nets.py \
	    $${stem}_open.odb $${stem}_hold.odb $${stem}_held.txt; \
	  cmp $${stem}_nets.txt <(sort $${stem}_held.txt | sed '/^$$/d'); \
	  $(ORFS_LATE) WORK_HOME=$(REPAIR_WORK) NUM_CORES=$(ROUTE_THREADS) ECO_ROUTE_STEM=5_5_repair$$round \
	    RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_repair$${round}_route run; \
	  $(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/eco_splice.py \
	    $${stem}_hold_routed.odb $${stem}_open.odb $${stem}_nets.txt $${stem}.odb; \
	  last=$$round; \
	done; \
	echo "route repair: $$(grep -c 'violation type' $(REPAIR_REPORTS)/5_5_repair$${last}_drc.rpt) violations left after round $$last"; \
	cp $(REPAIR_RESULTS)/5_5_repair$$last.odb $@

# SUPPLY STACK TRIM
# Where the detailed router's last report names a spacing violation between
# a signal wire and the M3 or M4 pad of a supply via stack, that stack is
# removed from the ECO's database (trim_supply_stacks.py), and the wire keeps
# its place. Each violation is printed with what was done about it, in
# trim.log. Its result stands as the routed database of the final stage.
$(FLOW_RESULTS)/5_trim.odb: $(FLOW_RESULTS)/5_eco.odb $(FLOW_BUILD)/trim.hash
	rm -f $@
	$(OPENROAD) -python -no_init -exit $(FLOW_PROJECT)/flow/scripts/trim_supply_stacks.py $(FLOW_RESULTS)/5_eco.odb \
	  $(FLOW_BUILD)/orfs/reports/asap7/quad_agent/base/5_route_drc.rpt $(FLOW_RESULTS)/5_trim_new.odb \
	  > $(FLOW_BUILD)/trim.log 2>&1 || { cat $(FLOW_BUILD)/trim.log; exit 1; }
	grep '^trim:' $(FLOW_BUILD)/trim.log
	mv $(FLOW_RESULTS)/5_trim_new.odb $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_trim.odb $(FLOW_BUILD)/final.hash
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_RESULTS)/5_3_fillcell.odb $(ORFS_RESULTS)/5_route.*
	cp $(FLOW_RESULTS)/5_trim.odb $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(addprefix $(ORFS_RESULTS)/,6_final.gds 6_final.v 6_final.sdc 6_final.spef) $(FLOW_RESULTS)/
	cp $(ORFS_RESULTS)/6_final.odb $@

# CHECKS
PLATFORM_LIBS = $$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# These read whatever was placed last and rebuild nothing. The -fail targets run the same checks with a wrong setting or a
# constraint that names nothing, and pass only when the checks fail.
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = PROJECT_DIR=$(FLOW_PROJECT) PLACED_DB=$(CHECK_DB) \
  FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
  $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_floorplan.tcl
PLACE_CHECK = PROJECT_DIR=$(FLOW_PROJECT) PLACED_DB=$(CHECK_DB) \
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
	PROJECT_DIR=$(FLOW_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLACED_DB=$(CHECK_DB) \
	  LIB_LIST="$(PLATFORM_LIBS)" $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/place_report.tcl \
	  > $(FLOW_BUILD)/reports/place.txt
	grep -A3 "^TIMING" $(FLOW_BUILD)/reports/place.txt

unit-count: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_BUILD)/units
	$(ORFS) WORK_HOME=$(FLOW_BUILD)/units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	python3 $(FLOW_PROJECT)/flow/scripts/unit_count.py \
	  $(FLOW_BUILD)/units/reports/asap7/quad_agent/base/synth_stat.txt > $(FLOW_BUILD)/units.csv
	cat $(FLOW_BUILD)/units.csv

# BUS PLAN
# Held against the final database with its extracted parasitics. The -fail
# target moves one station in a copy of the plan.
BUS_PLAN_DB   ?= $(FLOW_RESULTS)/6_final.odb
BUS_PLAN_SPEF ?= $(FLOW_RESULTS)/6_final.spef
BUS_PLAN_CHECK = PROJECT_DIR=$(FLOW_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  ROUTED_DB=$(BUS_PLAN_DB) SPEF=$(BUS_PLAN_SPEF) LIB_LIST="$(PLATFORM_LIBS)" \
  $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_bus_plan.tcl

.PHONY: bus-plan bus-plan-fail
bus-plan:
	BUS_PLAN=$(FLOW_PROJECT)/flow/bus_plan.csv $(BUS_PLAN_CHECK)

bus-plan-fail:
	sed '2s/,0\.020,0\.875,/,0.500,0.875,/' $(FLOW_PROJECT)/flow/bus_plan.csv > $(FLOW_BUILD)/moved_bus_plan.csv
	! BUS_PLAN=$(FLOW_BUILD)/moved_bus_plan.csv $(BUS_PLAN_CHECK) > $(FLOW_BUILD)/bus_plan_fail.log 2>&1
	grep -Eq "FAIL west_hdr0_h0: [1-9][0-9]* of [0-9]+ station registers outside the planned region" $(FLOW_BUILD)/bus_plan_fail.log

# LAYOUT PICTURE
# The picture in doc/figures of the final database, drawn off screen.
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE    ?= $(FLOW_PROJECT)/doc/figures/layout.png
.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE=$(PICTURE) \
	  $(OPENROAD) -no_init -exit $(FLOW_PROJECT)/flow/scripts/layout_picture.tcl
