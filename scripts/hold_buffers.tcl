# Hold-buffer area and repaired SRAM inputs

# Check the inputs
foreach name {DEF LEFS} {
    if {![info exists ::env(HOLD_$name)] || $::env(HOLD_$name) eq ""} {
        error "hold: HOLD_$name is not set"
    }
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set prefix [setting HOLD_PREFIX hold]
set limit_pct [setting HOLD_LIMIT_PCT 2.0]
set sram_pins [setting HOLD_SRAM_PINS {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}]
set report [setting HOLD_REPORT ""]
foreach file [concat $::env(HOLD_LEFS) $::env(HOLD_DEF)] {
    if {![file readable $file]} {
        error "hold: cannot read $file"
    }
}

# Read the layout
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold: read [llength [$block getInsts]] instances of $::env(HOLD_DEF)"

# Sum the areas
# The repair step names its buffers with a prefix and a serial number. Delay cells outside that
# pattern are counted apart, so that a change of naming shows instead of reading as no repair.
set pattern "^${prefix}\[0-9\]+\$"
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_masters [dict create]
set stray_delays 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        lappend macros $inst
        continue
    }
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    } elseif {[string match *dlygate* [$master getName]]} {
        incr stray_delays
    }
}
if {$cells == 0} {
    error "hold: the layout has no standard cells"
}
set holds [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts "hold: $cells standard cells of [format %.0f $cell_area] um2, fill and decap left out"
puts "hold: $holds buffers named $prefix<n> of [format %.0f $hold_area] um2"
dict for {master count} $hold_masters {
    puts [format "hold:   %6d %s" $count $master]
}
if {$stray_delays > 0} {
    puts "hold: $stray_delays delay cells not named $prefix<n>"
}
if {$holds == 0 && $stray_delays > 0} {
    error "hold: delay cells are placed but none is named $prefix<n>; the hold buffers cannot be told apart"
}

# Trace each functional SRAM input back to its register
# A pin counts as repaired when a hold buffer stands anywhere on the buffer chain in front of it.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc buffer_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return ""
    }
    return [lindex $inputs 0]
}
set sram_inputs 0
set unconnected {}
set repaired_pins {}
set repaired_nets [dict create]
set sram_holds [dict create]
set groups [dict create]
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        set functional 0
        foreach glob $sram_pins {
            if {[string match $glob $pin]} {
                set functional 1
            }
        }
        if {!$functional} {
            continue
        }
        incr sram_inputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[$macro getName]/$pin"
            continue
        }
        set first [$net getName]
        set found 0
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set source [driver $net]
            if {$source eq ""} {
                break
            }
            set inst [$source getInst]
            if {[regexp $pattern [$inst getName]]} {
                set found 1
                dict set sram_holds [$inst getName] [$inst getMaster]
            }
            set input [buffer_input $inst]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
        if {$found} {
            lappend repaired_pins "[$macro getName]/$pin"
            dict set repaired_nets $first 1
            regsub {\[.*} $pin "" group
            dict incr groups $group
        }
    }
}
if {[llength $macros] == 0 || $sram_inputs == 0} {
    error "hold: found [llength $macros] macros and $sram_inputs functional SRAM inputs matching $sram_pins"
}
set sram_hold_area 0.0
dict for {name master} $sram_holds {
    set sram_hold_area [expr {$sram_hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "hold: [llength $macros] macros with $sram_inputs functional inputs ($sram_pins)"
if {[llength $unconnected] > 0} {
    puts "hold: [llength $unconnected] of them unconnected, such as [lindex $unconnected 0]"
}
puts "hold: [dict size $repaired_nets] SRAM input nets ([llength $repaired_pins] pins) behind a hold buffer"
dict for {group count} $groups {
    puts [format "hold:   %6d %s" $count $group]
}
puts "hold: [dict size $sram_holds] hold buffers of [format %.0f $sram_hold_area] um2 stand in front of SRAM inputs"

# Write the repaired pins
if {$report ne ""} {
    set file [open $report w]
    foreach pin [lsort $repaired_pins] {
        puts $file $pin
    }
    close $file
    puts "hold: repaired SRAM pins listed in $report"
}

# Judge the area
set share [expr {100.0 * $hold_area / $cell_area}]
set budget [expr {$limit_pct / 100.0 * $cell_area}]
set verdict [expr {$share <= $limit_pct ? "ok" : "FAIL"}]
puts [format "hold: %s hold buffers take %.3f%% of the cell area (%.0f of %.0f um2 allowed at %.1f%%)" \
    $verdict $share $hold_area $budget $limit_pct]
if {$verdict ne "ok"} {
    exit 1
}
puts "hold: passed"
