# Parasitics at the three corners

source flow/libraries.tcl
read_db $::env(INPUT_DB)

# Extract as the sign-off does
# prepare_readings sets the cut resistances and writes the scaled rules; typical reads the kit's own.
prepare_readings
set ::reading_rules(typ) $::env(RCX_RULES)
foreach corner {slow typ fast} {
    set spef $::env(VIEW_DIR)/lapidary_fxap_$corner.spef
    puts "views_spef: extracting $corner with [file tail $::reading_rules($corner)]"
    extract_parasitics -ext_model_file $::reading_rules($corner)
    write_spef $spef
    puts "views_spef: wrote $spef"
}
