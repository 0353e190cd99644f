# HAND-OFF VIEWS
# GDS, netlist, parasitics and constraints of the final database, its
# abstract, and two timing views for each corner, each corner in a session of
# its own. They are written from whatever final database is there and rebuild
# nothing, so that a stale stamp cannot start the flow.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_THREADS = 4
corner_libs = $$($(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
VIEW_WRITE = PROJECT_DIR=$(FLOW_PROJECT) FINAL_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
  VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -threads $(VIEW_THREADS) -no_init -exit $(FLOW_PROJECT)/flow/scripts/write_views.tcl

.PHONY: views
views:
	ls -l $(addprefix $(FLOW_RESULTS)/6_final.,odb gds v spef)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow LIB_LIST="$(call corner_libs,SLOW)" $(VIEW_WRITE)
	VIEW_CORNER=fast LIB_LIST="$(call corner_libs,FAST)" $(VIEW_WRITE)
	cp $(addprefix $(FLOW_RESULTS)/6_final.,gds v spef) $(VIEW_DIR)/
	cp $(FLOW_PROJECT)/flow/constraints/func.sdc $(FLOW_PROJECT)/flow/constraints/shift.sdc \
	  $(FLOW_PROJECT)/flow/bus_plan.csv $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# VIEW CHECKS
# Each view is read back by the tool that consumes it, from build/flow/views
# as it stands. OpenROAD reads the abstract, also under a top grid on M8 and
# M9, and OpenSTA reads the netlist, the parasitics, the constraints of each
# mode and each Liberty view, which it times against the block at its corner.
# Every check runs, and any failure fails the target.
VIEW_CHECK_DIR = $(FLOW_PROJECT)/build/views-check
VIEW_CHECKS = view-check-abstract view-check-func view-check-shift view-check-slow view-check-fast
VIEW_STA = VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) sta -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_views.tcl
VIEW_ABSTRACT = VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) FINAL_DB=$(FLOW_RESULTS)/6_final.odb \
  TECH_LEF="$$($(ORFS) print-TECH_LEF | sed -n 's/^TECH_LEF: //p')" SC_LEF="$$($(ORFS) print-SC_LEF | sed -n 's/^SC_LEF: //p')" \
  $(OPENROAD) -threads $(VIEW_THREADS) -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_abstract.tcl

.PHONY: views-check views-check-fail $(VIEW_CHECKS)
views-check:
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	$(MAKE) --no-print-directory -k $(VIEW_CHECKS); status=$$?; \
	  cat $(VIEW_CHECK_DIR)/compare_*.txt; grep -h "^FAIL\|^PASS" $(VIEW_CHECK_DIR)/*.log; exit $$status

view-check-abstract:
	set -o pipefail; $(VIEW_ABSTRACT) 2>&1 | tee $(VIEW_CHECK_DIR)/abstract.log

# Each mode's constraints are read whole in a slow session of their own.
# Where the block's figures are taken, the functional ones are read without
# their driving cell, as the Liberty views were written.
view-check-func view-check-shift: view-check-%:
	set -o pipefail; VIEW_STEP=block VIEW_MODE=$* VIEW_CORNER=slow LIB_LIST="$(call corner_libs,SLOW)" $(VIEW_STA) 2>&1 \
	  | tee $(VIEW_CHECK_DIR)/mode_$*.log

view-check-slow view-check-fast: view-check-%:
	set -o pipefail; VIEW_STEP=block VIEW_FIGURES=1 VIEW_CORNER=$* \
	  LIB_LIST="$(call corner_libs,$(if $(filter slow,$*),SLOW,FAST))" $(VIEW_STA) 2>&1 | tee $(VIEW_CHECK_DIR)/block_$*.log
	set -o pipefail; VIEW_STEP=model VIEW_CORNER=$* $(VIEW_STA) 2>&1 | tee $(VIEW_CHECK_DIR)/model_$*.log

# A copy of the views with the setup of west_hdr0_valid in the slow view cut
# by 40 ps and the pin east_cpl3_credit taken out of the abstract. The
# abstract and the slow Liberty view are checked on it against the block
# figures of the last views-check, and the target passes only when both
# checks fail on exactly those faults.
VIEW_BROKEN = $(VIEW_CHECK_DIR)/broken
views-check-fail:
	test -f $(VIEW_CHECK_DIR)/block_slow.csv
	rm -rf $(VIEW_BROKEN)
	mkdir -p $(VIEW_BROKEN)
	cp $(VIEW_CHECK_DIR)/block_slow.csv $(VIEW_CHECK_DIR)/insertion_slow.csv $(VIEW_BROKEN)/
	for view in $(VIEW_DIR)/*; do ln -s $$view $(VIEW_BROKEN)/; done
	rm $(VIEW_BROKEN)/quad_agent_slow.lib $(VIEW_BROKEN)/quad_agent.lef
	awk '/pin\("west_hdr0_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\(/ { match($$0, /-?[0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	  sub(/-?[0-9.]+/, sprintf("%.5f", value - 40)); setup = 0; pin = 0 } { print }' \
	  $(VIEW_DIR)/quad_agent_slow.lib > $(VIEW_BROKEN)/quad_agent_slow.lib
	awk '/^  PIN east_cpl3_credit$$/ { skip = 1 } !skip { print } /^  END east_cpl3_credit$$/ { skip = 0 }' \
	  $(VIEW_DIR)/quad_agent.lef > $(VIEW_BROKEN)/quad_agent.lef
	! VIEW_DIR=$(VIEW_BROKEN) CHECK_DIR=$(VIEW_BROKEN) FINAL_DB=$(FLOW_RESULTS)/6_final.odb \
	  TECH_LEF="$$($(ORFS) print-TECH_LEF | sed -n 's/^TECH_LEF: //p')" SC_LEF="$$($(ORFS) print-SC_LEF | sed -n 's/^SC_LEF: //p')" \
	  $(OPENROAD) -threads $(VIEW_THREADS) -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_abstract.tcl \
	  > $(VIEW_BROKEN)/abstract.log 2>&1
	grep "^FAIL" $(VIEW_BROKEN)/abstract.log
	grep -q "^FAIL pin east_cpl3_credit of pin_order.csv is missing from the abstract" $(VIEW_BROKEN)/abstract.log
	! VIEW_DIR=$(VIEW_BROKEN) CHECK_DIR=$(VIEW_BROKEN) VIEW_STEP=model VIEW_CORNER=slow \
	  sta -no_init -exit $(FLOW_PROJECT)/flow/scripts/check_views.tcl > $(VIEW_BROKEN)/model_slow.log 2>&1
	grep "^FAIL" $(VIEW_BROKEN)/model_slow.log
	grep -q "^FAIL slow west_inputs setup: 1 of [0-9]* ports differ by more than 5.0 ps, worst west_hdr0_valid rise" $(VIEW_BROKEN)/model_slow.log
