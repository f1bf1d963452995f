# Clock tree arrivals and slews

# Check the inputs
foreach name {DEF LEFS LIBS SDC MODE CLOCK OUT} {
    if {![info exists ::env(CLOCK_CHECK_$name)] || $::env(CLOCK_CHECK_$name) eq ""} {
        error "clock_tree: CLOCK_CHECK_$name is not set"
    }
}
set out $::env(CLOCK_CHECK_OUT)
set spef [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_CHECK_LIBS) $::env(CLOCK_CHECK_LEFS) $::env(CLOCK_CHECK_DEF) \
                  $::env(CLOCK_CHECK_SDC) $spef] {
    if {![file readable $file]} {
        error "clock_tree: cannot read $file"
    }
}
file mkdir $out
if {[info exists ::env(CLOCK_CHECK_THREADS)]} {
    set_thread_count $::env(CLOCK_CHECK_THREADS)
}

# Read the layout and one corner
foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CLOCK_CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CLOCK_CHECK_DEF)
puts "clock_tree: read [llength [get_cells *]] instances"

# Read the mode's constraints with the tree built
# A mode's own file sets mode itself, and the shared file takes it from here. mode.tsv records
# the mode that the session ends up in, and the driver compares it with the one asked for.
set ::clock_tree_built 1
set mode $::env(CLOCK_CHECK_MODE)
read_sdc $::env(CLOCK_CHECK_SDC)

# Annotate the wires
set unannotated [dict create]
if {$spef ne ""} {
    read_spef $spef
    puts "clock_tree: parasitics from $spef"
    report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
    set file [open $out/unannotated.rpt]
    while {[gets $file line] >= 0} {
        if {[string match " *" $line]} {
            dict set unannotated [string map {\\ ""} [string trim $line]] 1
        }
    }
    close $file
} else {
    # Placement estimates serve only while no extracted layout exists; the driver marks the result.
    source $::env(CLOCK_CHECK_RC)
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
}

# Find the clock
set clock_name $::env(CLOCK_CHECK_CLOCK)
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    error "clock_tree: mode $mode defines no clock $clock_name"
}
set bterm [[ord::get_db_block] findBTerm $clock_name]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_tree: no port $clock_name with a net"
}

# Write the slew limits and the mode's clocks and case analysis as the timer holds them
write_sdc $out/constraints.sdc
set limits [open $out/limits.tsv w]
set cases [dict create 0 0 1 0]
set sdc [open $out/constraints.sdc]
while {[gets $sdc line] >= 0} {
    if {[string match "set_max_transition*" $line]} {
        puts $limits $line
    } elseif {[regexp {^set_case_analysis (0|1) } $line -> value]} {
        dict incr cases $value
    }
}
close $sdc
close $limits
set summary [open $out/mode.tsv w]
puts $summary "mode\t$mode"
puts $summary "clocks\t[lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts $summary "case_0\t[dict get $cases 0]"
puts $summary "case_1\t[dict get $cases 1]"
close $summary

# Keep only the values that the timer reached
proc earliest {args} {
    set reached [lmap value $args {
        expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : [continue]}
    }]
    if {[llength $reached] == 0} {
        return "-"
    }
    return [format %.4f [tcl::mathfunc::min {*}$reached]]
}
proc slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        return "-"
    }
    return [format %.4f [expr {max($rise, $fall)}]]
}

# Tell macros and registers from the tree's own cells
# A clock gate's CLK is a clock pin but not a register's, so the walk passes through the gate.
set macro_masters [dict create]
set register_masters [dict create]
proc is_macro {master} {
    if {![dict exists $::macro_masters $master]} {
        set type [[[ord::get_db] findMaster $master] getType]
        dict set ::macro_masters $master [string match BLOCK* $type]
    }
    return [dict get $::macro_masters $master]
}
proc is_register {master cell} {
    if {![dict exists $::register_masters $master]} {
        set found 0
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                set found 1
            }
        }
        dict set ::register_masters $master $found
    }
    return [dict get $::register_masters $master]
}

# Walk the tree from the port
# A clock gate is a node of the tree and is passed from CLK to its output. Any other register,
# latch or macro pin that the clock reaches ends the walk.
set tree [open $out/tree.tsv w]
set sinks [open $out/sinks.tsv w]
set leaves 0
set seen [dict create]
set queue [get_nets [string map {[ \\[ ] \\] * \\* ? \\?} [[$bterm getNet] getName]]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name [get_full_name $pin]
        puts $tree "$name\t[get_property $pin direction]\t$master\t[slew $pin]"
        if {[get_property $pin direction] ne "input"} {
            if {[dict exists $unannotated [string map {\\ ""} $name]]} {
                error "clock_tree: the SPEF has no parasitics for the clock net $net_name"
            }
            continue
        }
        if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
            error "clock_tree: $master of $name has no timing view"
        }
        set macro [is_macro $master]
        set register_clock [get_property $pin is_register_clock]
        set clock_pin [get_property $pin is_clock]
        if {$register_clock || ($macro && $clock_pin)} {
            # Take the rising source edge at the pin, whatever transition it makes there: the
            # earlier of the two arrivals, since the falling source edge comes half a period later.
            set late [earliest [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
            set early [earliest [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
            set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
            if {$clocks eq ""} {
                set clocks "-"
            }
            set kind [expr {$macro ? "macro" : "register"}]
            puts $sinks "$name\t$master\t$kind\t[join $clocks ,]\t$late\t$early\t[slew $pin]"
            incr leaves
            continue
        }
        if {!$clock_pin && ($macro || [is_register $master $cell])} {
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
close $tree
close $sinks
puts "clock_tree: done, $leaves sinks on [dict size $seen] nets of $clock_name in $mode"
