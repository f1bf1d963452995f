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
