# Test top parasitics

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(TOP_BLOCK_LEF)] {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# Give the cut layers the technology LEF's resistances, which the database does not take from it
foreach {layer ohms} $::env(CUT_RESISTANCE) {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
        error "no cut layer $layer"
    }
    $found setResistance $ohms
}

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_SPEF)
puts "top_extract: wrote $::env(TOP_SPEF)"
