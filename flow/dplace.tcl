# Detailed placement

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc constraints/func.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Legalize
detailed_placement
check_placement

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "dplace: written to $::env(STAGE_DIR)"
