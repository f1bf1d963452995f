# Clock sinks traced to the clock pin

foreach name {DB OUT} {
    if {![info exists ::env(CLOCK_SINKS_$name)] || $::env(CLOCK_SINKS_$name) eq ""} {
        error "clock_sinks: CLOCK_SINKS_$name is not set"
    }
}
if {![file readable $::env(CLOCK_SINKS_DB)]} {
    error "clock_sinks: cannot read $::env(CLOCK_SINKS_DB)"
}
read_db $::env(CLOCK_SINKS_DB)
source flow/clock_bands.tcl
set block [ord::get_db_block]
set ::clock_macro_boxes [macro_boxes $block]

# Walk from each sink's clock pin up to the port
# Each row holds the sink, its master, the cells on the way, the clock gates among them, the
# Manhattan length through their places in um, and the leaf driver.
set out [open $::env(CLOCK_SINKS_OUT) w]
set sinks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "RM_IHPSG13_*" $master]} {
        set pin A_CLK
    } elseif {[string match "sg13g2_sdf*" $master] || [string match "sg13g2_dfr*" $master]} {
        set pin CLK
    } elseif {[string match "sg13g2_dllrq*" $master]} {
        set pin GATE_N
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set levels 0
    set gates 0
    set length 0
    set leaf ""
    lassign [pin_center $iterm] x y
    while 1 {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} break
        set cell [$driver getInst]
        lassign [pin_center $driver] next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        lassign [list $next_x $next_y] x y
        incr levels
        if {$leaf eq ""} {
            set leaf [$cell getName]
        }
        if {[string match "sg13g2_slgcp*" [[$cell getMaster] getName]]} {
            incr gates
            set iterm [$cell findITerm CLK]
        } else {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
    }
    puts $out [join [list "[$inst getName]/$pin" $master $levels $gates [format %.1f [expr {$length / 1000.0}]] $leaf] \t]
    incr sinks
}
close $out
if {$sinks == 0} {
    error "clock_sinks: no clock sink found"
}

# Count the clock loads across a macro tier from their drivers
set crossings [clock_crossings $block]
foreach crossing $crossings {
    puts "clock_sinks: across a macro tier: $crossing"
}
puts "clock_sinks: $sinks sinks traced, [llength $crossings] clock loads across a macro tier"
