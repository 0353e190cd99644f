# HAND-OFF VIEWS
# GDS, netlist, parasitics and constraints of the final database, its
# abstract, and a timing view for each corner, each corner in a session of
# its own.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_WRITE = PROJECT_DIR=$(FLOW_PROJECT) FINAL_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
  VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -threads 8 -no_init -exit $(FLOW_PROJECT)/flow/scripts/write_views.tcl

.PHONY: views
views: $(FLOW_RESULTS)/6_final.odb
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow LIB_LIST="$(PLATFORM_LIBS)" $(VIEW_WRITE)
	VIEW_CORNER=fast LIB_LIST="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" $(VIEW_WRITE)
	cp $(addprefix $(FLOW_RESULTS)/6_final.,gds v spef) $(VIEW_DIR)/
	cp $(FLOW_PROJECT)/flow/constraints/func.sdc $(FLOW_PROJECT)/flow/constraints/shift.sdc \
	  $(FLOW_PROJECT)/flow/bus_plan.csv $(VIEW_DIR)/
	ls -l $(VIEW_DIR)
