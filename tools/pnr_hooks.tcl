# ============================================================================
# pnr_hooks.tcl: layout tool commands at flow steps
# ============================================================================

# Estimates follow the extraction rules, max RC for setup and min RC for
# hold. With set_wire_rc alone the clock tree came out 1.5 ns later once
# extracted than it was built for.
proc hook_estimates {purpose} {
  if {$purpose eq "hold"} {
    set_extraction_rules_file $::hold_rules
  } else {
    set_extraction_rules_file $::setup_rules
  }
}

# Without a bound the tree builder spends skew on slack.
proc hook_cts_options {} {
  return [list -max_skew $::cts_max_skew]
}
