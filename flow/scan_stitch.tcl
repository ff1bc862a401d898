# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

load_stage global_place

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Trace each clock pin to its clock port
# Clock gates, buffers and the scan clock muxes are passed. At a mux the
# functional clock is taken, because scan_clk feeds both trees.
proc clock_root {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set select [$driver findITerm S]
        if {$select ne "NULL"} {
            set roots {}
            foreach pin {A0 A1} {
                lassign [clock_root [[$driver findITerm $pin] getNet]] root flips
                if {$root ne "" && $root ne $::SCAN_CLOCK_PORT} {
                    lappend roots $root
                }
            }
            if {[llength $roots] != 1} {
                break
            }
            return [list [lindex $roots 0] [expr {$inversions + $flips}]]
        }
        set inputs [signal_pins $driver input]
        if {[llength $inputs] != 1} {
            break
        }
        if {[is_repeater $driver] && ![is_buffer $driver]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $inversions]
}

# Collect the scan flops by clock tree
set trees [dict create]
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        stage_fail "scan flop [$inst getName] has no rising-edge clock pin"
    }
    lassign [clock_root [$clock getNet]] root inversions
    if {$root eq "" || $inversions % 2 != 0} {
        stage_fail "scan flop [$inst getName] has no rising-edge clock from a clock port"
    }
    set box [$inst getBBox]
    dict lappend trees $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {root flops} $trees {
    puts "scan: [llength $flops] flops on $root"
}
if {![dict exists $trees $SCAN_CLOCK_CHAIN]} {
    stage_fail "no scan flop on $SCAN_CLOCK_CHAIN"
}
set main_trees [lsearch -all -inline -not [dict keys $trees] $SCAN_CLOCK_CHAIN]
if {[llength $main_trees] != 1} {
    stage_fail "expected one other clock tree, found: $main_trees"
}

# Order flops in a U through a strip
# The chain climbs the west half in rows and returns down the east half,
# so both ends lie at the south edge, near the scan pins.
proc serpentine {flops rising} {
    set band [dbu $::SCAN_ROW_BAND]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$rising} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}
proc u_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
        [serpentine [lrange $flops $half end] 0]]
}

# Split the core tree into strips of equal length
set chains [list [u_order [dict get $trees $SCAN_CLOCK_CHAIN]]]
set core_flops [lsort -integer -index 1 [dict get $trees [lindex $main_trees 0]]]
set strips [expr {$SCAN_CHAINS - 1}]
set start 0
for {set strip 0} {$strip < $strips} {incr strip} {
    set end [expr {($strip + 1) * [llength $core_flops] / $strips}]
    lappend chains [u_order [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}

# Wire the chains
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [block] scan_q_[incr ::scan_nets]]
    }
    return [$q getNet]
}

# Free a scan output of its tie-off
proc is_tie {inst} {
    return [string match $::TIE_CELL [[$inst getMaster] getName]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
proc is_constant {inst} {
    while {[is_repeater $inst]} {
        set inst [net_driver [[lindex [signal_pins $inst input] 0] getNet]]
        if {$inst eq ""} {
            return 0
        }
    }
    return [is_tie $inst]
}
proc prune {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            return
        }
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $sources {
        set driver [net_driver $net]
        if {$driver ne "" && ([is_repeater $driver] || [is_tie $driver])} {
            prune $driver
        }
    }
}
proc release_port {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return
    }
    if {![is_constant $driver]} {
        stage_fail "[[lindex [$net getBTerms] 0] getName] is driven by logic, not a tie-off"
    }
    foreach iterm [signal_pins $driver output] {
        if {[$iterm getNet] eq $net} {
            $iterm disconnect
        }
    }
    prune $driver
}

set scan_nets 0
set lengths {}
set listing [open [file join $RESULTS_DIR scan_chains.txt] w]
puts $listing "# generated by flow/scan_stitch.tcl: chain, ports, clock, length, then each cell from scan input to scan output"
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set flops [lmap entry [lindex $chains $chain] {lindex $entry 0}]
    set root [expr {$chain == 0 ? $SCAN_CLOCK_CHAIN : [lindex $main_trees 0]}]
    set in_port "$SCAN_IN_PORT\[$chain\]"
    set out_port "$SCAN_OUT_PORT\[$chain\]"
    set previous [port_net $in_port]
    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $flop]
    }
    set out_net [port_net $out_port]
    release_port $out_net
    set last [lindex $flops end]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $SCAN_OUT_BUFFER] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$last getRegion] ne "NULL"} {
        [$last getRegion] addInst $buffer
    }
    puts $listing "chain $chain $in_port $out_port $root [llength $flops]"
    foreach flop $flops {
        puts $listing [plain_name $flop]
    }
    lappend lengths [llength $flops]
    puts "scan: chain $chain on $root, [llength $flops] flops"
}
close $listing

global_connect

# Check chain balance
set core_lengths [lrange $lengths 1 end]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    stage_fail "chains 1 to [expr {$SCAN_CHAINS - 1}] differ by more than one: $core_lengths"
}

save_stage scan_stitch
