# Setup slack by endpoint

source flow/libraries.tcl
read_db $::env(UNIT_ODB)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
read_spef $::env(UNIT_SPEF)
puts "unit_timing: setup WNS [format %.3f [sta::worst_slack -max]] ns ([file tail $::env(UNIT_SDC)], [file tail $::env(UNIT_SPEF)])"

# Write the worst path into each endpoint
# Unconstrained endpoints have no path and are left out.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "no constrained paths"
}
set out [open $::env(UNIT_TIMING) w]
puts $out "slack\tendpoint\tstartpoint"
foreach path $paths {
    puts $out [format "%.4f\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "unit_timing: [llength $paths] endpoints written to $::env(UNIT_TIMING)"
