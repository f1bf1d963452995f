# Clock tree

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
run_hook after_sdc

# Give each logic band its own branch
# No clock wire can run north to south over a macro tier, so a branch that the builder hangs across
# a tier is routed round it and comes up to 0.8 ns late. The sinks of each band between the tiers
# (and of the strips and channels beside it) go onto a buffer of their own in the band's middle,
# which the builder keeps and balances.
source flow/clock_bands.tcl
set block [ord::get_db_block]
set ::clock_macro_boxes [macro_boxes $block]
set band_buffers [split_clock_by_band $block clk $::env(CLOCK_BAND_BUFFER)]
detailed_placement
set_dont_touch [get_cells $band_buffers]

# Build the trees
# The library's fanout limit of 8 binds the leaves as well, and the skew bound keeps the builder
# from spending skew on timing. The upper levels get the wide non-default rule.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half

# Move the tree buffers that the builder left across a tier
puts "cts: [move_crossing_buffers $block] tree buffers moved clear of the macro tiers"
detailed_placement

# Read the constraints again behind the tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
run_hook after_sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $::env(STAGE_DIR)/latency.rpt

# Let the macro clocks lead
# With the skew bound the builder balances the macros' clock pins with the registers, and every
# SRAM input then needs about 0.3 ns of hold delay at the fast corner. Each macro's clock gate is
# moved up the tree, a level at a time, until the macro's clock leads the registers' 5th percentile
# by MACRO_CLOCK_LEAD; a move that overshoots by more than that lead again is taken back. A gate
# stays where the net above is full (the library's fanout limit) or lies across a tier, and a tree
# buffer left without loads is removed.
set register_arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    get_property $pin arrival_max_rise
}]]
set lead $::env(MACRO_CLOCK_LEAD)
set macro_target [expr {[lindex $register_arrivals [expr {[llength $register_arrivals] / 20}]] - $lead}]
set gate_moves 0
foreach macro [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}] {
    set gate_clock [[macro_clock_gate $block $macro] findITerm CLK]
    for {set level 0} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
        set before [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        set upstream [clock_buffer_input $gate_clock]
        if {$before <= $macro_target || $upstream eq ""} {
            break
        }
        set upstream_driver [net_driver [$upstream getNet]]
        set upstream_loads [expr {[llength [[$upstream getNet] getITerms]] - 1}]
        if {$upstream_driver eq "" || $upstream_loads >= $::env(CTS_CLUSTER_SIZE)
            || [route_blocked [pin_center $upstream_driver] [pin_center $gate_clock]]} {
            break
        }
        set old_net [$gate_clock getNet]
        $gate_clock disconnect
        $gate_clock connect [$upstream getNet]
        estimate_parasitics -placement
        set after [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        if {$after < $macro_target - $lead} {
            $gate_clock disconnect
            $gate_clock connect $old_net
            estimate_parasitics -placement
            break
        }
        set loads [lmap pin [$old_net getITerms] {if {[$pin isOutputSignal]} continue; set pin}]
        if {$loads eq ""} {
            odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
            odb::dbNet_destroy $old_net
            estimate_parasitics -placement
        }
        incr gate_moves
        puts [format "cts: %s clock %.3f -> %.3f ns" $macro $before $after]
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d gate moves, macro clocks from %.3f ns, target %.3f ns, registers from %.3f ns" $gate_moves \
    [tcl::mathfunc::min {*}[lmap pin [get_pins -hierarchical */A_CLK] {get_property $pin arrival_max_rise}]] \
    $macro_target [lindex $register_arrivals 0]]

# Stop where a clock wire would still have to run round a tier
set crossings [clock_crossings $block]
foreach crossing $crossings {
    puts "cts: across a macro tier: $crossing"
}
if {[llength $crossings] > 0} {
    error "cts: [llength $crossings] clock loads lie across a macro tier from their drivers"
}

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
