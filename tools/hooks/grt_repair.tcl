# Repeat the setup repair on global routes while it gains
# Each pass is a trial: one that leaves the worst slack lower is taken back with its routes.
set best [sta::worst_slack -max]
for {set pass 3} {$pass <= $::env(GRT_REPAIR_PASSES) && $best < $::env(GRT_SETUP_MARGIN)} {incr pass} {
    begin_trial
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
    estimate_parasitics -global_routing
    set slack [sta::worst_slack -max]
    if {$slack > $best} {
        end_trial -keep
        puts [format "grt: pass %d kept, setup WNS %.3f -> %.3f ns" $pass $best $slack]
        set best $slack
    } else {
        end_trial -undo
        puts [format "grt: pass %d taken back, setup WNS %.3f ns against %.3f ns" $pass $slack $best]
        break
    }
}
