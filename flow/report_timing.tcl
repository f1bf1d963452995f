# Placed timing of one mode

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

set out $::env(STAGE_DIR)
set prefix "report: $mode slow"

# Summarize
puts "$prefix setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts "$prefix hold WNS [format %.3f [sta::worst_slack -min]] ns, TNS [format %.3f [sta::total_negative_slack -min]] ns"
report_wns > $out/$mode.wns.rpt
report_tns > $out/$mode.tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/$mode.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $out/$mode.hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $out/$mode.setup_ends.rpt

# Report the SRAM read paths
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set ranked {}
foreach macro $macros {
    set path [lindex [find_timing_paths -from $macro -path_delay max -group_path_count 1] 0]
    if {$path eq ""} continue
    lappend ranked [list [get_property $path slack] [get_full_name $macro] [get_full_name [get_property $path endpoint]]]
}
set file [open $out/$mode.sram_read.rpt w]
foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry slack macro endpoint
    puts $file [format "%8.3f  %s -> %s" $slack $macro $endpoint]
}
close $file
lassign [lindex [lsort -real -index 0 $ranked] 0] slack macro endpoint
puts "$prefix worst SRAM read [format %.3f $slack] ns, $macro -> $endpoint"
report_checks -from [get_cells $macro] -path_delay max -fields {slew cap fanout} -digits 3 >> $out/$mode.sram_read.rpt
