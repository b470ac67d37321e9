# The global-route estimate reads setup up to 0.6 ns worse than the routed extraction, so the repair
# after global routing takes on only endpoints that miss by more than GRT_SETUP_MARGIN (at or below 0).
# The routed repair on the extracted wires closes the rest.
if {[info exists ::env(GRT_SETUP_MARGIN)]} {
  if {![string is double -strict $::env(GRT_SETUP_MARGIN)] || $::env(GRT_SETUP_MARGIN) > 0} {
    utl::error FLW 1311 "GRT_SETUP_MARGIN must be a number of ns at or below 0, not '$::env(GRT_SETUP_MARGIN)'"
  }
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
}
