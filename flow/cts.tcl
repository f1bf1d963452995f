# Clock tree

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc constraints/func.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_max_fanout 8 [current_design]

# Build the trees
# The library's fanout limit of 8 binds the leaves as well, and the skew bound keeps the builder
# from spending skew on timing.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew

# Repair timing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "cts: written to $::env(STAGE_DIR)"
