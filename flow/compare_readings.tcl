# Compare the flow's extractions of a routed layout with the sign-off's
# Times one corner (READING_CORNER, slow or fast) in func mode on one of: the kit's nominal rules with
# the LEF's cut resistances (READING=nominal), the flow's reading of the sign-off's extraction (READING=reading, flow/libraries.tcl),
# or a SPEF that the sign-off wrote (READING=spef, READING_SPEF). Prints the worst setup and hold slack.

set corner $::env(READING_CORNER)
set ::env(STAGE_CORNERS) $corner
source flow/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC_SETTINGS)

switch $::env(READING) {
    nominal {
        prepare_readings
        set spef [file join $::env(STAGE_DIR) nominal_$corner.spef]
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef $spef
    }
    reading {
        prepare_readings
        read_extraction $corner
    }
    spef {
        read_spef $::env(READING_SPEF)
    }
    default {
        error "READING is nominal, reading or spef, not $::env(READING)"
    }
}
puts "readings: $::env(READING) $corner setup WNS [format %.4f [sta::worst_slack -max]] ns,\
    hold WNS [format %.4f [sta::worst_slack -min]] ns"
