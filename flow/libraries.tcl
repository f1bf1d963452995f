# Timing libraries

set_thread_count $::env(PNR_THREADS)

# Read one corner, or each corner of STAGE_CORNERS
# Stages that repair hold read the fast corner beside the slow one.
set stage_corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow"}]
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env([string toupper $stage_corners]_LIBS) {
        read_liberty $lib
    }
}

# Source a tool's hook for a step, if it has one, and tell whether it had
proc run_hook {name} {
    if {![info exists ::env(HOOK_DIR)]} {
        return 0
    }
    set hook [file join $::env(HOOK_DIR) $name.tcl]
    if {![file exists $hook]} {
        return 0
    }
    puts "hook: $name"
    uplevel #0 [list source $hook]
    return 1
}

# Repair antennas on a routed layout and route the changes, a few rounds at most
proc repair_routed_antennas {route_args stage} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_$round.rpt]
        puts "$stage: round $round starts with $violations antenna violations"
        if {$violations == 0} {
            return
        }
        repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_args
    }
}

# Put a buffer between an input port and the logic that it meets
# buffer_ports leaves out some inputs, and repairs after it can move loads back onto a
# port's net. An input whose net reaches more than one pin, or a pin of a cell other than
# a buffer, inverter, delay cell or diode, gets a buffer of its own; clock inputs (the
# sources of the SDC's clocks) keep their nets for the tree. Returns the number of buffers inserted.
proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

proc buffer_input_ports {buffer} {
    set clock_ports [clock_ports]
    set inserted 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports
            || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {antenna} $master]} {
                continue
            }
            incr loads
            if {![regexp {_(buf|inv|dlygate)} $master]} {
                incr logic
            }
        }
        if {$loads > 1 || $logic > 0} {
            insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer
            incr inserted
        }
    }
    return $inserted
}

# Keep the nets between the ports and their buffers as they are
# Later repairs then neither split these nets nor join loads to them.
proc keep_port_nets {} {
    set clock_ports [clock_ports]
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        $net setDoNotTouch 1
        incr kept
    }
    return $kept
}

# Extraction as the sign-off reads it
# The cut layers take the technology LEF's resistances (CUT_RESISTANCE), and the rules are
# copies of the kit's with the capacitance scaled for the slow and the fast reading, written
# into the stage's folder. Sets ::reading_rules(slow) and ::reading_rules(fast).
proc prepare_readings {} {
    foreach {layer ohms} $::env(CUT_RESISTANCE) {
        set found [[ord::get_db_tech] findLayer $layer]
        if {$found eq "NULL"} {
            error "no cut layer $layer"
        }
        $found setResistance $ohms
    }
    foreach {role scale} [list slow $::env(SLOW_CAP_SCALE) fast $::env(FAST_CAP_SCALE)] {
        set ::reading_rules($role) [file join $::env(STAGE_DIR) rcx_$role.rules]
        puts [exec python3 flow/scale_rules.py $::env(RCX_RULES) $scale $::reading_rules($role)]
    }
}

# Extract with one reading's rules and hand the result to the timer
proc read_extraction {role} {
    set spef [file join $::env(STAGE_DIR) lapidary_fxap_$role.spef]
    extract_parasitics -ext_model_file $::reading_rules($role)
    write_spef $spef
    read_spef $spef
}

# Report setup on the slow reading and hold on the fast one
proc report_readings {stage} {
    read_extraction slow
    puts "$stage: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns (slow reading)"
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/setup.rpt
    read_extraction fast
    puts "$stage: hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns (fast reading)"
    report_checks -path_delay min -group_path_count 10 -digits 3 > $::env(STAGE_DIR)/hold.rpt
}

# Report the worst setup slack of each class of path
# A class holds the paths of its path groups that start or end in its units, the first matching class
# winning. The groups are the capturing clocks, asynchronous for the recovery checks of the resets and
# path delay for the paths under set_max_delay: the scan and reset ports and the crossings between
# tck and clk. Each group's worst paths are found on their own, so that a class is named only from
# its own paths, and a class with none among them says so.
set ::path_classes {
    tap          {tck}                       {}
    reset        {asynchronous}              {}
    ports        {clk axi_clk {path delay}}  {^[^./]+$}
    crossings    {{path delay}}              {}
    reset        {clk axi_clk}               {u_clock_reset}
    sram_outputs {clk}                       {u_macro/}
    mbist        {clk}                       {u_mbist_ctrl|\.mismatch}
    lanes        {clk}                       {u_lane_array|u_adder_tree}
    gram_solve   {clk}                       {u_gram_solve|u_reciprocal|u_solve}
    crossbar     {clk}                       {u_crossbar}
    sequencer    {clk}                       {u_sequencer}
    banks        {clk}                       {u_memory_banks}
    axi          {clk axi_clk}               {u_axi_slave}
}
proc path_class {group start end} {
    foreach {class groups pattern} $::path_classes {
        if {$group in $groups && ([regexp $pattern $start] || [regexp $pattern $end])} {
            return $class
        }
    }
    return other
}
proc report_classes {stage {count 3000}} {
    set worst [dict create]
    set below [dict create]
    set searched {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        lappend searched $group
        foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set class [path_class $group $start $end]
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $start $end $group]
            }
            if {$slack < 0.155} {
                dict set below $class $end 1
            }
        }
    }
    set classes [dict create]
    foreach {class groups pattern} $::path_classes {
        dict lappend classes $class {*}$groups
    }
    foreach class [lsort [concat [dict keys $classes] [expr {[dict exists $worst other] ? "other" : ""}]]] {
        if {![dict exists $worst $class]} {
            set groups {}
            foreach group [lsort -unique [dict get $classes $class]] {
                if {$group in $searched} {
                    lappend groups $group
                }
            }
            if {$groups ne ""} {
                puts [format "%s: class %-12s no path among the worst %d of %s" $stage $class $count [join $groups ", "]]
            }
            continue
        }
        lassign [dict get $worst $class] slack start end group
        set ends [expr {[dict exists $below $class] ? [dict size [dict get $below $class]] : 0}]
        puts [format "%s: class %-12s worst %7.3f ns, %5d ends under 0.155 ns, %s -> %s (%s)" \
                  $stage $class $slack $ends $start $end $group]
    }
}
