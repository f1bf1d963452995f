# Repair on extracted parasitics with the place-and-route tool's own routed repair
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
foreach {kind value} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
    puts "eco: $kind WNS [format %.3f $value] ns"
}

