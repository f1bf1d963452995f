# Timing model of one mode and corner

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(VIEW_SDC)
set corner $::env(STAGE_CORNERS)
read_spef $::env(VIEW_DIR)/lapidary_fxap_$corner.spef

# Report the corner's slack as the model sees it
puts "views_liberty: $corner setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# Write the model
set model $::env(VIEW_LIBERTY)
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name lapidary_fxap $model
puts "views_liberty: wrote $model"
