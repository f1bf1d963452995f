# Routed slack of one mode and corner

# Check the inputs
foreach name {DEF LEFS LIBS SDC MODE SPEF OUT} {
    if {![info exists ::env(ROUTED_$name)] || $::env(ROUTED_$name) eq ""} {
        error "routed: ROUTED_$name is not set"
    }
}
set out $::env(ROUTED_OUT)
foreach file [concat $::env(ROUTED_LIBS) $::env(ROUTED_LEFS) $::env(ROUTED_DEF) $::env(ROUTED_SDC) \
                  $::env(ROUTED_SPEF)] {
    if {![file readable $file]} {
        error "routed: cannot read $file"
    }
}
file mkdir $out
set_thread_count 1

# Read the layout and one corner
foreach lib $::env(ROUTED_LIBS) {
    read_liberty $lib
}
foreach lef $::env(ROUTED_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Read the mode's constraints with the tree built
# A mode's own file sets mode itself; mode.txt records the mode that the session ends up in.
set ::clock_tree_built 1
set mode $::env(ROUTED_MODE)
read_sdc $::env(ROUTED_SDC)
set summary [open $out/mode.txt w]
puts $summary $mode
close $summary

# Annotate the wires with the flow's reading
read_spef $::env(ROUTED_SPEF)
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set endpoints [llength [sta::endpoints]]
puts "routed: $mode setup WNS [format %.4f $setup] ns, hold WNS [format %.4f $hold] ns, $endpoints endpoints"
