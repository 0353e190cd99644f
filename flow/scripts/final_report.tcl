source $::env(FLOW_SCRIPTS)/stage_report.tcl

# PARASITICS AT EACH CORNER
# The stock report reads the SPEF once, which leaves the fast corner on the
# wrong parasitics. ASAP7 has one extraction model, so both corners read the
# same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report "Final"
