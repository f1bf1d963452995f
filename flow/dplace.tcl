# Detailed placement and repair

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
run_hook after_sdc

# Legalize
detailed_placement

# Repair slew, capacitance and fanout on the placed wires
# Long wires get buffers as well: the lanes' broadcast operands and the scan ports span the die.
# scan_mode is freed from its case analysis meanwhile, because the repair leaves the nets of such
# ports unbuffered.
estimate_parasitics -placement
set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(DESIGN_MARGIN) -cap_margin $::env(DESIGN_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# Repair setup with ideal clocks
# The clock tree adds skew later, so this only shortens what the placement left long.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Buffer any input that the repairs joined to logic again, and keep the port nets from here on
puts "dplace: [buffer_input_ports $::env(PORT_BUFFER)] input ports buffered again"
puts "dplace: [keep_port_nets] port nets kept"
detailed_placement
check_placement

# Report
estimate_parasitics -placement
puts "dplace: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
report_classes dplace
report_design_area

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "dplace: written to $::env(STAGE_DIR)"
