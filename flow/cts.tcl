# Clock tree

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
run_hook after_sdc

# Build the trees
# The library's fanout limit of 8 binds the leaves as well, and the skew bound keeps the builder
# from spending skew on timing. The upper levels get the wide non-default rule.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half
detailed_placement

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
run_hook after_sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $::env(STAGE_DIR)/latency.rpt

# Repair timing on the propagated clocks
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Report
estimate_parasitics -placement
puts "cts: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "cts: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_classes cts
report_design_area

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "cts: written to $::env(STAGE_DIR)"
