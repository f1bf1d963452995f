# Own tie cells for the constant outputs

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Snapshot the routing before any edit
global_route -start_incremental

# Find the nets that join output ports
# Synthesis drives every constant output from one tie cell, so the SoC's nets would be joined through
# the block. Only a tie cell may drive such a net; anything else stops the stage.
set shared_nets {}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 1} {
        lappend shared_nets $net
    }
}
if {[llength $shared_nets] == 0} {
    error "tie_eco: no net joins two ports"
}

# Read a tie cell's output pin and master from the net that it drives
proc tie_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "tie_eco: [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {![regexp {_tie(lo|hi)$} [$master getName]]} {
        error "tie_eco: [$net getName] joins ports but is driven by [$master getName]"
    }
    return $driver
}

# Find the free runs of filler within reach of those ports' pins
# A run is a stretch of abutting fillers in a row; a tie may take its end nearest the pin.
set fill_masters $::env(FILL_CELLS)
set reach [expr {round($::env(TIE_REACH) * $dbu)}]
set pins_box ""
foreach net $shared_nets {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {$pins_box eq ""} {
            set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $pins_box x0 y0 x1 y1
        set pins_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                           [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $pins_box pins_x0 pins_y0 pins_x1 pins_y1
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $pins_x0 - $reach || [$box xMin] > $pins_x1 + $reach
        || [$box yMax] < $pins_y0 - $reach || [$box yMin] > $pins_y1 + $reach} {
        continue
    }
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free_runs {}
dict for {row_y fillers} $fillers_by_row {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x0 x1 inst
        if {[llength $run] > 0 && [lindex $run 1] == $x0} {
            lset run 1 $x1
            lset run 2 [concat [lindex $run 2] [list $inst]]
        } else {
            if {[llength $run] > 0} {
                lappend free_runs [linsert $run 0 $row_y]
            }
            set run [list $x0 $x1 [list $inst]]
        }
    }
    lappend free_runs [linsert $run 0 $row_y]
}

# Find the row that holds a y
proc row_at {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "tie_eco: no row at $y"
}

# Give each port its own tie cell in the nearest free run
# The old net keeps its tie cell and the internal loads, and is renamed so that each port's net can
# take the port's name.
set new_ties {}
set port_nets {}
set removed_fillers {}
set tie_count 0
foreach net $shared_nets {
    set driver [tie_driver $net]
    set master [[$driver getInst] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set output [$driver getMTerm]
    set old_name [$net getName]
    $net setDoNotTouch 0
    if {![$net rename ${old_name}_loads]} {
        error "tie_eco: cannot rename $old_name"
    }
    lappend port_nets $net
    puts "tie_eco: $old_name renamed [$net getName], driven by [[$driver getInst] getName] ([$master getName])"

    set bterms [lsort -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} [$net getBTerms]]
    foreach bterm $bterms {
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Pick the free run nearest the pin, and its end on the pin's side
        set best ""
        set best_distance ""
        set index 0
        foreach run $free_runs {
            lassign $run row_y x0 x1 fillers
            if {$x1 - $x0 >= $width} {
                set x [expr {$pin_x >= ($x0 + $x1) / 2 ? $x1 - $width : $x0}]
                set distance [expr {abs($pin_x - ($x + $width / 2)) + abs($pin_y - ($row_y + $height / 2))}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                    set tie_x $x
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "tie_eco: no free run of filler for [$bterm getName]"
        }

        # Take out the fillers under the tie and keep the rest of the run
        lassign [lindex $free_runs $best] row_y x0 x1 fillers
        set kept {}
        foreach filler $fillers {
            set box [$filler getBBox]
            if {[$box xMax] > $tie_x && [$box xMin] < $tie_x + $width} {
                lappend removed_fillers [$filler getName]
                odb::dbInst_destroy $filler
            } else {
                lappend kept $filler
            }
        }
        set x1 $x0
        if {[llength $kept] > 0} {
            set x0 [lindex [lsort -integer [lmap filler $kept {[$filler getBBox] xMin}]] 0]
            set x1 [lindex [lsort -integer [lmap filler $kept {[$filler getBBox] xMax}]] end]
        }
        lset free_runs $best [list $row_y $x0 $x1 $kept]

        # Place the tie and connect the port to it
        set name [string map {[ _ ] {}} tie_[$bterm getName]]
        set tie [odb::dbInst_create $block $master $name]
        $tie setOrient [[row_at $block $row_y] getOrient]
        $tie setLocation $tie_x $row_y
        $tie setPlacementStatus PLACED
        $bterm disconnect
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $port_net
        [$tie findITerm [$output getName]] connect $port_net
        $port_net setDoNotTouch 1
        lappend new_ties $tie
        lappend port_nets $port_net
        incr tie_count
        puts "tie_eco: [$bterm getName] on $name at [expr {$tie_x / double($dbu)}] [expr {$row_y / double($dbu)}],\
              [format %.2f [expr {$best_distance / double($dbu)}]] um from its pin"
    }
}
puts "tie_eco: $tie_count tie cells added, [llength $removed_fillers] fillers taken out"

# Fill the rest of the freed runs and connect the supplies
filler_placement $fill_masters
global_connect
check_placement

# Route the changed nets again
foreach net $port_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(STAGE_DIR)/route_drc.rpt
set report [open $::env(STAGE_DIR)/route_drc.rpt]
set markers [regexp -all {bbox = } [read $report]]
close $report
set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "tie_eco: $markers router markers, $violations antenna violations"

# Confirm that no net joins two ports
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 1} {
        error "tie_eco: [$net getName] still joins [llength [$net getBTerms]] ports"
    }
}

# Save the layout ahead of extraction, which drops the router's patches
set out $::env(STAGE_DIR)
write_db $out/lapidary_fxap.odb
write_def $out/lapidary_fxap.def
write_verilog $out/lapidary_fxap.v
write_verilog -include_pwr_gnd $out/lapidary_fxap_pg.v

# Stream out with the kit's cells and macros
if {![run_hook final_gds]} {
    error "no step writes the GDS"
}

# Extract and time
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/lapidary_fxap.spef
prepare_readings
report_readings tie_eco
report_design_area
puts "tie_eco: written to $out"
