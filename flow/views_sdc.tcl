# Mode constraints for the views

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set view_corner $::env(STAGE_CORNERS)
read_spef $::env(VIEW_DIR)/lapidary_fxap_$view_corner.spef
set ::clock_tree_built 1

set mode $::env(VIEW_MODE)
set source_sdc [file normalize constraints/$mode.sdc]
set target_sdc $::env(VIEW_SDC)
set constraint_dir [file dirname $source_sdc]

# Record each constraint command that a file of constraints/ runs, with its objects by name
namespace eval views {
    variable lines {}
    variable deferred {}
    variable last_line {}
    variable emitted {}
    variable object_commands {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
                              LibertyCell get_lib_cells}
}

# Name a list of timer objects as the command that finds them again
proc views::objects {value} {
    variable object_commands
    if {![llength $value]} {
        return ""
    }
    set kinds {}
    set names {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] || ![dict exists $object_commands $kind]} {
            return ""
        }
        lappend kinds $kind
        lappend names [get_full_name $item]
    }
    if {[llength [lsort -unique $kinds]] != 1} {
        error "mixed object kinds [lsort -unique $kinds] in one argument"
    }
    set command [dict get $object_commands [lindex $kinds 0]]
    set names [lsort -dictionary -unique $names]
    set text "\[$command \{[join $names { }]\}\]"
    # Find them again by name, to prove that the text stands for the same objects
    set found [eval [string range $text 1 end-1]]
    if {[llength $found] != [llength $names]} {
        error "$text finds [llength $found] objects, not [llength $names]"
    }
    return $text
}

# Early, late or midway clock arrival at a pin, in ns
proc views::arrival {pin clock corner side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [dict get [dict create early $early late $late midway [expr {($early + $late) / 2}]] $side]
}

# Turn a delay against a reference pin into a delay against the clock's own edge
# At a port the timer counts from the clock's arrival at its source pin, which is the port for clk
# and tck but the gate's output for axi_clk. The number is the delay plus the reference register's
# arrival less that of the source. The session has one corner loaded, and the view keeps the -max
# delays of the slow session and the -min delays of the fast one, the corners at which setup and
# hold bind. Each delay is settled once the constraints are read (settle_port_delays).
proc views::port_delay {command texts words} {
    set reference [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set clock [get_clocks [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]
    set side [expr {"-max" in $words ? "-max" : ("-min" in $words ? "-min" : "")}]
    if {$side eq "" || [llength $clock] != 1} {
        error "$command with a reference pin needs one -clock and -max or -min: $words"
    }
    set corner $::view_corner
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set kept {}
    set shifted 0
    for {set i 0} {$i < [llength $texts]} {incr i} {
        set text [lindex $texts $i]
        if {$text eq "-reference_pin"} {
            incr i
            continue
        }
        if {!$shifted && [string is double -strict $text]} {
            variable deferred
            set token "@port_delay_[llength $deferred]@"
            lappend deferred [list $token $command $text $side $name $source $reference [lindex $words end]]
            set text $token
            set shifted 1
        }
        lappend kept $text
    }
    return $kept
}

# Settle each port delay on its worst port path
# The source's check credits back the clock path that the reference register shares with the
# register at the other end of the path, which no number at the port can hold for every path. The
# view's delay is set so that the worst path through its ports keeps the source's timing: the
# reference register's arrival on that path, less the credit for an input or plus it for an
# output, less the arrival at the clock's source. The view's own check credits the spread of
# arrivals at the source, which the source's check does not where the source is a gate's output
# (axi_clk), so the arrival at the source is taken at the edge opposite to the one that the check
# uses there.
proc views::settle_port_delays {} {
    variable deferred
    variable lines
    foreach item $deferred {
        lassign $item token command budget side name source reference ports
        set delay [expr {$side eq "-max" ? "max" : "min"}]
        set input [expr {$command eq "set_input_delay"}]
        set from_to [expr {$input ? "-from" : "-to"}]
        with_output_to_variable text [list report_checks $from_to $ports -path_delay $delay -format full_clock -digits 6]
        set reference_name [get_full_name $reference]

        # Take the path of least slack over the path groups
        set best ""
        foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
            set edges {}
            set reference_time ""
            set credit 0.0
            set slack ""
            foreach line [split $block \n] {
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> step time]} {
                    lappend edges $time
                } elseif {[llength $edges] == ($input ? 1 : 2) && $reference_time eq ""
                          && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] (\S+)} $line -> step time pin]
                          && $pin eq $reference_name} {
                    set reference_time [expr {$time - [lindex $edges end]}]
                } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> step]} {
                    set credit $step
                } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
                }
            }
            if {[llength $edges] == 2 && $reference_time ne "" && $slack ne ""
                && ($best eq "" || $slack < [lindex $best 0])} {
                set best [list $slack $reference_time $credit]
            }
        }
        if {$best eq ""} {
            error "no $delay path through the ports of $command $side on $name launched or captured at $reference_name"
        }
        lassign $best slack reference_time credit
        set arrival [expr {$input ? $reference_time - $credit : $reference_time + $credit}]
        set edge [expr {$input == ($delay eq "max") ? "early" : "late"}]
        set offset [expr {$arrival - [arrival $source $name $::view_corner $edge]}]
        set number [expr {$input ? $budget + $offset : $budget - $offset}]
        puts "views_sdc: $command $side on $name: reference $reference_name with the worst path's\
            credit of [format %.4f $credit] ns, [format %.4f $offset] ns after the clock's source"
        set lines [lmap line $lines {string map [list $token [format %.4f $number]] $line}]
    }
}

# Find the comments of a command
# Back to the previous recorded command, these are the nearest block at or left of its indent and
# the nearest at each lesser indent, so that blocks inside branches that did not run are left out.
# Every block at the left margin ran as well, except one that heads an if statement whose branch
# recorded nothing, which is any such block but the one above an indented command's own branch.
proc views::comments {file line text} {
    variable last_line
    variable emitted
    set source [split [read [set handle [open $file]]] \n]
    close $handle
    set line [locate $source $line $text]
    set start [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
    dict set last_line $file $line
    set indent [string length [regexp -inline {^ *} [lindex $source [expr {$line - 1}]]]]
    set own_branch [expr {$indent > 0}]
    set found {}
    set number [expr {$line - 1}]
    while {$number > $start} {
        set text [lindex $source [expr {$number - 1}]]
        if {![regexp {^( *)#} $text -> lead]} {
            incr number -1
            continue
        }
        set last $number
        while {$number > $start && [regexp {^ *#} [lindex $source [expr {$number - 1}]]]} {
            incr number -1
        }
        set first [expr {$number + 1}]
        set depth [string length $lead]
        if {$depth > $indent || $first == 1} {
            continue
        }
        set keep 1
        if {$depth == 0} {
            set heads_if [string match "if *" [lindex $source $last]]
            set keep [expr {!$heads_if || $own_branch}]
            set own_branch 0
        }
        set key "$file:$first"
        if {$keep && $key ni $emitted} {
            lappend emitted $key
            set block [lmap entry [lrange $source [expr {$first - 1}] [expr {$last - 1}]] {string trimleft $entry}]
            set found [linsert $found 0 {*}$block]
        }
        set indent [expr {max($depth - 1, 0)}]
    }
    return $found
}

# Find the line where a command starts
# The line that the interpreter reports drifts by the continued lines inside a bracketed command,
# so the command's own first line is looked up near it instead.
proc views::locate {source line text} {
    set command [regsub -all {\s+} [string trim $text] " "]
    set best ""
    set number 0
    foreach entry $source {
        incr number
        set head [regsub -all {\s+} [string trim [string trimright $entry "\\ "]] " "]
        if {$head eq "" || [string index $head 0] eq "#" || [string first $head $command] != 0} {
            continue
        }
        if {$best eq "" || abs($number - $line) < abs($best - $line)} {
            set best $number
        }
    }
    if {$best eq ""} {
        error "command '$command' not found in the constraints"
    }
    return $best
}

# Break a long command into lines of about 100 characters
proc views::wrap {text} {
    set lines {}
    set current ""
    foreach word [split $text " "] {
        if {$current ne "" && [string length "$current $word"] > 100} {
            lappend lines "$current \\"
            set current "    $word"
        } elseif {$current eq ""} {
            set current $word
        } else {
            append current " $word"
        }
    }
    lappend lines $current
    return [join $lines \n]
}

# Write a command and the comments above it
proc views::record {command words frame} {
    variable lines
    if {![dict exists $frame file] || [file dirname [file normalize [dict get $frame file]]] ne $::constraint_dir} {
        return
    }
    set texts {}
    foreach word $words {
        set named [objects $word]
        if {$named ne ""} {
            lappend texts $named
        } elseif {[string match -* $word] || [string is double -strict $word]} {
            lappend texts $word
        } else {
            lappend texts [list $word]
        }
    }
    if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $words} {
        set texts [port_delay $command $texts $words]
    }
    set block [comments [dict get $frame file] [dict get $frame line] [dict get $frame cmd]]
    if {[llength $block] && [llength $lines]} {
        lappend lines ""
    }
    lappend lines {*}$block [wrap "$command [join $texts { }]"]
}

# Wrap the constraint commands
set wrapped {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
             set_timing_derate set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
             set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
             set_max_transition set_max_capacitance set_max_fanout set_input_transition}
foreach command $wrapped {
    rename ::$command ::views::run_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set result [uplevel 1 [list ::views::run_COMMAND {*}$args]]
        ::views::record COMMAND $args $frame
        return $result
    }]
}

# Stop at a constraint command that is not wrapped, which the view would leave out
foreach file [glob $constraint_dir/*.sdc] {
    set handle [open $file]
    foreach entry [split [read $handle] \n] {
        if {[regexp {^\s*((?:set|create|group|remove|reset)_\w+)} $entry -> command] && $command ni $wrapped} {
            error "[file tail $file] uses $command, which flow/views_sdc.tcl does not record"
        }
    }
    close $handle
}

# Read the constraints
puts "views_sdc: reading $source_sdc"
source $source_sdc
views::settle_port_delays

# Write the view
set handle [open $target_sdc w]
set handle_in [open $source_sdc]
set title [gets $handle_in]
close $handle_in
puts $handle $title
puts $handle "# Generated by make views (flow/views_sdc.tcl) from constraints/$mode.sdc on the final layout."
puts $handle "# Port delays count from the clock's arrival at its source. Each is the budget plus the clock arrival"
puts $handle "# at the register nearest the mean, at the slow corner for -max and at the fast corner for -min."
puts $handle "# Each also keeps the worst port path's credit for the clock path that it shares with that register."
puts $handle "# At the other corners the port checks are off by the change of that arrival."
puts $handle ""
foreach line $views::lines {
    puts $handle $line
}
close $handle
puts "views_sdc: [llength [lsearch -all -regexp $views::lines {^[a-z]}]] commands written to $target_sdc"
