# Place-and-route hooks

# Estimate wires from the extraction rules, so that estimates foretell extraction
proc tool_wire_estimates {rules_file} {
    set_extraction_rules_file $rules_file
}

# Draw the global placement from the flow's seed
proc tool_place_options {seed} {
    return [list -random_seed $seed]
}

# Bound the tree's skew and the slew at register clock pins
proc tool_tree_options {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# Cure antennas in detailed routing with metal bridges only, adding no cell
proc tool_route_options {} {
    return {-bridge_antennas}
}
