# Power grid

source flow/libraries.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach TopMetal1 through narrow stacks, so that the stacks leave most of the Metal2 and
# Metal4 tracks under each strap to the router. Each Metal5 strap lies over a rail of its own net,
# because a stack from a rail of the other net could not pass it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
    -offset $::env(STRAP_M5_OFFSET) -spacing [expr {$::env(STRAP_M5_APART) - $::env(STRAP_M5_WIDTH)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grids
# The upright macros take Metal5 stripes across their Metal4 supply pins. The reference history is
# turned, so its pins run east to west and reach the core's TopMetal1 straps through stacked vias.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -orient {R0 MX} -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
    -offset [expr {$::env(MACRO_M5_PITCH) / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

define_pdn_grid -name history -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -orient {R90} -starts_with POWER
add_pdn_connect -grid history -layers {Metal4 TopMetal1}

pdngen

# Draw the edge bars
# Each edge has an outer VDD bar and an inner VSS bar on TopMetal1 in the die margin. VSS straps
# run on into the inner bar; VDD straps stop short of it and pass under it on Metal5 jumpers.
set die [$block getDieArea]
set core [$block getCoreArea]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set top_via [$tech findVia TopVia1EWNS]
set bar [expr {round($::env(BAR_WIDTH) * $dbu)}]
set bar_gap [expr {round($::env(BAR_SPACING) * $dbu)}]
set edge_gap [expr {round(3.0 * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]
set rail_clearance [expr {round(0.6 * $dbu)}]
set overlap [expr {round(10.0 * $dbu)}]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc add_box {wire layer x1 y1 x2 y2} {
    odb::dbSBox_create $wire $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

# Join Metal5 and TopMetal1 over an overlap with one array of cuts
# An array, not single vias, so that wide Metal5 meets the rule of two cuts or more.
set cut_layer [$tech findLayer TopVia1]
proc add_cuts {wire x1 y1 x2 y2} {
    set cut [expr {round(0.42 * $::dbu)}]
    set space [expr {round(0.42 * $::dbu)}]
    set top_enclosure [expr {round(0.42 * $::dbu)}]
    set bottom_enclosure [expr {round(0.1 * $::dbu)}]
    set width [expr {abs($x2 - $x1)}]
    set height [expr {abs($y2 - $y1)}]
    set columns [expr {($width - 2 * $top_enclosure + $space) / ($cut + $space)}]
    set rows [expr {($height - 2 * $top_enclosure + $space) / ($cut + $space)}]
    if {$columns < 2 || $rows < 2} {
        error "no room for an array of cuts in [um $width] x [um $height] um"
    }
    set name "edge_via_${columns}x${rows}"
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule [$::tech findViaGenerateRule viagen56]
        set params [odb::dbViaParams]
        $params setBottomLayer $::metal5
        $params setCutLayer $::cut_layer
        $params setTopLayer $::top_metal
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $bottom_enclosure
        $params setYBottomEnclosure $bottom_enclosure
        $params setXTopEnclosure $top_enclosure
        $params setYTopEnclosure $top_enclosure
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {(min($x1, $x2) + max($x1, $x2)) / 2}] \
        [expr {(min($y1, $y2) + max($y1, $y2)) / 2}] STRIPE
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set taps {}
foreach side {south north} {
    if {$side eq "south"} {
        set sign 1
        set edge [expr {[$die yMin] + $edge_gap}]
        set core_edge [$core yMin]
    } else {
        set sign -1
        set edge [expr {[$die yMax] - $edge_gap}]
        set core_edge [$core yMax]
    }
    set outer_far $edge
    set outer_near [expr {$edge + $sign * $bar}]
    set inner_far [expr {$outer_near + $sign * $bar_gap}]
    set inner_near [expr {$inner_far + $sign * $bar}]
    add_box $vdd_wire $top_metal [$core xMin] $outer_far [$core xMax] $outer_near
    add_box $vss_wire $top_metal [$core xMin] $inner_far [$core xMax] $inner_near

    # Reach the bars from the straps
    foreach net [list $vdd $vss] wire [list $vdd_wire $vss_wire] {
        foreach strap_wire [$net getSWires] {
            if {$strap_wire eq $vdd_wire || $strap_wire eq $vss_wire} continue
            foreach box [$strap_wire getWires] {
                if {[$box getTechLayer] ne $top_metal || [$box isVia]} continue
                if {[$box getDY] < [$box getDX]} continue
                if {$side eq "south" && abs([$box yMin] - [$core yMin]) > $reach} continue
                if {$side eq "north" && abs([$box yMax] - [$core yMax]) > $reach} continue
                set x1 [$box xMin]
                set x2 [$box xMax]
                # Run each extension well into its strap, so that it is longer than wide, which the
                # extraction needs of a wire
                set strap_end [expr {($side eq "south" ? [$box yMin] : [$box yMax]) + $sign * $overlap}]
                if {$net eq $vss} {
                    add_box $wire $top_metal $x1 $inner_near $x2 $strap_end
                } else {
                    set stub_end [expr {$inner_near + $sign * $clearance}]
                    add_box $wire $top_metal $x1 $stub_end $x2 $strap_end
                    # Keep the jumper's cuts outside the core, clear of the first rail's stacks
                    set jumper_end [expr {$core_edge - $sign * $rail_clearance}]
                    add_box $wire $metal5 $x1 $outer_far $x2 $jumper_end
                    add_cuts $wire $x1 $stub_end $x2 $jumper_end
                    add_cuts $wire $x1 $outer_far $x2 $outer_near
                }
            }
        }
    }

    # Place the taps
    set width [expr {[$core xMax] - [$core xMin]}]
    foreach share {1 3 5} {
        set x [expr {[$core xMin] + $width * $share / 6}]
        lappend taps [list VDD $side $x [expr {($outer_far + $outer_near) / 2}]]
        lappend taps [list VSS $side $x [expr {($inner_far + $inner_near) / 2}]]
    }
}

puts "pdn: [expr {[llength [$vdd_wire getWires]] + [llength [$vss_wire getWires]]}] bar, extension and jumper shapes"

# Make the taps the supply pins
set half [expr {$bar / 2}]
foreach tap $taps {
    lassign $tap name side x y
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
        $term setIoType INOUT
        $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $term setSpecial
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top_metal [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
}

# Write the taps for the sign-off
set tap_file [open $::env(STAGE_DIR)/taps.toml w]
foreach name {VDD VSS} {
    set points {}
    foreach tap $taps {
        lassign $tap net side x y
        if {$net eq $name} {
            lappend points "\[\"TopMetal1\", [um $x], [um $y]\]"
        }
    }
    puts $tap_file "sources.$name = \[[join $points {, }]\]"
    puts "pdn: taps of $name at [join $points { }]"
}
close $tap_file

# Check
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "pdn: written to $::env(STAGE_DIR)"
