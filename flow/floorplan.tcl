# Floorplan

source flow/libraries.tcl
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design lapidary_fxap
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set core_site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d macros of %.0f um2, cells of %.0f um2" [llength $macros] $macro_area $cell_area]

# Drop the synthesis buffers
# They were sized without a placement; the repair after stitching buffers the nets again.
remove_buffers

# Size the core for the placed cells
set util $::env(CORE_UTILIZATION)
set growth $::env(CELL_GROWTH)
set aspect $::env(CORE_ASPECT)
set core_area [expr {$macro_area + $cell_area * $growth / $util}]
puts [format "floorplan: %.0f um2 of cells expected after scan and repair, at %.0f%% of the area beside the macros" \
    [expr {$cell_area * $growth}] [expr {100 * $util}]]
set core_width [expr {round(sqrt($aspect * $core_area) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]

# Keep the outline of the RTL freeze
# The die area and aspect are frozen in the specification's limits, so a later netlist keeps
# that core, and only the utilization moves with its area.
if {$::env(CORE_WIDTH) ne ""} {
    puts [format "floorplan: the area gives a core of %.2f x %.2f um, the frozen outline %.2f x %.2f um" \
        $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    puts [format "floorplan: %.1f%% of the area beside the macros expected after scan and repair" \
        [expr {100 * $cell_area * $growth / ($core_width * $core_height - $macro_area)}]]
}

set wide_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_width [expr {double([$wide_master getWidth]) / $dbu}]
set macro_height [expr {double([$wide_master getHeight]) / $dbu}]
set west $::env(WEST_STRIP)
set east $::env(EAST_STRIP)
set channel $::env(COLUMN_CHANNEL)
set least_width [expr {$west + 3 * $macro_width + 2 * $channel + $east}]
if {$core_width < $least_width} {
    puts [format "floorplan: WARNING the columns need %.2f um, more than the %.2f um that the area gives" $least_width $core_width]
    set core_width [expr {ceil($least_width / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
}

# Spread spare width over the strips and channels
set spare [expr {($core_width - $least_width) / 4.0}]
set west [expr {$west + $spare}]
set channel [expr {$channel + $spare}]
set east [expr {$east + $spare}]

set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%.4f mm2), aspect %.4f" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {$core_width / $core_height}]]
puts [format "floorplan: west strip %.2f um, channels %.2f um, east strip %.2f um" $west $channel $east]

# Make tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the horizontal track pitch back from the grid
set tech [ord::get_db_tech]
set track_pitch ""
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set lines [$grid getGridY]
    set track_pitch [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
    break
}
if {$track_pitch eq ""} {
    error "no horizontal routing layer has tracks"
}

# Find the banks
# Each macro's bank index is the first number in its instance name, and the instance path up to that
# number holds the bank's wrapper.
set bank_inst [dict create]
set bank_prefix [dict create]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*?[^0-9x])([0-9]+)([^0-9x]|$)} $name -> head index tail]} {
        error "no bank index in macro instance $name"
    }
    set index [scan $index %d]
    if {[dict exists $bank_inst $index]} {
        error "bank $index appears twice: [[dict get $bank_inst $index] getName] and $name"
    }
    dict set bank_inst $index $inst
    dict set bank_prefix $index "$head$index$tail"
}
set history $::env(HISTORY_BANK)
foreach {index master} [list $history RM_IHPSG13_1P_256x48_c2_bm_bist 18 RM_IHPSG13_1P_256x64_c2_bm_bist] {
    if {![dict exists $bank_inst $index] || [[[dict get $bank_inst $index] getMaster] getName] ne $master} {
        error "bank $index is not an instance of $master"
    }
}

# Sum the area of each region
proc region_of {name} {
    foreach region {BAND1 BAND2 BAND3 WEST EAST} {
        foreach pattern $::env(${region}_UNITS) {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}
set slot_of [dict create]
foreach slot $::env(MACRO_SLOTS) {
    lassign [split $slot :] index place
    dict set slot_of $index $place
}
set region_area [dict create BAND1 0.0 BAND2 0.0 BAND3 0.0 WEST 0.0 EAST 0.0 OTHER 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set region [region_of $name]
    if {$region eq ""} {
        dict for {index prefix} $bank_prefix {
            if {[string first $prefix $name] == 0} {
                if {$index == $history} {
                    set region WEST
                } else {
                    set tier [string index [dict get $slot_of $index] 1]
                    set region BAND[expr {($tier + 1) / 2}]
                }
                break
            }
        }
    }
    if {$region eq ""} {
        set region OTHER
    }
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}
dict for {region area} $region_area {
    puts [format "floorplan: %-5s units %10.0f um2" $region $area]
}

# Size the bands
set gap $::env(TIER_GAP)
set halo $::env(MACRO_HALO)
set free_height [expr {$core_height - 6 * $macro_height - 2 * $gap}]
set band_total [expr {[dict get $region_area BAND1] + [dict get $region_area BAND2] + [dict get $region_area BAND3]}]
set least_band [expr {2 * $halo + 20 * $row_height}]
foreach band {1 2 3} estimate $::env(BAND_ESTIMATES) {
    if {$band_total > 0} {
        set height [expr {$free_height * [dict get $region_area BAND$band] / $band_total}]
    } else {
        set height $estimate
    }
    set band_height($band) [expr {max($least_band, $height)}]
}
# Band 1 carries the buses of six banks and the crossbar's south stage; at the height that its own
# units ask for, its rows overflowed horizontally in global route, so it keeps a floor of its own.
set band_height(1) [expr {max($band_height(1), $::env(BAND1_LEAST))}]
set scale [expr {($free_height - $band_height(1)) / ($band_height(2) + $band_height(3))}]
foreach band {1 2 3} {
    if {$band > 1} {
        set band_height($band) [expr {$band_height($band) * $scale}]
    }
    puts [format "floorplan: band %d is %.2f um high (plan's first estimate %s um)" $band $band_height($band) \
        [lindex $::env(BAND_ESTIMATES) [expr {$band - 1}]]]
}

# Place the tiers
set core_x $margin_x
set core_y $margin_y
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
set column_x(A) [snap [expr {$core_x + $west}] 0 $site_width]
set column_x(B) [snap [expr {$core_x + $west + $macro_width + $channel}] 0 $site_width]
set column_x(C) [snap [expr {$core_x + $west + 2 * ($macro_width + $channel)}] 0 $site_width]
set top [expr {$core_y + $core_height}]
set tier_y(1) $core_y
set tier_y(2) [expr {$tier_y(1) + $macro_height + $band_height(1)}]
set tier_y(3) [expr {$tier_y(2) + $macro_height + $gap}]
set tier_y(4) [expr {$tier_y(3) + $macro_height + $band_height(2)}]
set tier_y(5) [expr {$tier_y(4) + $macro_height + $gap}]
foreach tier {2 3 4 5} {
    set tier_y($tier) [snap $tier_y($tier) $core_y $row_height]
}
# Raise a tier by horizontal track pitches where the snap left less than WELL_GAP below it. The SRAMs'
# n-wells reach their edges, and a narrower gap breaks the kit's n-well spacing rule (NW.b1, 1.8 um).
# A raise of less than a row keeps the rows that the halo leaves free, and so the placement's region.
foreach tier {3 5} {
    set least [expr {$tier_y([expr {$tier - 1}]) + $macro_height + $::env(WELL_GAP)}]
    while {$tier_y($tier) < $least - 1e-6} {
        set tier_y($tier) [expr {$tier_y($tier) + $track_pitch}]
    }
    puts [format "floorplan: tier %d is %.2f um above tier %d" $tier \
        [expr {$tier_y($tier) - $tier_y([expr {$tier - 1}]) - $macro_height}] [expr {$tier - 1}]]
}
foreach slot $::env(MACRO_SLOTS) {
    lassign [split $slot :] index place
    set column [string index $place 0]
    set tier [string index $place 1]
    set inst [dict get $bank_inst $index]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$tier == 6} {
        set y [snap [expr {$top - $height}] $core_y $row_height]
    } else {
        set y $tier_y($tier)
    }
    # Turn odd tiers over so that their pins, on the macro's south edge, face north.
    set orient [expr {$tier % 2 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation $orient -exact
    puts [format "floorplan: bank %2d at %s, (%.2f, %.2f) %s" $index $place $column_x($column) $y $orient]
}

# Place the reference history
# R90 puts the macro's pin edge on the east, facing the west strip's logic.
set band2_low [expr {$tier_y(3) + $macro_height}]
set band2_high $tier_y(4)
set inst [dict get $bank_inst $history]
set history_height [expr {double([[$inst getMaster] getWidth]) / $dbu}]
set y [snap [expr {($band2_low + $band2_high - $history_height) / 2}] $core_y $row_height]

# Centre its pin column on a vertical track
# Turned, its pins form one Metal2 column 0.26 um wide on the east edge. At the core's edge the
# first Metal2 track ran 0.16 um east of the pins, inside the 0.21 um spacing, and the jogs of
# two pins 0.51 um apart on it ended 0.20 um apart. On a track through the column every pin is
# entered on that track.
set master [$inst getMaster]
set columns {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin $mterm
    set box [$mterm getBBox]
    lappend columns [expr {[$master getHeight] - ([$box yMin] + [$box yMax]) / 2}]
}
set columns [lsort -unique $columns]
if {[llength $columns] != 1} {
    error "bank $history has its signal pins in [llength $columns] columns"
}
set offset [lindex $columns 0]
set pin_layer [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] getTechLayer]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set column [expr {round($core_x * $dbu) + $offset}]
set track [lindex $tracks [expr {[lsearch -integer -sorted -bisect $tracks [expr {$column - 1}]] + 1}]]
set x [expr {double($track - $offset) / $dbu}]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R90 -exact
puts [format "floorplan: bank %2d in the west strip, (%.2f, %.2f) R90, pins on the %s track at %.2f" \
    $history $x $y [$pin_layer getName] [expr {$track / double($dbu)}]]

# Keep cells off the macros
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
        [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channels beside the stacked tiers for wires
# Beside tiers 2 and 3 and tiers 4 and 5 the channels are the only way between the bands. Cells
# placed there took the tracks of the bus wires, and global route overflowed along them.
set channel_blockages 0
foreach {low high} [list $tier_y(2) [expr {$tier_y(3) + $macro_height}] $tier_y(4) [expr {$tier_y(5) + $macro_height}]] {
    foreach {left right} [list A B B C] {
        set x1 [expr {$column_x($left) + $macro_width + $halo}]
        set x2 [expr {$column_x($right) - $halo}]
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($high * $dbu)}]
        incr channel_blockages
    }
}
puts "floorplan: $channel_blockages channel segments kept free of cells"

# Report the bands
set band_low(1) [expr {$tier_y(1) + $macro_height}]
set band_high(1) $tier_y(2)
set band_low(2) $band2_low
set band_high(2) $band2_high
set band_low(3) [expr {$tier_y(5) + $macro_height}]
set band_high(3) [snap [expr {$top - $macro_height}] $core_y $row_height]
foreach band {1 2 3} {
    set free [expr {$core_width * ($band_high($band) - $band_low($band) - 2 * $halo)}]
    puts [format "floorplan: band %d from y %.2f to %.2f, units at %.1f%% of its rows" $band \
        $band_low($band) $band_high($band) [expr {100 * [dict get $region_area BAND$band] / $free}]]
}

# Place pins
set layer_h $::env(PIN_LAYER_H)
set layer_v $::env(PIN_LAYER_V)
set corner [expr {$margin_y + 60}]
set_io_pin_constraint -pin_names {clk rst_n clock_phase} -region left:$margin_y-$corner
set_io_pin_constraint -pin_names [get_ports sample_*] -region left:[expr {$corner + 20}]-[expr {$die_height - $margin_y}]
set_io_pin_constraint -pin_names [get_ports antinoise_*] -region right:*
set_io_pin_constraint -pin_names [get_ports axi_*] -region top:*
set_io_pin_constraint -pin_names [concat [get_ports tap_*] [get_ports scan_*]] -region bottom:*

# Keep pins off the edges that macros face
# Each signal pin gets a buffer or tie cell in the core row nearest to it, so a pin in front of a
# macro would leave its net the macro's depth long.
set excluded {}
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    set near [expr {round(($halo + 2 * $row_height) * $dbu)}]
    set x1 [expr {double([$box xMin] - $pad) / $dbu}]
    set x2 [expr {double([$box xMax] + $pad) / $dbu}]
    set y1 [expr {double([$box yMin] - $pad) / $dbu}]
    set y2 [expr {double([$box yMax] + $pad) / $dbu}]
    if {[$box yMin] - [$core_box yMin] < $near} {
        lappend excluded -exclude bottom:$x1-$x2
    }
    if {[$core_box yMax] - [$box yMax] < $near} {
        lappend excluded -exclude top:$x1-$x2
    }
    if {[$box xMin] - [$core_box xMin] < $near} {
        lappend excluded -exclude left:$y1-$y2
    }
    if {[$core_box xMax] - [$box xMax] < $near} {
        lappend excluded -exclude right:$y1-$y2
    }
}
puts "floorplan: [expr {[llength $excluded] / 2}] edge spans in front of macros kept free of pins"
place_pins -hor_layers $layer_h -ver_layers $layer_v -corner_avoidance 20 {*}$excluded

# Save
set_routing_layers -signal $::env(SIGNAL_LAYERS)
file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "floorplan: written to $::env(STAGE_DIR)"
