# LAPIDARY-FXAP synthesis

set root [pwd]
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read libraries
# The first file is the cells', so their units rule; the macros follow.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Bar cells
# Pads and bus holders never belong in the core, lgcp_1 and dfrbp_2 are barred as in the platform,
# and scan flops, latches, delay cells and physical cells come in later steps only.
set_dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_thread_count $::env(SYNTH_THREADS)

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top lapidary_fxap -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Keep the units apart
# Their cells then carry the unit's path, which the floorplan needs to size the bands.
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
link_design

# Keep clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Constrain
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Synthesize
# The inner stages only guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist -flat -paths $out_dir/lapidary_fxap.v
