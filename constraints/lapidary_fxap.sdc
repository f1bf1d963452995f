# LAPIDARY-FXAP constraints, shared by all modes

if {$mode ni {func mbist shift capture}} {
    error "unknown mode '$mode'"
}
set functional [expr {$mode in {func mbist}}]

# Clock clk
if {$functional} {
    set clk_period 7.7505
} else {
    set clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# Clock axi_clk
# The gate in clock_reset passes every second clk pulse, so axi_clk is clk divided by two with the
# same rising edge. Only the functional modes define it; in shift and capture clk itself reaches the
# AXI registers through the gate.
if {$functional} {
    set axi_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axi_gate*]
    if {[llength $axi_gate] != 1} {
        error "expected one axi_clk gate in clock_reset, found [llength $axi_gate]"
    }
    # The source is the gate's own clock pin, so the divider's latency follows the clk tree into the
    # gate and never the enable register behind GATE. Name the master as well: without it the timer
    # searches back from a clock gate's CLK pin for the master and never returns.
    create_generated_clock -name axi_clk -master_clock clk \
        -source [get_pins -of_objects $axi_gate -filter "direction == input && name == CLK"] \
        -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
}

# Clock tck
create_clock -name tck -period 50.0 [get_ports tap_tck]

# Clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode settings
if {$functional} {
    # Hold scan_mode low; it is static outside test.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Hold scan_mode high; it is static in shift and capture.
    set_case_analysis 1 [get_ports scan_mode]
}
if {$mode eq "shift"} {
    # Hold scan_enable high, which opens every clock gate and selects the scan inputs.
    set_case_analysis 1 [get_ports scan_enable]
} elseif {$mode eq "capture"} {
    # Hold scan_enable low so that the flops capture their functional inputs.
    set_case_analysis 0 [get_ports scan_enable]
}

# MBIST selects
# In func the TAP's MBIST START register is held low. The case stops at the start synchronizer, so
# it is carried past it onto the registers that steer the macros: without START the MBIST
# controller stays in IDLE, bist_en and bist_func_sel keep their reset value 0, and each bank's
# func_select copy of bist_func_sel stays 0 too. func then times the functional ports of the
# macros alone. mbist sets none of these, so it times the BIST, port-test and functional paths.
if {$mode eq "func"} {
    set mbist_start [get_pins -of_objects [get_cells -hierarchical *tap_mbist_start*] \
        -filter "direction == output && name =~ Q"]
    set bist_selects [get_pins -of_objects [get_cells -hierarchical {*bist_en$* *bist_func_sel$*}] \
        -filter "direction == output && name =~ Q"]
    set bank_selects [get_pins -of_objects [get_cells -hierarchical {*func_select$*}] \
        -filter "direction == output && name =~ Q"]
    if {[llength $mbist_start] != 1 || [llength $bist_selects] != 2 || [llength $bank_selects] != 19} {
        error "expected 1 START, 2 MBIST select and 19 bank select registers, found\
            [llength $mbist_start], [llength $bist_selects] and [llength $bank_selects]"
    }
    # Hold START low: no memory test runs in func.
    set_case_analysis 0 $mbist_start
    # Hold bist_en and bist_func_sel at their reset value 0, which they keep while START is low.
    set_case_analysis 0 $bist_selects
    # Hold the banks' copies of bist_func_sel at 0 as well.
    set_case_analysis 0 $bank_selects
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set tap_outputs [get_ports tap_tdo]
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 20.0 $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max 20.0 $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs

if {$functional} {
    # Streams and clock phase
    set stream_inputs [get_ports {sample_data* sample_valid antinoise_ready clock_phase}]
    set stream_outputs [get_ports {sample_ready antinoise_data* antinoise_valid}]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 3.1 $stream_inputs
    set_input_delay {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max 3.5 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs

    # Scan ports
    # Outside test the SoC keeps scan_enable low, scan_in is not sampled and scan_mode holds scan_out
    # low, so these ports have no budget here. Bound scan_enable and scan_in to one clk period instead.
    # scan_enable is not held by case analysis, because the layout flow reads this mode and would
    # then leave its port without a buffer.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_enable scan_in*}]

    # AXI
    set axi_inputs [get_ports axi_* -filter "direction == input"]
    set axi_outputs [get_ports axi_* -filter "direction == output"]
    set outside [at_mean_arrival axi_clk]
    set_input_delay {*}$outside -max 6.9 $axi_inputs
    set_input_delay {*}$outside -min 0.0 $axi_inputs
    set_output_delay {*}$outside -max 6.2 $axi_outputs
    set_output_delay {*}$outside -min 0.0 $axi_outputs
} else {
    # Every port but the TAP's and the resets on the test clock
    set test_inputs [get_ports {sample_* antinoise_* axi_* clock_phase scan_*} -filter "direction == input"]
    set test_outputs [get_ports {sample_* antinoise_* axi_* scan_*} -filter "direction == output"]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 16.0 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max 16.0 $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs
}

# Asynchronous reset rst_n
# rst_n is asserted at any time and released through the synchronizer in clock_reset (in scan modes
# the tester holds it still around the capture edge). Bound its wires to one clk period and drop the
# removal check, which has no clock to count from.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between tck and clk
set clk_domain [get_clocks clk]
if {$functional} {
    set clk_domain [get_clocks {clk axi_clk}]
}
set tap_registers [all_registers -clock tck]
# START crosses in a two-flop synchronizer and FAIL_INJECT is static while a test runs. Bound both to
# one clk period so that the level settles before the first stage samples it; hold has no meaning
# between the unrelated clocks. tap_trst_n clears START through its reset arc, which the timer does
# not trace, so this bound also covers the cleared level on its way to the synchronizer.
set_max_delay 7.7505 -ignore_clock_latency -from $tap_registers -to $clk_domain
set_false_path -hold -from $tap_registers -to $clk_domain
# DONE and RUNNING cross in two-flop synchronizers, and the pass flags are static before DONE rises.
# Bound them to one clk period so that the TAP copies settled values.
set_max_delay 7.7505 -ignore_clock_latency -from $clk_domain -to [get_clocks tck]
set_false_path -hold -from $clk_domain -to [get_clocks tck]
