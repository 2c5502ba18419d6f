# Layout tool settings

# Bound the skew of the clock tree. The tree builder otherwise spends skew on timing, and the port registers
# must stay within the window of their mean clock arrival.
set clock_tree_options {-max_skew 20}

# Let electrical repair buffer the nets of ports under case analysis too, which it otherwise leaves with
# all their loads.
set case_port_repair_options {-case_ports}

# Extract the routed wires with the platform's rules.
proc extract_wires {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}
