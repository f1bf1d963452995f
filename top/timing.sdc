# Test top constraints of one mode

# Mode settings come from the session: ::top_mode, and ::top_kind, which is flat where the block's
# own netlist is read in place of its model.
set test_mode [expr {$::top_mode in {shift capture}}]
set clk_period [expr {$test_mode ? 40.0 : 7.7505}]

# Clocks
# The SoC's divider runs in every mode, so its AXI registers keep a clock in test too.
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name soc_axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_axi_clock_buffer/X]
create_clock -name tck -period 50.0 [get_ports tck]

# Block clocks and mode settings, flat only
if {$::top_kind eq "flat"} {
    block_constraints
}

# Clock margins and derates, as the block's views set them
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode settings
set_case_analysis $test_mode [get_ports scan_mode]
if {$test_mode} {
    set_case_analysis [expr {$::top_mode eq "shift"}] \
        [get_pins -of_objects [get_nets scan_enable_q] -filter "direction == output"]
}

# Reset
# rst_n is timed for setup only, in every mode, as the integration notes ask. In func and mbist the
# block releases it through its own synchronizer, and in shift and capture the tester holds it still
# around the capture edge, so its removal check has no edge to count from.
set_false_path -hold -through [get_pins u_block/rst_n]

# tck
# The integration notes make tap_tck asynchronous to clk and axi_clk.
set_clock_groups -asynchronous -group [get_clocks tck] -group [get_clocks -filter "name != tck" *]

# AXI
# The models refer the AXI arcs to clk, so in func and mbist the SoC's AXI registers are timed
# against a model with the integration notes' multicycle of 2 for setup and 1 for hold: inputs
# count in the capturing clk, outputs in the launching clk. The views' AXI phase testbench shows
# that axi_clk rises only on the clk edges that the SoC's AXI clock rises on. Flat timing launches
# and captures the AXI ports on the block's own axi_clk, which has the AXI period already, and in
# shift and capture clk itself clocks the block's AXI registers, so neither takes the multicycle.
if {$::top_kind eq "model" && !$test_mode} {
    set axi_inputs [get_cells {axi_*_q*}]
    set axi_outputs [get_cells {soc_axi_*}]
    set_multicycle_path -setup 2 -end -from $axi_inputs
    set_multicycle_path -hold 1 -end -from $axi_inputs
    set_multicycle_path -setup 2 -start -to $axi_outputs
    set_multicycle_path -hold 1 -start -to $axi_outputs
}
