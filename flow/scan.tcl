# Scan flops

source flow/libraries.tcl
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_enable] getNet]
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Find a high tie for flops whose reset input is open
set tie_high ""
proc tie_high_net {} {
    if {$::tie_high eq ""} {
        set cell [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] scan_tie]
        set ::tie_high [odb::dbNet_create $::block scan_tie_high_net]
        [$cell findITerm L_HI] connect $::tie_high
    }
    return $::tie_high
}

# Swap the flops of clk
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $plain_flops} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "tap_tck"} {
        incr kept
        continue
    }
    if {$port ne "clk"} {
        error "flop [$inst getName] is clocked from '$port', neither clk nor tap_tck"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $nets RESET_B]} {
        [$scan_flop findITerm RESET_B] connect [tie_high_net]
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops of clk swapped for $::env(SCAN_FLOP), $kept flops of tap_tck kept"
if {$swapped == 0} {
    error "no flop of clk found"
}

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "scan: written to $::env(STAGE_DIR)"
