# Repair on extracted parasitics with the place-and-route tool's own routed repair
# Its extraction holds one rules model at a time, so the repair runs in passes: setup on the slow
# reading, hold on the fast reading, setup once more for what the hold buffers took, and last the
# slew and load limits. prepare_readings (flow/libraries.tcl) wrote the two rules files.
# The setup passes skip repair_design: while any limit is broken the tool spends every round on it,
# and the SRAMs' A_DOUT pins carry a load limit of 6.4e-14 pF that no wire meets, so no round
# reached setup. They also take -all_gains, without which the tool makes no round at all where setup
# misses by more than a few percent of the period (runs/layout_r9.rst).
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set ::eco_route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
set ::eco_design_args [list -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)]

puts "eco: pass 1, setup on the slow reading"
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold -skip_design -all_gains \
    -extract_args [list -ext_model_file $::reading_rules(slow)] -route_args $::eco_route_args
puts "eco: after pass 1, setup WNS [format %.3f [sta::worst_slack -max]] ns"

puts "eco: pass 2, hold on the fast reading"
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::reading_rules(fast)] -route_args $::eco_route_args
puts "eco: after pass 2, hold WNS [format %.3f [sta::worst_slack -min]] ns"

puts "eco: pass 3, setup on the slow reading"
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold -skip_design -all_gains \
    -extract_args [list -ext_model_file $::reading_rules(slow)] -route_args $::eco_route_args
puts "eco: after pass 3, setup WNS [format %.3f [sta::worst_slack -max]] ns"

puts "eco: pass 4, limits and setup on the slow reading"
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold \
    -design_args $::eco_design_args \
    -extract_args [list -ext_model_file $::reading_rules(slow)] -route_args $::eco_route_args
puts "eco: after pass 4, setup WNS [format %.3f [sta::worst_slack -max]] ns"
