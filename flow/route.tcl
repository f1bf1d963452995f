# Detailed route

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
run_hook after_sdc

# Read the global routes
read_guides [file rootname $::env(INPUT_DB)].guide

# Route
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas with diodes
repair_routed_antennas $route_args route
run_hook route_after

# Check antennas
set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "route: $violations antenna violations left"

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "route: written to $::env(STAGE_DIR)"
