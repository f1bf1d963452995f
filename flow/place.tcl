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
