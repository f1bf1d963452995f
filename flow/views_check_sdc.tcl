# Constraint check of one mode on the final netlist

source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design lapidary_fxap
set corner $::env(STAGE_CORNERS)
read_spef $::env(VIEW_DIR)/lapidary_fxap_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Write the timer's warnings and a summary
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
set handle [open $report a]
puts $handle "views_check: [file tail $::env(CHECK_SDC)] at $corner: setup WNS [format %.3f [sta::worst_slack -max]] ns,\
    hold WNS [format %.3f [sta::worst_slack -min]] ns, [llength [all_clocks]] clocks"

# Report the worst slack of the port paths
set slacks {}
foreach {name from_to delay} {setup_in -from max setup_out -to max hold_in -from min hold_out -to min} {
    set ports [expr {$from_to eq "-from" ? [all_inputs] : [all_outputs]}]
    set ends [find_timing_paths $from_to $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    lappend slacks "$name [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : {none}}]"
}
puts $handle "views_check: port slack at $corner: [join $slacks {, }]"

# List the inputs that no cell reads
foreach port [all_inputs] {
    set loads [lmap cell [get_fanout -from $port -only_cells -levels 1] {get_full_name $cell}]
    if {![llength [lsearch -all -inline -not -exact $loads ""]]} {
        puts $handle "views_check: unread input [get_full_name $port]"
    }
}
close $handle
puts "views_check: wrote $report"
