# Test top layout

source flow/libraries.tcl
read_liberty $::env(TOP_BLOCK_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TOP_BLOCK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design soc_top
read_sdc $::env(TOP_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Outline
# The block sits on the track grid of its own layout (0.48 um by 0.42 um), so that its pins meet
# the top's tracks, and on the row grid, so that the rows beside it stay whole.
set block_inst [$block findInst u_block]
set block_master [$block_inst getMaster]
set block_width [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
set core_x $::env(TOP_CORE_X)
set core_y $::env(TOP_CORE_Y)
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
puts [format "top_layout: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $margin_x $margin_y]

# Place the block
place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0 -exact
$block_inst setPlacementStatus FIRM
set halo_x $::env(TOP_HALO_X)
set halo_y $::env(TOP_HALO_Y)
odb::dbBlockage_create $block [dbu [expr {$margin_x - $halo_x}]] [dbu [expr {$margin_y - $halo_y}]] \
    [dbu [expr {$margin_x + $block_width + $halo_x}]] [dbu [expr {$margin_y + $block_height + $halo_y}]]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Supply rails
# Metal1 rails along the rows feed the cells. The block's TopMetal1 squares stay unconnected here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
pdngen

# Find the SoC register at each block pin
# An input pin is driven by its register's Q, and an output pin reaches its register's D.
set block_box [$block_inst getBBox]
set block_x1 [microns [$block_box xMin]]
set block_y1 [microns [$block_box yMin]]
set block_x2 [microns [$block_box xMax]]
set block_y2 [microns [$block_box yMax]]
set pin_registers {}
set unconnected {}
foreach iterm [$block_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend unconnected [$mterm getName]
        continue
    }
    set register ""
    foreach other [$net getITerms] {
        if {[$other getInst] ne $block_inst && [[$other getMTerm] getName] in {D Q}} {
            set register [$other getInst]
        }
    }
    lappend pin_registers [list [$mterm getName] $iterm $register]
}
puts "top_layout: [llength $pin_registers] block signal pins connected, [llength $unconnected] unconnected\
    [join $unconnected { }]"

# Place each register outside the block, on the pin's edge and level with the pin
# Each input gets an sg13g2_buf_4 between its register and the pin, the drive that the block's
# constraints assume; the buffer sits at the pin and the register behind it.
set row_height 3.78
set gap [expr {$halo_x + 0.96}]
set drive_cell sg13g2_buf_4
set drive_width [microns [[[ord::get_db] findMaster $drive_cell] getWidth]]
set edge_counts [dict create west 0 east 0 north 0 south 0 none 0]
set drivers 0
foreach entry $pin_registers {
    lassign $entry name iterm register
    if {$register eq ""} {
        dict incr edge_counts none
        continue
    }
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [microns [[$register getMaster] getWidth]]
    set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
    set depth [expr {$input ? $drive_width + 0.96 : 0}]
    set row_y [expr {$core_y + floor(($pin_y - $core_y) / $row_height) * $row_height}]
    if {$pin_x <= $block_x1 + 1} {
        set edge west
        set drive [list [expr {$block_x1 - $gap - $drive_width}] $row_y]
        set place [list [expr {$block_x1 - $gap - $depth - $width}] $row_y]
    } elseif {$pin_x >= $block_x2 - 1} {
        set edge east
        set drive [list [expr {$block_x2 + $gap}] $row_y]
        set place [list [expr {$block_x2 + $gap + $depth}] $row_y]
    } elseif {$pin_y >= $block_y2 - 1} {
        set edge north
        set drive [list [expr {$pin_x - $drive_width / 2}] [expr {$block_y2 + $halo_y}]]
        set place [list [expr {$pin_x - $width / 2}] [expr {$block_y2 + $halo_y + ($input ? $row_height : 0)}]]
    } else {
        set edge south
        set drive [list [expr {$pin_x - $drive_width / 2}] [expr {$block_y1 - $halo_y - $row_height}]]
        set place [list [expr {$pin_x - $width / 2}] [expr {$block_y1 - $halo_y - ($input ? 2 : 1) * $row_height}]]
    }
    dict incr edge_counts $edge
    $register setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    $register setPlacementStatus PLACED
    if {$input} {
        set buffer [insert_buffer -buffer_cell $drive_cell -load_pins [get_pins u_block/$name] -location $drive \
            -buffer_name port_drive -net_name port_drive]
        incr drivers
    }
}
puts "top_layout: registers placed by edge: $edge_counts, $drivers inputs driven through $drive_cell"

# Place the clock divider and the other free cells two rows below the clk pin
set clk_box [[$block_inst findITerm clk] getBBox]
set clock_y [expr {$core_y + (floor(([microns [$clk_box yMin]] - $core_y) / $row_height) - 2) * $row_height}]
set column [expr {$block_x1 - $gap}]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [$inst isBlock]} {
        continue
    }
    set column [expr {$column - [microns [[$inst getMaster] getWidth]] - 0.96}]
    $inst setLocation [dbu $column] [dbu $clock_y]
    $inst setPlacementStatus PLACED
}

# Place the top ports at the die edge next to their registers
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$block_y1 + 10}]-[expr {$block_y1 + 60}]
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 20 -min_distance 2

# Legalize, with ties next to their loads
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement -max_displacement {400 200}
check_placement

# Build the clock trees
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)
detailed_placement -max_displacement {400 200}
check_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
puts "top_layout: placed setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# Global route
set_global_routing_layer_adjustment Metal1-Metal5 0.3
set start [clock seconds]
global_route -guide_file $stage_dir/soc_top.guide -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "top_layout: global route took [expr {[clock seconds] - $start}] s"

# Detailed route
# The block's abstract carries the antenna areas of its pins, so the check counts the block's side
# of each net and diodes go only where it finds a violation.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $stage_dir/route_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
repair_routed_antennas $route_args top_layout
puts "top_layout: detailed route took [expr {[clock seconds] - $start}] s"
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "top_layout: $violations antenna violations left"

# Save
write_db $stage_dir/soc_top.odb
write_def $stage_dir/soc_top.def
write_verilog $stage_dir/soc_top.v
puts "top_layout: written to $stage_dir"
