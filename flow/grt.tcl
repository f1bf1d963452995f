# Global route

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
run_hook after_sdc

# Route globally
foreach {layer adjustment} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# Repair slew, capacitance and long wires on the routed estimate, rerouting only what changed
# Setup and hold are repaired after detailed routing on extracted wires, since the estimate here
# reads setup about 3 ns worse than extraction does.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
check_placement

# Repair antennas with diodes
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement

# Report
estimate_parasitics -global_routing
puts "grt: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "grt: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_design_area

# Save
write_guides $::env(STAGE_DIR)/lapidary_fxap.guide
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "grt: written to $::env(STAGE_DIR)"
