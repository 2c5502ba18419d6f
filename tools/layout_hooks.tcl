# Layout tool settings

# Bound the skew of the clock tree. The tree builder otherwise spends skew on timing, and the port registers
# must stay within the window of their mean clock arrival.
set clock_tree_options {-max_skew 20}

# Extract the routed wires with the platform's rules.
proc extract_wires {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}
