# Back-end stage procedures

source [file join [file dirname [info script]] common.tcl]

# Load a stage in both modes at both corners
# Repair must see hold at the fast corner, and in shift mode too, where
# both trees hang on scan_clk and the crossings between them become
# paths of one clock. Each mode has a scene at each corner, with the
# macro's only view in all of them.
set SCENES {func_slow func_fast shift_slow shift_fast}
set SLOW_SCENES {func_slow shift_slow}
set FAST_SCENES {func_fast shift_fast}

proc load_scenes {stage} {
    read_liberty $::kit_lib_slow
    read_liberty $::kit_lib_fast
    read_liberty $::kit_macro_lib
    set_dont_use $::kit_dont_use
    read_db [file join $::RESULTS_DIR $stage.odb]
    set slow [file rootname [file tail $::kit_lib_slow]]
    set fast [file rootname [file tail $::kit_lib_fast]]
    set macro [get_name [lindex [get_libs $::kit_macro*] 0]]
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [list $slow $macro]
        define_scene ${mode}_fast -mode $mode -liberty [list $fast $macro]
    }
    puts "loaded $stage in scenes [join $::SCENES {, }]"
}

# Read both modes' constraints
# A name in the constraints that matches nothing fails the stage, because
# the timer only warns and then drops the command.
proc read_mode_constraints {} {
    foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SDC_SHIFT)] {
        set failed [catch {with_output_to_variable sdc_log {read_sdc -mode $mode $sdc}} message]
        puts -nonewline $sdc_log
        if {$failed} {
            stage_fail "constraints of $mode stop: $message"
        }
        set misses [regexp -all -line {not found|matches nothing|does nothing} $sdc_log]
        if {$misses > 0} {
            stage_fail "$misses constraint names match nothing in $sdc"
        }
    }
    set_mode func
    puts "constraints read: func from $::env(SDC_FILE), shift from $::env(SDC_SHIFT)"
}

# Repair with scan_en free
# Both modes hold scan_en constant, and repair leaves a constant net
# alone, so the scan enable tree would keep the slew it had before the
# tree moved cells and the routes grew. The case is lifted in each mode
# for the repair and set again after it.
proc repair_design_scan_free {args} {
    set port [get_ports $::SCAN_ENABLE_PORT]
    dict for {mode value} $::SCAN_ENABLE_CASE {
        set_mode $mode
        unset_case_analysis $port
    }
    set_mode func
    repair_design {*}$args
    dict for {mode value} $::SCAN_ENABLE_CASE {
        set_mode $mode
        set_case_analysis $value $port
    }
    set_mode func
}

# Find the kit's RC rules
proc rc_rules {corner} {
    set rules_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$corner.calibre]
    if {![file isfile $rules_file]} {
        stage_fail "no RC rules $rules_file"
    }
    return $rules_file
}

# Tool hooks
# The stages use the commands that every OpenROAD-based tool takes. A
# tool's own ways to the same ends come from the hook file that the
# make include names, which redefines these procs. The layer values
# below gave half the wire capacitance of the extracted layout, and
# 2 ns of setup slack went with it, so a tool that can estimate from
# the slow corner's extraction rules should.
proc tool_wire_estimates {rules_file} {
    set_wire_rc -signal -layers $::WIRE_RC_SIGNAL_LAYERS
    set_wire_rc -clock -layers $::WIRE_RC_CLOCK_LAYERS
}

proc tool_tree_options {max_skew max_slew} {
    return {}
}

proc tool_route_options {} {
    return {}
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
    puts "tool hooks: $::env(PNR_HOOKS)"
}

proc set_wire_estimates {} {
    tool_wire_estimates [rc_rules max]
}

# Measure a clock pin
# Take the late rising arrival, derates included, as the insertion
# delay is judged. A pin that the clock does not reach, such as the
# tied second port of a macro, gives an empty result.
proc clock_arrival {clock pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return $late
}

# Late arrivals at every register and macro clock pin of a clock
proc register_arrivals {clock scene} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set arrival [clock_arrival $clock [get_full_name $pin] $scene]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# Record insertion delay and skew
# Latency counts from the clock port, registers and macros alike. Skew
# is the spread of the late arrivals.
proc report_clock_arrivals {stage} {
    set report [open [file join $::REPORTS_DIR $stage.clocks.rpt] w]
    foreach clock {core_clk hclk} {
        foreach scene {func_slow func_fast} {
            set arrivals [lsort -real [register_arrivals $clock $scene]]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set line [format "clock %-8s %-4s sinks %5d insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
                $clock $scene [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
                $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
            puts "$stage $line"
            puts $report $line
        }
    }
    close $report
}

# Check the constraints
# After the tree, port delays hang on a register clock pin, and the
# timer then lists input ports that drive nothing (unused AHB fields)
# as unconstrained endpoints. Those have no path and are reported
# apart. Anything else that check_setup finds in either mode fails the
# stage.
proc check_constrained {report} {
    set channel [open $report w]
    set failures ""
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable setup_log {
            check_setup -verbose
        }
        puts $channel "mode $mode\n$setup_log"
        with_output_to_variable mode_failures {
            check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
        }
        append failures $mode_failures
    }
    set_mode func
    set section ""
    set unloaded {}
    set faults {}
    foreach line [split $failures \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[string match "unconstrained endpoint*" $section] && [llength $port] == 1
                && [get_property $port direction] eq "input"
                && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            lappend unloaded $name
        } else {
            lappend faults "$section: $name"
        }
    }
    set unloaded [lsort -unique $unloaded]
    puts $channel "unloaded input ports: [llength $unloaded]"
    puts $channel [join $unloaded \n]
    close $channel
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        stage_fail "timing setup is incomplete, see $report"
    }
    puts "check_setup: no unconstrained endpoint, loop or unlinked generated clock,\
        [llength $unloaded] unloaded input ports"
}

# Timing in every scene
proc report_corners {stage} {
    report_timing $stage
    set report [open [file join $::REPORTS_DIR $stage.corners.rpt] w]
    foreach scene $::SCENES {
        set line [format "timing %s %-10s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $line
        puts $report $line
    }
    close $report
    report_check_types -violators -max_slew -max_capacitance -max_fanout \
        > [file join $::REPORTS_DIR $stage.electrical.rpt]
    report_macro_arcs [file join $::REPORTS_DIR $stage.macro_arcs.rpt]
}

# Show the macro's read arc as the library gives it and as the path times it
# The constraints derate the SRAM by 10%, and the two delays show it.
proc report_macro_arcs {report} {
    set macro [[lindex [macro_instances] 0] getName]
    set to [get_pins "$macro/dout0\\\[0\\\]"]
    report_dcalc -from [get_pins $macro/clk0] -to $to -scene func_slow -max > $report
    report_checks -through $to -scenes func_slow -format full_clock_expanded -digits 3 >> $report
}

# Legalize
# Tie cells and the smallest AND2 keep a site free on each side. Either
# one abutting certain cells breaks the kit's poly cut spacing (npc.2),
# and and2_0 beside o21ai, and3b, a32oi or clkbuf cells gave the only
# 14 markers of the first full deck run.
set NPC_PADDED_CELLS [list $TIE_CELL sky130_fd_sc_hd__and2_0]

proc legalize {} {
    adopt_region_cells
    global_connect
    set_placement_padding -masters $::NPC_PADDED_CELLS -left $::TIE_PADDING_SITES -right $::TIE_PADDING_SITES
    detailed_placement
}

# Take the via resistances of the kit
# The technology LEF that the layout reads has no via resistance, and
# the extractor then guesses one. The cuts take the values of the kit's
# nominal technology LEF at every corner, as sign-off's extraction and
# the views do. The values are set after the stage's database is saved.
proc set_kit_via_resistances {} {
    set kit_lef [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
    if {![file isfile $kit_lef]} {
        stage_fail "no technology LEF $kit_lef"
    }
    set channel [open $kit_lef]
    set text [read $channel]
    close $channel
    set cuts 0
    set layer ""
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            set type ""
        }
        regexp {^\s*TYPE (\S+) ;} $line -> type
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                stage_fail "cut layer $layer of $kit_lef is not in the layout's technology"
            }
            $tech_layer setResistance $ohms
            puts "vias: $layer $ohms ohm a cut"
            incr cuts
        }
    }
    if {$cuts == 0} {
        stage_fail "no via resistance found in $kit_lef"
    }
}

# Extract both corners
# The slow corner takes the kit's maximum RC rules and the fast corner
# its minimum, as sign-off does. Extraction drops the router's patches
# from the database, so a stage saves its database before this.
proc extract_corners {stage} {
    set_kit_via_resistances
    foreach {corner rules scenes} [list slow max $::SLOW_SCENES fast min $::FAST_SCENES] {
        set spef [file join $::RESULTS_DIR $stage.$corner.spef]
        extract_parasitics -ext_model_file [rc_rules $rules]
        write_spef $spef
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
        puts "extracted the $corner corner with $rules RC into $spef"
    }
}

# Route in detail until no antenna fault is left
# The router must add no cell of its own, since a cell beside a tie
# cell without its padding breaks a poly spacing rule. A fault that
# routing leaves gets a diode by repair_antennas, placed legally, and
# the changed nets are routed again. Returns the faults left.
proc route_details {report rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        detailed_route -output_drc $report -verbose 1 {*}[tool_route_options] \
            -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER
        set faults [check_antennas -report_file [file rootname $report].antenna.rpt]
        puts "detailed route round $round: $faults antenna faults"
        if {$faults == 0 || $round == $rounds} {
            return $faults
        }
        repair_antennas $::ANTENNA_DIODE -ratio_margin $::ANTENNA_MARGIN
        legalize
    }
}

# Count the markers in a router's report
proc marker_count {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
