# Final layout, netlist, parasitics and GDS

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the layout ahead of extraction, which drops the router's patches
set out $::env(STAGE_DIR)
write_db $out/lapidary_fxap.odb
write_def $out/lapidary_fxap.def
write_verilog $out/lapidary_fxap.v
write_verilog -include_pwr_gnd $out/lapidary_fxap_pg.v

# Stream out with the kit's cells and macros
if {![run_hook final_gds]} {
    error "no step writes the GDS"
}

# Extract and time
# The nominal extraction goes to the project's own scripts; setup and hold are reported on the
# sign-off's slow and fast readings (flow/libraries.tcl).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/lapidary_fxap.spef
prepare_readings
report_readings final
report_design_area
puts "final: written to $out"
