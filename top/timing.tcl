# Test top timing of one mode and corner

source flow/libraries.tcl
set ::top_kind $::env(TOP_KIND)
set ::top_mode $::env(TOP_MODE)
set corner $::env(STAGE_CORNERS)
set start [clock seconds]

# Read the block as its model or as its netlist
if {$::top_kind eq "model"} {
    read_liberty $::env(TOP_BLOCK_LIB)
} else {
    read_verilog $::env(TOP_BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design soc_top
if {$::top_kind eq "flat"} {
    read_spef -path u_block $::env(TOP_BLOCK_SPEF)
}
read_spef $::env(TOP_SPEF)
puts "top_timing: [llength [get_cells -hierarchical *]] cells read in [expr {[clock seconds] - $start}] s"

# Apply the block's own clocks and case analysis inside the top
# These are the commands of the mode's SDC view on the block's pins, with the instance path added.
# Its port settings are the top's to make, and its exceptions are left out.
proc block_constraints {} {
    set handle [open $::env(TOP_BLOCK_SDC)]
    set text [string map [list "\\\n" ""] [read $handle]]
    close $handle
    set applied 0
    foreach line [split $text \n] {
        if {![regexp {^(create_generated_clock|set_case_analysis) } $line -> command]} {
            continue
        }
        if {[string match "*get_ports*" $line]} {
            continue
        }
        # A generated clock names its source pins and its own pins in two lists
        set count [regsub -all {\[get_pins\s+\{([^\}]*)\}\]} $line {[get_pins [block_pins {\1}]]} line]
        if {!$count} {
            error "no pin list in: $line"
        }
        uplevel #0 $line
        incr applied
    }
    puts "top_timing: $applied clock and case commands taken from [file tail $::env(TOP_BLOCK_SDC)]"
}
proc block_pins {names} {
    return [lmap name $names {string cat u_block/ $name}]
}

# Read the top's constraints, or a faulty copy of them
set top_sdc [expr {[info exists ::env(TOP_TIMING_SDC)] ? $::env(TOP_TIMING_SDC) : "top/timing.sdc"}]
read_sdc $top_sdc
puts "top_timing: $top_sdc read, [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Find the SoC pin at each block pin
# Each input is driven by a buffer that serves it alone, and each output reaches the D pin of its
# own register, so the worst slack at that pin is the worst slack of the paths through the block pin.
set entries {}
foreach pin [get_pins u_block/*] {
    set name [get_name $pin]
    if {$name in {VDD VSS}} {
        continue
    }
    set direction [get_property $pin direction]
    set others {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[string match u_block/* [get_full_name $other]]
            || [get_property [get_cells -of_objects $other] ref_name] eq "sg13g2_antennanp"} {
            continue
        }
        lappend others $other
    }
    set other_names [lmap other $others {get_full_name $other}]
    if {$name in {clk tap_tck}} {
        set role clock
        set soc_pin ""
    } elseif {$name eq "scan_mode"} {
        set role static
        set soc_pin ""
    } elseif {[llength $others] == 1
              && [get_property [lindex $others 0] direction] eq ($direction eq "input" ? "output" : "input")} {
        set role $direction
        set soc_pin [lindex $others 0]
    } else {
        error "block pin $name meets [llength $others] other pins ([join $other_names { }]), not one SoC pin"
    }
    lappend entries [list $name $role $soc_pin]
}

# Worst setup and hold slack through each block pin
proc slack_text {pin delay} {
    set value [get_property $pin slack_$delay]
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}
set report $::env(TOP_REPORT)
set handle [open $report.tmp w]
puts $handle "top_timing: $::top_kind $::top_mode $corner"
puts $handle "top_timing: setup WNS [format %.4f [sta::worst_slack -max]] ns, hold WNS [format %.4f [sta::worst_slack -min]] ns"
foreach entry $entries {
    lassign $entry name role soc_pin
    if {$role in {input output}} {
        set setup [slack_text $soc_pin max]
        set hold [slack_text $soc_pin min]
        puts $handle "port $name $role [get_full_name $soc_pin] setup $setup hold $hold"
    } else {
        puts $handle "port $name $role - setup none hold none"
    }
}
close $handle
puts "top_timing: [llength $entries] block pins written to $report"

# Report the worst port paths of this session in full
report_checks -through [get_pins u_block/*] -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4 > [file rootname $report]_setup_paths.txt
report_checks -through [get_pins u_block/*] -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4 > [file rootname $report]_hold_paths.txt
file rename -force $report.tmp $report
puts "top_timing: done in [expr {[clock seconds] - $start}] s"
