# Timing repair on the routed layout

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
run_hook after_sdc

# Repair setup and hold on extracted wires, routing each round again
# Setup is judged on the slow reading and hold on the fast one, as the sign-off reads them.
prepare_readings
if {![run_hook eco_repair]} {
    error "no step repairs the routed layout"
}
check_placement

# Repair antennas that the new routes made
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
repair_routed_antennas [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/route_drc.rpt] eco
set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "eco: $violations antenna violations left"
run_hook eco_after

# Leave the mend stage a marker report, also when no routing here wrote one
# Where markers remain without a report, the router runs once more on the routed nets to write it.
set marker_report $::env(STAGE_DIR)/route_drc.rpt
if {![file exists $marker_report]} {
    if {$::markers > 0} {
        lassign [split $::env(SIGNAL_LAYERS) -] bottom top
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
            -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $marker_report
    } else {
        close [open $marker_report w]
    }
}
report_readings eco

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "eco: written to $::env(STAGE_DIR)"
