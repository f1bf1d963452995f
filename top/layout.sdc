# Test top clocks for synthesis and layout

# Clocks
create_clock -name clk -period 7.7505 [get_ports clk]
create_generated_clock -name soc_axi_clk -source [get_ports clk] -divide_by 2 [get_pins u_axi_clock_buffer/X]
create_clock -name tck -period 50.0 [get_ports tck]

# tck is asynchronous to clk and the SoC's AXI clock
set_clock_groups -asynchronous -group {tck} -group {clk soc_axi_clk}

# Clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
