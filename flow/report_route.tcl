# Placed densities and routing estimate

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc constraints/func.sdc
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the regions
# Bands lie between the tiers of upright macros; the strips and channels are what the columns leave.
set upright {}
set columns {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ni {R0 MX}} continue
    set box [$inst getBBox]
    lappend upright [list [$box yMin] [$box yMax] [$inst getOrient]]
    lappend columns [list [$box xMin] [$box xMax]]
}
set column_edges [lsort -integer -index 0 -unique $columns]
if {[llength $column_edges] != 3} {
    error "expected three macro columns, found [llength $column_edges]"
}
set faced_north {}
set faced_south {}
foreach entry $upright {
    lassign $entry low high orient
    if {$orient eq "MX"} {
        lappend faced_north $high
    } else {
        lappend faced_south $low
    }
}
set faced_north [lsort -integer -unique $faced_north]
set faced_south [lsort -integer -unique $faced_south]
if {[llength $faced_north] != 3 || [llength $faced_south] < 3} {
    error "expected three bands between tiers, found tops $faced_north and bottoms $faced_south"
}
set regions {}
foreach band {1 2 3} {
    set low [lindex $faced_north [expr {$band - 1}]]
    set high ""
    foreach y $faced_south {
        if {$y > $low && ($high eq "" || $y < $high)} {
            set high $y
        }
    }
    lappend regions [list "band $band" [$core xMin] $low [$core xMax] $high]
}
lassign [lindex $column_edges 0] a_low a_high
lassign [lindex $column_edges 1] b_low b_high
lassign [lindex $column_edges 2] c_low c_high
lappend regions [list "west strip" [$core xMin] [$core yMin] $a_low [$core yMax]]
lappend regions [list "channel AB" $a_high [$core yMin] $b_low [$core yMax]]
lappend regions [list "channel BC" $b_high [$core yMin] $c_low [$core yMax]]
lappend regions [list "east strip" $c_high [$core yMin] [$core xMax] [$core yMax]]

# Measure the densities
proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [overlap $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set cells [expr {$cells + [overlap $x1 $y1 $x2 $y2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    if {$rows > 0} {
        puts [format "report: %-10s density %5.1f%% (%.0f um2 of cells on %.0f um2 of rows)" $name \
            [expr {100 * $cells / $rows}] [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]]
    }
}

# Route globally
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "report: global route written to $::env(STAGE_DIR)"
