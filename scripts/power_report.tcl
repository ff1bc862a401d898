# Workload power of the routed layout

set corner tt_025C_1v80
set saif_scope mdet_tb/dut
set scan_clock_port scan_clk

proc fail {message} {
    puts "power_report: $message"
    puts "power_report: FAIL"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc existing {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Take the load pins of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Take the net that a cell drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk a clock from its port
# A cell on a single chain from the port is the root, and every further
# buffer, inverter or mux is a tree cell one level below its driver. A
# clock gate, a register clock pin and a macro end the walk, and the
# registers behind a gate are marked as gated. A cell met before belongs
# to the clock that met it first.
proc walk_clock {clock port role_of_cells} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no connected port $port for clock $clock"
    }
    set queue [list [list [$bterm getNet] 0 1 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth root gated
        set queue [lrange $queue 1 end]
        set loads [net_loads $net]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {[dict exists $::clock_cells $name]} {
                continue
            }
            set master [$inst getMaster]
            set pin_type [[$iterm getMTerm] getSigType]
            if {[$master isBlock]} {
                dict set ::clock_cells $name [list $clock macro $depth 0 $gated]
            } elseif {[string match $::kit_clock_gate [$master getName]]} {
                if {$pin_type ne "CLOCK"} {
                    continue
                }
                set gclk [output_net $inst]
                set fanout [expr {$gclk eq "NULL" ? 0 : [llength [net_loads $gclk]]}]
                dict set ::clock_cells $name [list $clock gate $depth $fanout $gated]
                if {$gclk ne "NULL"} {
                    lappend queue [list $gclk $depth 0 1]
                }
            } elseif {[dict exists $::registers $name]} {
                if {$pin_type eq "CLOCK"} {
                    dict set ::clock_cells $name [list $clock register $depth 0 $gated]
                }
            } else {
                set next [output_net $inst]
                set fanout [expr {$next eq "NULL" ? 0 : [llength [net_loads $next]]}]
                if {$root && [llength $loads] == 1} {
                    dict set ::clock_cells $name [list $clock $role_of_cells 0 $fanout $gated]
                    set level 0
                    set chain 1
                } else {
                    set level [expr {$depth + 1}]
                    set role [expr {$role_of_cells eq "root" ? "tree" : $role_of_cells}]
                    dict set ::clock_cells $name [list $clock $role $level $fanout $gated]
                    set chain 0
                }
                if {$next ne "NULL"} {
                    lappend queue [list $next $level $chain $gated]
                }
            }
        }
    }
}

# Find the hierarchical cell that a top-level cell serves
# Repair and hold buffers carry no hierarchy in their names, so each is
# followed up its first input to the first cell that does, or to a port.
proc owner {inst} {
    for {set step 0} {$step < 64} {incr step} {
        set name [plain [$inst getName]]
        if {[string first . $name] >= 0} {
            return $name
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set next [$driver getInst]
                }
            }
            if {$next eq ""} {
                foreach bterm [$net getBTerms] {
                    return "port:[$bterm getName]"
                }
            }
            break
        }
        if {$next eq ""} {
            return "-"
        }
        set inst $next
    }
    return "-"
}

# Run everything under one catch, so that any stop is a failure
if {[catch {
    set views [existing [setting KIT_VIEWS build/kit/sky130hd.tcl]]
    set def [existing [setting POWER_DEF]]
    set spef [setting POWER_SPEF]
    if {![file isfile $spef]} {
        fail "missing parasitics $spef: sign-off extracts them, run its parasitics check on this layout first"
    }
    set saif [existing [setting POWER_SAIF]]
    set sdc [existing [setting POWER_SDC constraints/mdet_func.sdc]]
    set out [setting POWER_DIR]
    file mkdir $out
    foreach name {instances.tsv clock.tsv session.txt unannotated.txt unannotated_drivers.txt} {
        file delete -force [file join $out $name]
    }

    # Read the typical corner views and the layout
    source $views
    if {![string match "*$corner*" [file tail $kit_lib_typical]]} {
        fail "typical library [file tail $kit_lib_typical] is not $corner"
    }
    puts "power_report: reading [file tail $kit_lib_typical], [file tail $kit_macro_lib] and $def"
    read_liberty $kit_lib_typical
    read_liberty $kit_macro_lib
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_lef $kit_macro_lef
    read_def $def

    # Read the functional constraints with propagated clocks
    set ::clock_tree_built 1
    read_sdc $sdc
    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
        fail "no clock in $sdc"
    }
    foreach clock $clocks {
        set_propagated_clock $clock
    }

    # Annotate parasitics and check every driver
    # Drivers of nets without loads, such as spare outputs and the
    # unused read port of each macro, have no wire and are left out.
    puts "power_report: reading $spef"
    read_spef $spef
    with_output_to_variable parasitics {report_parasitic_annotation -report_unannotated}
    set sections 0
    set bare_drivers {}
    foreach line [split $parasitics \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
            incr sections
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $sections > 0} {
            set object [get_pins -quiet $name]
            if {[llength $object] == 0} {
                set object [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $object]
            if {[llength $object] != 1 || [llength $net] != 1} {
                fail "unannotated driver $name is not one pin or port on a net"
            }
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {$loads > 0} {
                lappend bare_drivers [plain $name]
            }
        } elseif {[string trim $line] ne ""} {
            fail "unparsed parasitics line: $line"
        }
    }
    if {$sections != 2} {
        fail "parasitics annotation report has $sections of 2 sections"
    }
    set handle [open [file join $out unannotated_drivers.txt] w]
    puts $handle [join $bare_drivers \n]
    close $handle
    puts "power_report: [llength $bare_drivers] drivers of loaded nets without parasitics"

    # Read the workload activity
    puts "power_report: reading $saif under $saif_scope"
    read_saif -scope $saif_scope $saif
    with_output_to_variable annotation {report_activity_annotation -report_unannotated}
    set annotated -1
    set unannotated -1
    set listed {}
    foreach line [split $annotation \n] {
        if {[regexp {^saif\s+([0-9]+)$} $line -> count]} {
            set annotated $count
        } elseif {[regexp {^unannotated\s+([0-9]+)$} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^Unannotated pins:$} $line] || [string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\s*(\S+)$} $line -> pin] && $unannotated >= 0} {
            lappend listed [plain $pin]
        } else {
            fail "unparsed annotation line: $line"
        }
    }
    if {$annotated < 0 || $unannotated < 0} {
        fail "the activity annotation report gives no saif or unannotated count"
    }
    set handle [open [file join $out unannotated.txt] w]
    puts $handle [join $listed \n]
    close $handle
    puts "power_report: $annotated pins annotated from the workload, $unannotated not"

    # Walk the clocks
    # Each clock of the constraints is walked from its port, then the scan
    # clock, which meets the clock muxes of both trees.
    set ::registers [dict create]
    foreach cell [all_registers -cells] {
        dict set ::registers [plain [get_full_name $cell]] $cell
    }
    set ::clock_cells [dict create]
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            walk_clock [get_name $clock] [get_full_name $source] root
        }
    }
    if {[[ord::get_db_block] findBTerm $scan_clock_port] ne "NULL"} {
        walk_clock $scan_clock_port $scan_clock_port scan
    }
    set handle [open [file join $out clock.tsv] w]
    puts $handle "instance\tclock\trole\tlevel\tfanout\tgated"
    dict for {name entry} $::clock_cells {
        puts $handle [join [concat [list $name] $entry] \t]
    }
    close $handle
    puts "power_report: [dict size $::clock_cells] cells on the clock networks"

    # Take the power of every cell
    set scene [sta::cmd_scene]
    set rows [dict create]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain [$inst getName]]
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] != 1} {
            fail "the timer does not know cell $name"
        }
        set master [$inst getMaster]
        set kind [$master getType]
        set power [sta::instance_power $cell $scene]
        if {[llength $power] != 4} {
            fail "no power for $name: $power"
        }
        set served [expr {[string first . $name] >= 0 || [dict exists $::clock_cells $name] || $kind ne "CORE" ? $name : [owner $inst]}]
        dict set rows $name [list [$master getName] $kind $served {*}$power]
        incr cells
    }
    puts "power_report: power of $cells cells"

    # Take the register power with the data at rest
    # The second pass keeps each register's clock pin as simulated and
    # stops every other pin of it, so the internal power left is what the
    # clock pin draws. The kit's clock pin power has no state condition,
    # so the duty of the stopped pins does not change it. The rest of the
    # register's power comes from its data, its output load and leakage.
    set data_pins {}
    set rest [dict create]
    dict for {name cell} $::registers {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend clock_pins [[$iterm getMTerm] getName]
            }
        }
        if {[llength $clock_pins] != 1} {
            fail "register $name has [llength $clock_pins] clock pins"
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni $clock_pins && [get_property $pin direction] in {input output}} {
                lappend data_pins $pin
            }
        }
        dict set rest $name $cell
    }
    set_power_activity -pins $data_pins -density 0
    dict for {name cell} $rest {
        dict set rows $name [concat [dict get $rows $name] [lindex [sta::instance_power $cell $scene] 0]]
    }
    puts "power_report: [dict size $rest] registers taken again with [llength $data_pins] data pins at rest"

    # Write the cells
    set handle [open [file join $out instances.tsv] w]
    puts $handle "instance\tmaster\ttype\tserves\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
    dict for {name row} $rows {
        if {[llength $row] == 7} {
            lappend row -
        }
        puts $handle [join [concat [list $name] $row] \t]
    }
    close $handle

    # Write the session figures
    set handle [open [file join $out session.txt] w]
    puts $handle "corner $corner"
    puts $handle "liberty [file tail $kit_lib_typical] [file tail $kit_macro_lib]"
    puts $handle "def $def"
    puts $handle "spef $spef"
    puts $handle "sdc $sdc"
    puts $handle "clocks [join [lmap clock $clocks {get_name $clock}] { }] propagated"
    puts $handle "saif $saif"
    puts $handle "annotated_pins $annotated"
    puts $handle "unannotated_pins $unannotated"
    puts $handle "unannotated_drivers [llength $bare_drivers]"
    puts $handle "cells $cells"
    puts $handle "registers_at_rest [dict size $rest]"
    close $handle
} message]} {
    fail "stopped: $message"
}
puts "power_report: session written to $out"
