# Routes the nets that have no wire, in a database where every other net is
# held as special wiring (eco_hold_nets.py). ECO_ROUTE_STEM names the files:
# STEM_hold.odb in, STEM_hold_routed.odb and the router's STEM_drc.rpt out
# (5_4_eco for the trial ECO, 5_5_repair for the route repair).
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr {[info exists ::env(ECO_ROUTE_STEM)] ? $::env(ECO_ROUTE_STEM) : "5_4_eco"}]
read_db $::env(RESULTS_DIR)/${stem}_hold.odb
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/${stem}_hold_routed.odb
