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

# Repair limits and setup on the routed estimate, rerouting only what changed
# Wires that go round the macros are longer than placement saw. Hold waits for extracted wires.
estimate_parasitics -global_routing
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# Repair setup once more on the new routes
# The first repair's new buffers can leave a net long, and the new routes can take detours. A second
# pass of the limit repair strung sg13g2_buf_1 on such nets and lost 1.6 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
check_placement

# Repair setup again while it gains
# A net that a repair adds can run round a macro tier on its new route, so a later pass can gain
# or lose up to 1 ns. The hook repeats the pass on the new routes and takes back one that loses.
estimate_parasitics -global_routing
run_hook grt_repair

# Repair antennas with diodes
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement

# Report
estimate_parasitics -global_routing
set setup_wns(mbist) [sta::worst_slack -max]
puts "grt: mbist setup WNS [format %.3f $setup_wns(mbist)] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "grt: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/setup.rpt
report_classes grt
report_design_area

# Save
write_guides $::env(STAGE_DIR)/lapidary_fxap.guide
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "grt: written to $::env(STAGE_DIR)"

# Report func as well
# The flow's constraints are mbist's. func adds case analysis that holds the MBIST selects.
read_sdc constraints/func.sdc
set setup_wns(func) [sta::worst_slack -max]
puts "grt: func setup WNS [format %.3f $setup_wns(func)] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/func_setup.rpt

# Stop before detailed routing where setup is still far from met
foreach mode {func mbist} {
    if {$setup_wns($mode) < -$::env(GRT_SETUP_FLOOR)} {
        error "grt: $mode setup WNS [format %.3f $setup_wns($mode)] ns is below -$::env(GRT_SETUP_FLOOR) ns"
    }
}
