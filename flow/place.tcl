# Global placement

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Place the read registers at the macros
# A_DOUT leaves about 0.1 ns for wire and setup at the slow corner, so each capture register goes
# in the rows just outside the halo in front of its pin, in pin order. They stay fixed while the
# rest is spread.
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            return $row
        }
    }
    return ""
}
set captured {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set targets {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || $flop eq $macro} continue
            lappend targets [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
                [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $flop]
        }
    }
    if {![llength $targets]} continue
    set orient [$macro getOrient]
    set site [expr {round(0.48 * $dbu)}]
    set row_height [expr {round(3.78 * $dbu)}]
    set core_y [[$block getCoreArea] yMin]
    if {$orient eq "R90"} {
        # Stack the registers east of the turned macro, one per pin height.
        set x [expr {(([$box xMax] + $halo + $site - 1) / $site) * $site}]
        set used {}
        foreach target [lsort -integer -index 1 $targets] {
            lassign $target px py flop
            set y [expr {$core_y + (($py - $core_y) / $row_height) * $row_height}]
            while {$y in $used} {
                incr y $row_height
            }
            lappend used $y
            set row [row_at $y]
            $flop setOrient [$row getOrient]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend captured $flop
        }
        continue
    }
    # Fill rows outward from the pin edge.
    if {$orient eq "MX"} {
        set first [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_height - 1) / $row_height) * $row_height}]
        set step $row_height
    } else {
        set first [expr {$core_y + (([$box yMin] - $halo - $core_y) / $row_height - 1) * $row_height}]
        set step [expr {-$row_height}]
    }
    set next_free [dict create]
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target px py flop
        set width [[$flop getMaster] getWidth]
        set want [expr {(($px - $width / 2) / $site) * $site}]
        set y $first
        for {set ring 0} {$ring < 8} {incr ring} {
            if {![dict exists $next_free $y] || [dict get $next_free $y] <= $want} break
            incr y $step
        }
        set x [expr {[dict exists $next_free $y] ? max($want, [dict get $next_free $y]) : $want}]
        dict set next_free $y [expr {$x + $width}]
        set row [row_at $y]
        if {$row eq ""} {
            error "no row at [expr {double($y) / $dbu}] for [$flop getName]"
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend captured $flop
    }
}
puts "place: [llength $captured] read registers placed at their macros"

# Give every signal port a cell of its own beside its pin
# Inputs drive one buffer, outputs are driven by a buffer, and outputs that synthesis tied to a
# constant get a tie cell each. The cells go into the free sites nearest to their pins and stay fixed,
# so that the port nets are short and the logic behind them is placed by its data flow. Clock ports
# keep their nets for the tree, and inputs that nothing reads stay as they are.
set pin_buffer [[ord::get_db] findMaster $::env(PIN_BUFFER)]
set clock_ports [clock_ports]

# Keep values, not handles: the tool reuses one handle name for every object of a kind
proc row_values {} {
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        lappend rows [list [$row getName] [$row getOrient] [[$row getSite] getWidth] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rows
}

proc occupied_intervals {} {
    set taken [dict create]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach row $::pin_rows {
        lassign $row name orient site row_low row_bottom row_high row_top
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y1 >= $row_top || $y2 <= $row_bottom || $x1 >= $row_high || $x2 <= $row_low} continue
            dict lappend taken $name [list $x1 $x2]
        }
    }
    return $taken
}

proc place_beside_pin {inst bterm} {
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $::pin_rows {
        lassign $row name orient site row_low row_bottom row_high row_top
        set dy [expr {abs(($row_bottom + $row_top) / 2 - $py)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set intervals [lsort -integer -index 0 [expr {[dict exists $::pin_taken $name] ? [dict get $::pin_taken $name] : {}}]]
        # Try each free gap of the row at the site nearest to the pin
        set start $row_low
        foreach gap [concat $intervals [list [list $row_high $row_high]]] {
            lassign $gap taken_low taken_high
            set low $start
            set high [expr {$taken_low - $width}]
            if {$high >= $low} {
                set x [expr {min(max($px - $width / 2, $low), $high)}]
                set x [expr {$row_low + (($x - $row_low) / $site) * $site}]
                if {$x < $low} {
                    incr x $site
                }
                if {$x <= $high} {
                    set distance [expr {$dy + abs($x + $width / 2 - $px)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $name $row_bottom $orient $x]
                    }
                }
            }
            set start [expr {max($start, $taken_high)}]
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best distance name y orient x
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend ::pin_taken $name [list $x [expr {$x + $width}]]
    return [expr {double($distance) / $::dbu}]
}

proc port_cell_name {prefix bterm} {
    return $prefix[string map {[ _ ] ""} [$bterm getName]]
}

set pin_rows [row_values]
set pin_taken [occupied_intervals]
set pin_cells {inputs 0 outputs 0 ties 0 unread 0}
set farthest 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set cell ""
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {![llength $loads]} {
            dict incr pin_cells unread
            continue
        }
        set inner [odb::dbNet_create $block [port_cell_name "" $bterm]_core]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
        set cell [odb::dbInst_create $block $pin_buffer [port_cell_name pin_buffer_ $bterm]]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $inner
        dict incr pin_cells inputs
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "output [$bterm getName] has no driver"
        }
        set name [$net getName]
        if {$name eq [$bterm getName]} {
            $net rename [port_cell_name "" $bterm]_core
        }
        set outer [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $outer
        set driver_master [[$driver getInst] getMaster]
        if {[string match *tie* [$driver_master getName]]} {
            set cell [odb::dbInst_create $block $driver_master [port_cell_name pin_tie_ $bterm]]
            [$cell findITerm [[$driver getMTerm] getName]] connect $outer
            dict incr pin_cells ties
        } else {
            set cell [odb::dbInst_create $block $pin_buffer [port_cell_name pin_buffer_ $bterm]]
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $outer
            dict incr pin_cells outputs
        }
    }
    set farthest [expr {max($farthest, [place_beside_pin $cell $bterm])}]
}
global_connect
puts "place: [keep_port_nets] port nets kept"
puts "place: [dict get $pin_cells inputs] input and [dict get $pin_cells outputs] output buffers and\
      [dict get $pin_cells ties] tie cells beside their pins, at most [format %.1f $farthest] um away;\
      [dict get $pin_cells unread] unread inputs left alone"

# Place
# Timing-driven placement stays off: it would resize and buffer the netlist before the chains exist.
global_placement -density $::env(PLACE_DENSITY)
foreach flop $captured {
    $flop setPlacementStatus PLACED
}

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "place: written to $::env(STAGE_DIR)"
