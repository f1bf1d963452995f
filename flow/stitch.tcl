# Scan chains

source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set scan_flop $::env(SCAN_FLOP)
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]

# Trace a clock pin to its branch: the net at the last clock gate or port, and the edge
proc clock_branch {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [list [$net getName] $inverted]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            return [list [$net getName] $inverted]
        }
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
        set iterm [$inst findITerm A]
    }
    error "clock of [[$iterm getInst] getName] is too deep"
}

# Order points along a Hilbert curve
proc hilbert_index {x y order} {
    set index 0
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Collect the flops by branch
set die [$block getDieArea]
set order 10
set scale [expr {double(max([$die dx], [$die dy])) / (1 << $order)}]
set branches [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set key [clock_branch [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend branches $key [list $inst $x $y]
    incr flop_count
}
puts "stitch: $flop_count flops on [dict size $branches] clock branches"
if {$flop_count < $chains} {
    error "too few scan flops"
}

# Order the branches by their centres, and each branch's flops inside it
set groups {}
dict for {key flops} $branches {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
        set sx [expr {$sx + [lindex $flop 1]}]
        set sy [expr {$sy + [lindex $flop 2]}]
    }
    set n [llength $flops]
    set cx [expr {int($sx / $n / $scale)}]
    set cy [expr {int($sy / $n / $scale)}]
    set ranked {}
    foreach flop $flops {
        lassign $flop inst x y
        lappend ranked [list [hilbert_index [expr {int($x / $scale)}] [expr {int($y / $scale)}] $order] $inst]
    }
    lappend groups [list [hilbert_index $cx $cy $order] $key [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]]
}
set sequence {}
foreach group [lsort -integer -index 0 $groups] {
    lassign $group index key insts
    foreach inst $insts {
        lappend sequence [list $inst $key]
    }
}

# Find the net behind a scan input's pin buffer
proc scan_in_net {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match pin_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Find the gate in front of each scan output that reads its scan input
proc chain_end_pin {index} {
    set in_net [scan_in_net $index]
    set out_net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set frontier [list $out_net]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach input [[$iterm getInst] getITerms] {
                    if {![$input isInputSignal]} continue
                    if {[$input getNet] eq $in_net} {
                        return $input
                    }
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    error "no gate in front of scan_out\[$index\] reads scan_in\[$index\]"
}

# Tie for the latches' reset
set tie_net [$block findNet scan_tie_high_net]
if {$tie_net eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] stitch_tie]
    set tie_net [odb::dbNet_create $block stitch_tie_high_net]
    [$tie findITerm L_HI] connect $tie_net
}

# Stitch
set report [open $::env(STAGE_DIR)/chains.txt w]
puts $report "# chain position instance master clock_branch"
set latches 0
set total [llength $sequence]
set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chains}]
    set members [lrange $sequence $start [expr {$stop - 1}]]
    set start $stop
    lappend lengths [llength $members]

    set in_net [scan_in_net $chain]
    set end_pin [chain_end_pin $chain]
    set previous_net $in_net
    set previous_key ""
    set position 0
    foreach member $members {
        lassign $member inst key
        # Add a lockup latch where the chain changes branch or edge
        if {$previous_key ne "" && $key ne $previous_key} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "$chain $position [$latch getName] $::env(LOCKUP_LATCH) [lindex $previous_key 0]"
            set previous_net $latch_net
            incr latches
            incr position
        }
        [$inst findITerm SCD] connect $previous_net
        puts $report "$chain $position [$inst getName] $scan_flop [lindex $key 0]"
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_q_${chain}_$position"]
            [$inst findITerm Q] connect $previous_net
        }
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_key $key
        set previous_inst $inst
        incr position
    }
    $end_pin disconnect
    $end_pin connect $previous_net
}
close $report
global_connect
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "stitch: $chains chains of $shortest to $longest flops, $latches lockup latches"
if {$longest - $shortest > $::env(CHAIN_SPREAD)} {
    error "chain lengths differ by more than $::env(CHAIN_SPREAD)"
}

# Build trees for the high fan-out nets
# The repair alone strings buffers along a net's Steiner tree, which gave the reset and scan_enable
# 25 to 50 buffers in series. Each wide net gets a tree of buffers instead, eight loads a buffer,
# grouped along the Hilbert curve and placed at each group's centre.
set fanout 8
set wide_fanout 64
set clock_pins {CLK GATE_N A_CLK A_BIST_CLK}
set leaf_buffer [$db findMaster sg13g2_buf_4]
set trunk_buffer [$db findMaster sg13g2_buf_8]
proc build_tree {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set levels 0
    set buffers 0
    while {[llength $sinks] > $::fanout} {
        set ranked [lsort -integer -index 0 [lmap sink $sinks {
            list [hilbert_index [expr {int([lindex $sink 1] / $::scale)}] [expr {int([lindex $sink 2] / $::scale)}] $::order] $sink
        }]]
        set next {}
        for {set i 0} {$i < [llength $ranked]} {incr i $::fanout} {
            set group [lrange $ranked $i [expr {$i + $::fanout - 1}]]
            set master [expr {$levels ? $::trunk_buffer : $::leaf_buffer}]
            set name "tree_[$net getId]_${levels}_$buffers"
            set buffer [odb::dbInst_create $::block $master $name]
            set branch [odb::dbNet_create $::block ${name}_net]
            set sx 0
            set sy 0
            foreach entry $group {
                lassign [lindex $entry 1] iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sx $x
                incr sy $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $cx $cy]
            incr buffers
        }
        set sinks $next
        incr levels
    }
    return [list $levels $buffers]
}
# Join inverter pairs into the nets that feed them
# Synthesis buffered the reset at each kept module with a pair of inverters, so the reset became
# three wide nets in series and got three trees in series, 2.2 ns over its bound. The loads behind
# each pair move onto the pair's input net, and the pair goes, so that one tree serves them all.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}
set joined_pairs 0
set changed 1
while {$changed} {
    set changed 0
    set names [lmap inst [$block getInsts] {expr {[is_inverter $inst] ? [$inst getName] : [continue]}}]
    foreach name $names {
        set second [$block findInst $name]
        if {$second eq "NULL"} continue
        set middle [[$second findITerm A] getNet]
        set output [[$second findITerm Y] getNet]
        if {$middle eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
        set first_pin [driver_of $middle]
        if {$first_pin eq "" || ![is_inverter [$first_pin getInst]]} continue
        set source [[[$first_pin getInst] findITerm A] getNet]
        if {$source eq "NULL" || [$source getSigType] ni {SIGNAL RESET}} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < $fanout} continue
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
        }
        odb::dbInst_destroy $second
        odb::dbNet_destroy $output
        if {[llength [$middle getITerms]] == 1 && ![llength [$middle getBTerms]]} {
            odb::dbInst_destroy [$first_pin getInst]
            odb::dbNet_destroy $middle
        }
        incr joined_pairs
        set changed 1
    }
}
puts "stitch: $joined_pairs inverter pairs joined into the nets in front of them"

set wide {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set loads 0
    set skip 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set skip 1
            }
        } elseif {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] in $clock_pins} {
                set skip 1
            }
        }
    }
    if {!$skip && $loads > $wide_fanout} {
        lappend wide $net
    }
}
set tree_buffers 0
foreach net $wide {
    set loads [llength [$net getITerms]]
    lassign [build_tree $net] levels buffers
    incr tree_buffers $buffers
    if {$loads > 1000} {
        puts "stitch: [$net getName] with $loads pins gets $buffers buffers in $levels levels"
    }
}
puts "stitch: [llength $wide] nets of over $wide_fanout loads get $tree_buffers tree buffers"


# Repair the rest
set_max_fanout $fanout [current_design]
estimate_parasitics -placement
repair_design
set enable_net [[$block findBTerm scan_enable] getNet]
puts "stitch: scan_enable port drives [llength [$enable_net getITerms]] pins after repair"

# Save
write_db $::env(STAGE_DIR)/lapidary_fxap.odb
write_def $::env(STAGE_DIR)/lapidary_fxap.def
puts "stitch: written to $::env(STAGE_DIR)"
