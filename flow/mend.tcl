# Last antenna and spacing repairs on the routed layout

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]

# Add one diode beside each gate pin that still breaks the antenna rule
# Antenna repair gives up on port nets, because the flow marks them don't-touch to keep their
# input buffers (keep_port_nets), and it may connect no diode to them. An input port whose buffer
# sits at a macro's far edge then keeps a long Metal5 wire on one gate. One diode of the kit's
# cell lifts the allowed ratio above 3,000, so a single diode beside the gate is enough.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]

# Find a net or an instance by a report's name, with or without its escapes
proc find_object {kind name} {
    set block [ord::get_db_block]
    set found [$block find$kind $name]
    if {$found eq "NULL"} {
        set found [$block find$kind [string map {\\ {}} $name]]
    }
    return $found
}
set diode_count 0
proc add_diodes {round} {
    set block [ord::get_db_block]
    set report_file $::env(STAGE_DIR)/antenna_round$round.rpt
    set violations [check_antennas -report_file $report_file]
    puts "mend: round $round starts with $violations antenna violations"
    set report [open $report_file]
    set pins {}
    set net_name ""
    while {[gets $report line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name] && $net_name ne ""} {
            lappend pins [list $net_name $inst_name $pin_name]
        }
    }
    close $report
    if {[llength $pins] < $violations} {
        error "mend: read [llength $pins] pins for $violations antenna violations"
    }
    set diodes {}
    foreach entry $pins {
        lassign $entry net_name inst_name pin_name
        set net [find_object Net $net_name]
        set inst [find_object Inst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "mend: no net $net_name or pin $inst_name/$pin_name"
        }
        set box [[$inst findITerm $pin_name] getBBox]
        set diode [odb::dbInst_create $block $::diode_master mend_diode_$::diode_count]
        incr ::diode_count
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        set keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $keep
        lappend diodes $diode
        puts "mend: diode [$diode getName] on $net_name at $inst_name/$pin_name"
    }
    return $diodes
}

# List the nets within a few microns of each of the router's markers
# A marker at a macro's pins comes back when only its own two nets are routed again, so the
# nets of every cell and macro pin nearby are routed again with them.
proc marker_nets {drc_file reach} {
    set block [ord::get_db_block]
    if {![file exists $drc_file]} {
        error "mend: no marker report $drc_file"
    }
    set nets {}
    set report [open $drc_file]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [find_object Net $name]
                    if {$net ne "NULL"} {
                        lappend nets $net
                    }
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set dbu [$block getDbUnitsPerMicron]
            set window [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                             [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set box [$iterm getBBox]
                    if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2]
                        || [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
                        continue
                    }
                    lappend nets $net
                }
            }
        }
    }
    close $report
    set kept {}
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend kept $net
        }
    }
    return $kept
}

# Legalize new cells alone
# Every other cell is locked while the placer runs, and set back to placed after it.
proc place_alone {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach cell $cells {
        lassign [$cell getLocation] x y
        puts "mend: [$cell getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    check_placement
    global_connect
}

# Route nets again from scratch
proc route_again {nets drc_file} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc_file
}

# Mend in rounds
set drc_file [file join [file dirname $::env(INPUT_DB)] route_drc.rpt]
for {set round 1} {$round <= 3} {incr round} {
    set diodes [add_diodes $round]
    set nets [marker_nets $drc_file $::env(MEND_REACH)]
    if {[llength $diodes] == 0 && [llength $nets] == 0} {
        break
    }
    foreach diode $diodes {
        set net [[$diode findITerm A] getNet]
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    puts "mend: round $round routes [llength $nets] nets again"
    if {[llength $diodes] > 0} {
        place_alone $diodes
    }
    set drc_file $::env(STAGE_DIR)/route_drc_$round.rpt
    route_again $nets $drc_file
}

run_hook mend_after

# Check antennas and timing
set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "mend: $violations antenna violations left"
prepare_readings
report_readings mend

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "mend: written to $::env(STAGE_DIR)"
