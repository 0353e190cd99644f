# OpenSTA's clock skew report can crash once exceptions change after an
# earlier call in the same session, so callers ask for it only once.
proc stage_report {title {clocks 1}} {
  utl::report "== $title"
  foreach corner $::env(CORNERS) {
    utl::report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  utl::report "setup failing endpoints [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  if {$clocks} {
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
  }
  report_design_area
}
