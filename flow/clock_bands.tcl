# Clock tree around the macro tiers

# Macro boxes, shrunk a little so that pins on a macro's edge count as outside it
proc macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] + 5000}] [expr {[$box yMin] + 5000}] \
                               [expr {[$box xMax] - 5000}] [expr {[$box yMax] - 5000}]]
        }
    }
    return $boxes
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A vertical run over a macro can't be routed: the macros close Metal1 to Metal4, and Metal5 runs
# east to west
proc vertical_run_blocked {x y0 y1} {
    if {$y0 > $y1} {
        lassign [list $y0 $y1] y1 y0
    }
    foreach box $::clock_macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y0 < $top && $y1 > $bottom} {
            return 1
        }
    }
    return 0
}

# Neither L-shaped route between two points is free
proc route_blocked {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {[vertical_run_blocked $x1 $y0 $y1] && [vertical_run_blocked $x0 $y0 $y1]}]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Logic bands: the gaps between the tiers of unturned macros, as {bottom top} in DBU
proc logic_bands {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box dx] > [$box dy]} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set bands {}
    set core [$block getCoreArea]
    set reached [$core yMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        if {$bottom - $reached > 40000} {
            lappend bands [list $reached $bottom]
        }
        if {$top > $reached} {
            set reached $top
        }
    }
    if {[$core yMax] - $reached > 40000} {
        lappend bands [list $reached [$core yMax]]
    }
    return $bands
}

# Put each band's sinks of the clock on a buffer of its own
proc split_clock_by_band {block clock_port buffer_master} {
    set clock_net [[$block findBTerm $clock_port] getNet]
    set bands [logic_bands $block]
    set master [[ord::get_db] findMaster $buffer_master]
    set sinks [dict create]
    foreach iterm [$clock_net getITerms] {
        lassign [pin_center $iterm] x y
        set nearest 0
        set distance 1e18
        for {set index 0} {$index < [llength $bands]} {incr index} {
            lassign [lindex $bands $index] bottom top
            set away [expr {abs($y - ($bottom + $top) / 2)}]
            if {$away < $distance} {
                set nearest $index
                set distance $away
            }
        }
        dict lappend sinks $nearest $iterm
    }
    set buffers {}
    dict for {index iterms} $sinks {
        lassign [lindex $bands $index] bottom top
        set x 0
        foreach iterm $iterms {
            incr x [lindex [pin_center $iterm] 0]
        }
        set x [expr {$x / [llength $iterms]}]
        set name clock_band_[expr {$index + 1}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x [expr {($bottom + $top) / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $clock_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend buffers $name
        puts [format "cts: band %d from %.1f to %.1f um, %d sinks, buffer at x %.1f um" [expr {$index + 1}] \
            [expr {$bottom / 1000.0}] [expr {$top / 1000.0}] [llength $iterms] [expr {$x / 1000.0}]]
    }
    global_connect
    return $buffers
}

# Move a tree buffer that sits across a macro from its driver or its loads to a place from which
# every one of them can be reached: above its loads at the driver's height, or else in the nearest
# column between the macros. Returns the number of buffers moved.
proc move_crossing_buffers {block} {
    set core [$block getCoreArea]
    set columns {}
    set reached [$core xMin]
    foreach box [lsort -integer -index 0 $::clock_macro_boxes] {
        lassign $box left bottom right top
        if {$left - $reached > 40000} {
            lappend columns [expr {($left + $reached) / 2}]
        }
        if {$right > $reached} {
            set reached $right
        }
    }
    if {[$core xMax] - $reached > 40000} {
        lappend columns [expr {([$core xMax] + $reached) / 2}]
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf*" [$inst getName]]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} continue
        set source [pin_center $driver]
        set loads [lmap pin [[$output getNet] getITerms] {
            if {[$pin isOutputSignal]} continue
            pin_center $pin
        }]
        set blocked [route_blocked $source [pin_center $input]]
        foreach point $loads {
            if {[route_blocked [pin_center $output] $point]} {
                set blocked 1
            }
        }
        if {!$blocked} continue

        set mean_x 0
        set mean_y 0
        foreach point $loads {
            incr mean_x [lindex $point 0]
            incr mean_y [lindex $point 1]
        }
        set mean_x [expr {$mean_x / [llength $loads]}]
        set mean_y [expr {$mean_y / [llength $loads]}]
        set best ""
        set best_length 1e18
        set places [list [list $mean_x [lindex $source 1]]]
        foreach column $columns {
            lappend places [list $column [lindex $source 1]] [list $column $mean_y]
        }
        foreach place $places {
            if {[route_blocked $source $place]} continue
            lassign $place x y
            set length [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
            set clear 1
            foreach point $loads {
                if {[route_blocked $place $point]} {
                    set clear 0
                }
                set length [expr {$length + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            }
            if {$clear && $length < $best_length} {
                set best $place
                set best_length $length
            }
        }
        if {$best eq ""} {
            puts "cts: [$inst getName] stays across a macro, no place reaches its driver and loads"
            continue
        }
        lassign $best x y
        $inst setLocation $x $y
        incr moved
        puts [format "cts: %s moved to (%.1f, %.1f) um, clear of the macros" [$inst getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    return $moved
}

# Clock loads that no free route reaches from their driver, as "driver -> load" lines
proc clock_crossings {block} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_slgcp_*" $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match "clkbuf*" $name] || [string match "clock_band_*" $name]} {
            set output [$inst findITerm X]
        } else {
            continue
        }
        if {[$output getNet] eq "NULL"} continue
        set source [pin_center $output]
        foreach pin [[$output getNet] getITerms] {
            if {[$pin isOutputSignal]} continue
            if {[route_blocked $source [pin_center $pin]]} {
                lappend found "$name -> [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    return $found
}

# The input of the clock buffer that drives a pin, if a buffer drives it
proc clock_buffer_input {iterm} {
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
            if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
                return [$driver findITerm A]
            }
        }
    }
    return ""
}
# The clock gate in front of a macro's clock pin
proc macro_clock_gate {block macro} {
    set net [[$block findInst $macro] findITerm A_CLK]
    set net [$net getNet]
    for {set hop 0} {$hop < 3} {incr hop} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match "sg13g2_slgcp_*" [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "cts: no clock gate in front of $macro"
}
