# laypnr settings for the lane's stages after placement, sourced by them through LAYOUT_HOOKS

# repairs keep the buffers that buffer_ports puts on the ports, which sign-off asks for
set_opt_config -keep_port_buffers 1

# setup repair gives the slack beyond its margin back as area
set_opt_config -spend_slack 1

# estimates foretell the extraction, and the platform's RC script does not replace the rules
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules

# the tree builder spends skew on timing unless a bound is given, and aims at the libraries' pace for the leaves'
# edges unless given its own
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_leaf_slew]

# hold repair otherwise also pads ends that already meet the margin
set hold_options {-hold_missed_only}

# after detailed routing: repairs on extracted wires, each round routed again
proc repair_routed {bottom_layer top_layer} {
  global routed_hold_margin platform_dir
  repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

source [file join [file dirname [info script]] power_hooks.tcl]
