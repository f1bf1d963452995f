# Clock tree

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
run_hook after_sdc

# Place of a pin's instance, in microns
proc pin_location {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Split the sinks of a net in two halves of their rectangle, a buffer for each half at its centre
# Recursion ends at the taps, whose nets the tree builder takes over.
proc build_trunk_level {net x0 y0 x1 y1 sinks level} {
    if {$level == 0} {
        lappend ::trunk_taps $net
        return
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2.0}]
        set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
        set axis 0
    } else {
        set middle [expr {($y0 + $y1) / 2.0}]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
        set axis 1
    }
    set low {}
    set high {}
    foreach {pin place} $sinks {
        if {[lindex $place $axis] >= $middle} {
            lappend high $pin $place
        } else {
            lappend low $pin $place
        }
    }
    set parts [list $low $high]
    lappend ::trunk_nets $net
    foreach half $halves part $parts {
        if {[llength $part] == 0} {
            continue
        }
        lassign $half a0 b0 a1 b1
        set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) \
            -load_pins [dict keys $part] -location [list [expr {($a0 + $a1) / 2.0}] [expr {($b0 + $b1) / 2.0}]] \
            -buffer_name clk_trunk -net_name clk_trunk]
        set out [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        build_trunk_level [get_full_name $out] $a0 $b0 $a1 $b1 $part [expr {$level - 1}]
    }
}

# Build the trunk of clk
# The root buffer sits at the clk pin, and repeaters lead from it to the centre of the core, where
# an H-tree of CTS_TRUNK_LEVELS levels ends in the taps. Every sink of clk, clock gates included,
# goes to the tap of its rectangle.
set ::trunk_nets {}
set ::trunk_taps {}
set clk_port [get_ports clk]
set clk_net [get_full_name [get_nets -of_objects $clk_port]]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
                   [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {max($core_x0, [$pin_box xMin] / double($unit))}]
set root_y [expr {max($core_y0, [$pin_box yMin] / double($unit))}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

set sinks [dict create]
foreach pin [get_pins -of_objects [get_nets $clk_net] -filter "direction == input"] {
    dict set sinks $pin [pin_location $pin]
}
set root [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $clk_net -location [list $root_x $root_y] \
    -buffer_name clk_root -net_name clk_root]
set net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]

# Lead the trunk north along the west strip, then east to the centre
set length [expr {abs($centre_y - $root_y) + abs($centre_x - $root_x)}]
set steps [expr {int(ceil($length / $::env(CTS_TRUNK_STEP)))}]
for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$step * $length / $steps}]
    set rise [expr {abs($centre_y - $root_y)}]
    if {$along <= $rise} {
        set place [list $root_x [expr {$root_y + $along}]]
    } else {
        set place [list [expr {$root_x + ($along - $rise)}] $centre_y]
    }
    lappend ::trunk_nets $net
    set repeater [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $net -location $place \
        -buffer_name clk_trunk -net_name clk_trunk]
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]]
}
lappend ::trunk_nets $net
set centre [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $net -location [list $centre_x $centre_y] \
    -buffer_name clk_trunk -net_name clk_trunk]
set net [get_full_name [get_nets -of_objects [get_pins -of_objects $centre -filter "direction == output"]]]
build_trunk_level $net $core_x0 $core_y0 $core_x1 $core_y1 $sinks $::env(CTS_TRUNK_LEVELS)
global_connect
puts "cts: trunk of [llength $::trunk_nets] nets ends in [llength $::trunk_taps] taps"

# Route the trunk on the upper layers with a non-default rule
create_ndr -name clock_trunk -width [list $::env(CTS_TRUNK_LAYERS) $::env(CTS_TRUNK_WIDTH)] \
    -spacing [list $::env(CTS_TRUNK_LAYERS) *2]
foreach name $::trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# Nets that the tree builder takes: the taps, the clock gates' outputs and the other clocks
# Listed nets are built in place of the clock sources, so every clock net below the trunk is named,
# including the nets behind gates and inverters.
set tree_nets {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] ne "clk"} {
            lappend queue [get_nets -of_objects $source]
        }
    }
}
foreach name $::trunk_taps {
    lappend queue [get_nets $name]
}
set seen [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    lappend tree_nets $name
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin is_register_clock] || ![get_property $pin is_clock]
            || [string match BLOCK* [[[$block findInst [get_full_name $cell]] getMaster] getType]]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend queue $next
            }
        }
    }
}
set sources {}
set gated {}
foreach name $tree_nets {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {$name in $::trunk_taps || $driver eq ""} {
        lappend sources $name
    } else {
        lappend gated $name
    }
}
puts "cts: the tree builder takes [llength $sources] taps and sources and [llength $gated] nets behind gates"

# Build the trees behind the gates first, then those of the taps
# The builder balances a tap's tree against the time behind the gates that it drives only where
# those trees already stand.
set cts_args [list -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half]
clock_tree_synthesis -clk_nets [get_nets $gated] {*}$cts_args
clock_tree_synthesis -clk_nets [get_nets $sources] {*}$cts_args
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
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Report
estimate_parasitics -placement
puts "cts: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "cts: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_design_area

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "cts: written to $::env(STAGE_DIR)"
