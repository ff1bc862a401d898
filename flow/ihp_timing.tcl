# IHP reference timing

proc fail {message} {
    puts "ihp_timing: $message"
    puts "ihp_timing: FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    return $path
}

proc section {title} {
    puts $::channel "\n== $title"
    puts "ihp_timing: $title"
}

proc ns {value} {
    return [format %.3f $value]
}

proc cell_area {cell} {
    set name [get_property $cell ref_name]
    if {![info exists ::areas($name)]} {
        set ::areas($name) [get_property [lindex [get_lib_cells */$name] 0] area]
    }
    return $::areas($name)
}

# Worst slack of the paths that end at, or start from, some cells
proc worst_through {direction cells} {
    set ends [find_timing_paths -$direction $cells -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return none
    }
    return [ns [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
}

if {[catch {
    set views [existing [setting KIT_VIEWS]]
    set netlist [existing [setting NETLIST]]
    set report [setting REPORT]
    set mode [setting MODE]
    set sdc [existing [setting SDC_FILE]]

    # Name the corner
    source $views
    if {$kit_name ne "ihp-sg13g2"} {
        fail "$views holds the views of $kit_name, not of ihp-sg13g2"
    }
    if {![regexp {_(slow_[^_]+_[^_.]+)\.lib$} [file tail $kit_lib_slow] -> corner]} {
        fail "[file tail $kit_lib_slow] is not a slow-corner library"
    }
    if {[string match "*_${corner}.lib" [file tail $kit_macro_lib]]} {
        set macro_view "slow view, $corner"
    } else {
        set macro_view "not the $corner view"
    }

    # Read the slow corner and the netlist
    puts "ihp_timing: reading [file tail $kit_lib_slow], [file tail $kit_macro_lib] and $netlist"
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_lef $kit_macro_lef
    read_liberty $kit_lib_slow
    read_liberty $kit_macro_lib
    read_verilog $netlist
    link_design mdet

    # Read the constraints
    # The constraints pick the IHP driver cells and SRAM by mdet_kit, as the IHP synthesis does.
    # A name that matches nothing fails the run, because the timer only warns and then drops the
    # command. OpenROAD's capture of output returns an error instead of raising it, so both count.
    set mdet_kit $kit_name
    set clock_tree_built 0
    set failed [catch {with_output_to_variable sdc_log [list read_sdc $sdc]} message]
    puts -nonewline $sdc_log
    if {$failed || $message ne ""} {
        fail "$sdc stops: $message"
    }
    set misses [regexp -all -line -nocase {warning|error|not found|matches nothing|does nothing} $sdc_log]
    if {$misses} {
        fail "$misses lines of $sdc warn or match nothing"
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {![llength $clocks]} {
        fail "$sdc defines no clock"
    }
    puts "ihp_timing: $mode mode, clocks $clocks"

    file mkdir [file dirname $report]
    set channel [open $report.new w]
    puts $channel "IHP reference timing, $mode mode"
    puts $channel [format "%-16s %s" netlist $netlist]
    puts $channel [format "%-16s %s" corner $corner]
    puts $channel [format "%-16s %s" "cell library" [file tail $kit_lib_slow]]
    puts $channel [format "%-16s %s (%s)" "SRAM library" [file tail $kit_macro_lib] $macro_view]
    puts $channel [format "%-16s %s" constraints $sdc]
    puts $channel [format "%-16s %s" clocks [join $clocks {, }]]
    puts $channel [format "%-16s %s" analysis "ideal clocks, no parasitics and no wire load"]

    # Count cells, registers and area
    section Size
    set cells 0
    set macros 0
    set cell_area 0.0
    set macro_area 0.0
    foreach cell [get_cells *] {
        set area [cell_area $cell]
        if {[get_property $cell ref_name] eq $kit_macro} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set registers [llength [get_cells -quiet -filter "ref_name != $kit_macro" [all_registers -edge_triggered]]]
    set latches [llength [all_registers -level_sensitive]]
    set gates [llength [get_cells -quiet -filter "ref_name =~ $kit_clock_gate" *]]
    puts $channel [format "%-24s %12d" "standard cells" $cells]
    puts $channel [format "%-24s %12d" "SRAM macros" $macros]
    puts $channel [format "%-24s %12d" "flip-flops" $registers]
    puts $channel [format "%-24s %12d" "latches" $latches]
    puts $channel [format "%-24s %12d" "clock gates" $gates]
    puts $channel [format "%-24s %12.0f" "standard cell area um2" $cell_area]
    puts $channel [format "%-24s %12.0f" "SRAM area um2" $macro_area]
    puts $channel [format "%-24s %12.0f" "total area um2" [expr {$cell_area + $macro_area}]]
    puts "ihp_timing: $cells cells, $registers flip-flops, [format %.0f $cell_area] um2 and $macros SRAM macros"

    # List the wrapper cells
    # Slacks are the setup, recovery and gating checks into the cells and the paths out of them.
    # The clock muxes sit on the ideal clock paths, so no data path meets them.
    section "Wrapper cells"
    set wrappers [list \
        SRAM $kit_macro *.u_macro \
        "clock gate" $kit_clock_gate *.u_cell \
        "clock mux" sg13g2_mux2_* *clock_mux.u_cell \
        synchronizer sg13g2_dfrbp_* {*sync.u_stage1 *sync.u_stage2}]
    puts $channel [format "%-14s %-34s %9s %12s %10s %10s" wrapper cell instances area_um2 slack_in slack_out]
    foreach {wrapper cell_pattern name_pattern} $wrappers {
        set found [get_cells -quiet -filter "ref_name =~ $cell_pattern" $name_pattern]
        if {![llength $found]} {
            fail "no $wrapper cell $cell_pattern named [join $name_pattern { or }] in $netlist"
        }
        set names [lsort -unique [lmap cell $found { get_property $cell ref_name }]]
        set area [tcl::mathop::+ {*}[lmap cell $found { cell_area $cell }]]
        puts $channel [format "%-14s %-34s %9d %12.1f %10s %10s" $wrapper [join $names ,] [llength $found] $area \
            [worst_through to $found] [worst_through from $found]]
    }

    # Report setup slack by path group
    section Setup
    with_output_to_variable summary [list report_checks -path_delay max -group_path_count 1 -format end]
    set groups [regexp -all -inline -line {^max_delay/setup group (.+)$} $summary]
    set groups [lmap {line group} $groups { string trim $group }]

    # Take the slacks at once, because OpenROAD frees path ends at the next search.
    set worst_slacks [lmap end [find_timing_paths -path_delay max -group_path_count 1] { get_property $end slack }]
    if {![llength $groups] || [llength $groups] != [llength $worst_slacks]} {
        fail "found [llength $groups] path groups in the summary and [llength $worst_slacks] worst paths"
    }
    puts $channel [format "%-16s %12s %12s %18s" group worst_ns tns_ns failing_endpoints]
    set failing {}
    foreach group $groups worst $worst_slacks {
        set violators [find_timing_paths -path_delay max -path_group [list $group] \
            -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        if {($worst < 0) != ([llength $violators] > 0)} {
            fail "path group $group has worst slack [ns $worst] ns and [llength $violators] failing endpoints"
        }
        set tns 0.0
        foreach violator $violators {
            set tns [expr {$tns + [get_property $violator slack]}]
            dict set failing [get_full_name [get_property $violator endpoint]] 1
        }
        puts $channel [format "%-16s %12s %12s %18d" $group [ns $worst] [ns $tns] [llength $violators]]
    }
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts $channel [format "%-16s %12s %12s %18d" all [ns $wns] [ns $tns] [dict size $failing]]
    puts "ihp_timing: $mode mode, worst setup slack [ns $wns] ns, TNS [ns $tns] ns at $corner"

    # Print the worst path of each group
    section "Worst paths"
    with_output_to_variable paths [list report_checks -path_delay max -group_path_count 1 \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 3]
    if {[regexp -all {slack \((MET|VIOLATED)\)} $paths] != [llength $groups]} {
        fail "the worst paths do not match the [llength $groups] path groups:\n$paths"
    }
    puts $channel [string trim $paths]

    # List the nets of highest fan-out
    # Synthesis leaves these to the buffering of layout, which this netlist never gets. Any wire load
    # model would give these nets the most wire capacitance, so a zero here shows that none applies.
    section "High fan-out nets"
    set ranked [lsort -integer -decreasing -index 0 [lmap net [get_nets *] { list [llength [get_pins -of_objects $net]] $net }]]
    puts $channel [format "%8s %10s %10s  %-32s %s" loads pin_pf wire_pf net driver]
    foreach entry [lrange $ranked 0 7] {
        set net [lindex $entry 1]
        set name [get_full_name $net]
        with_output_to_variable text [list report_net -digits 4 [string map {[ \\[ ] \\]} $name]]
        if {![regexp -line {^\s*Pin capacitance:\s*(?:[\d.]+-)?([\d.]+)\s*$} $text -> pin_load]
                || ![regexp -line {^\s*Wire capacitance:\s*([\d.]+)\s*$} $text -> wire_load]
                || ![regexp -line {^\s*Number of loads:\s*(\d+)\s*$} $text -> loads]} {
            fail "cannot read the capacitance of net $name:\n$text"
        }
        if {$wire_load != 0} {
            fail "net $name has $wire_load pF of wire capacitance, expected none"
        }
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        set driver [join [lmap pin $drivers { format "%s (%s)" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] }] ", "]
        puts $channel [format "%8d %10.3f %10.3f  %-32s %s" $loads $pin_load $wire_load $name $driver]
    }

    close $channel
    file rename -force $report.new $report
    puts "ihp_timing: wrote $report"
} message]} {
    fail $message
}
