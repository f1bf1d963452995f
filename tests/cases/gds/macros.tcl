# A block of one instance of each SRAM macro, streamed as the final stage streams the block
# STAGE_DIR receives lapidary_fxap.gds; CELL_GDS names the layouts that the stream takes.

source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db] lapidary_fxap]
set units [[$db getTech] getDbUnitsPerMicron]
$block setDefUnits $units
set x 0
set height 0
foreach macro $::env(MACROS) {
    set master [$db findMaster $macro]
    if {$master eq "NULL"} {
        error "no macro $macro"
    }
    set inst [odb::dbInst_create $block $master u_$macro]
    $inst setLocation $x 0
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + 20 * $units}]
    set height [expr {max($height, [$master getHeight])}]
}
$block setDieArea [odb::new_Rect 0 0 $x $height]

if {![run_hook final_gds]} {
    error "no step writes the GDS"
}
puts "gds_case: [llength $::env(MACROS)] macros streamed to $::env(STAGE_DIR)"
