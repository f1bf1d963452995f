# Test top synthesis

set out_dir $::env(TOP_SYNTH_DIR)
file mkdir $out_dir

# Read libraries
# The cells come first, so their units rule; the block's timing model follows.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TOP_BLOCK_LIB)
read_lef -tech $::env(TECH_LEF)

# Bar cells
set_dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_thread_count $::env(SYNTH_THREADS)

# Keep every port register, each beside its own pin
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top soc_top $::env(TOP_RTL)
link_design
set_dont_touch [get_cells u_axi_clock_buffer]

# Constrain and synthesize
read_sdc $::env(TOP_SYNTH_SDC)
synthesize
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
write_netlist -flat $out_dir/soc_top.v
