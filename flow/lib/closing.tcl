# Clock, routing and ECO helpers

# Arrival of a rising clock edge at a pin, midway between early and late
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_full_name $pin] }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

# Latency and spread of the register clock pins at each corner, as sign-off measures them
proc clock_tree_figures {clock} {
    set figures {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [lsort -real [dict values $pins]]
        set mean [::clock_arrival::mean $pins]
        dict set figures clock_latency_${corner}_ns [format %.3f $mean]
        dict set figures clock_latency_max_${corner}_ns [format %.3f [lindex $times end]]
        dict set figures clock_skew_${corner}_ns [format %.3f [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    return $figures
}

# Macro clock pins that come less than lead before the registers' mean, at any corner
proc late_macro_clock_pins {clock lead} {
    set registers [::clock_arrival::sinks $clock]
    set late {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_clock]} continue
            dict for {corner pins} $registers {
                set at [clock_pin_arrival $pin $corner]
                if {$at ne {} && $at - [::clock_arrival::mean $pins] > -$lead} {
                    lappend late [get_full_name $pin]
                    break
                }
            }
        }
    }
    return $late
}

# Take out the buffer that drives a macro clock pin alone, so that the pin hangs one level up
proc lift_macro_clock_pins {pins} {
    set buffers {}
    foreach name $pins {
        set iterm [[ord::get_db_block] findITerm $name]
        set net [$iterm getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $::clock_buffers} {
                lappend buffers [[$other getInst] getName]
            }
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "clock: lifted [llength $buffers] of [llength $pins] macro clock pins one level up the tree"
    return [llength $buffers]
}

# Macro clock pins may come early by up to early_limit, never after the registers' mean
# Clock pins that the clock does not reach, such as tied test clocks, are left out.
proc check_macro_clock_pins {clock early_limit report} {
    set registers [::clock_arrival::sinks $clock]
    set lines {}
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {![get_property $pin is_clock]} continue
            dict for {corner pins} $registers {
                set at [clock_pin_arrival $pin $corner]
                if {$at eq {}} continue
                set offset [expr {$at - [::clock_arrival::mean $pins]}]
                lappend lines [format "%-5s %-32s %7.3f ns, %+7.3f ns from the registers' mean" \
                    $corner [get_full_name $pin] $at $offset]
                if {$offset > 0.0 || $offset < -$early_limit} {
                    flow_fail [format "%s reaches %s %+.3f ns from the registers at %s" \
                        $clock [get_full_name $pin] $offset $corner]
                }
                set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
            }
        }
    }
    if {![llength $lines]} { flow_fail "$clock reaches no macro clock pin" }
    set fh [open $report w]
    puts $fh [join $lines \n]
    close $fh
    puts [format "check: macro clock pins within %.3f ns early of the registers, worst %+.3f" $early_limit $worst]
    return $worst
}

# Hold buffers by name, and their share of the cell area
proc hold_cell_figures {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        set total [expr {$total + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            incr count
            set area [expr {$area + $cell_area}]
        }
    }
    list hold_cells $count hold_area_um2 [format %.1f $area] \
        hold_area_pct [format %.2f [expr {100.0 * $area / $total}]]
}

# Add figures to the stage's summary and print them
proc add_summary {figures} {
    set fh [open $::stage_out/summary.txt a]
    dict for {key value} $figures {
        puts $fh "$key $value"
        puts "stage: $key $value"
    }
    close $fh
}

# Slack at each corner on its own
proc corner_slacks {} {
    set figures {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {side name} {max setup min hold} {
            dict set figures ${name}_wns_${corner}_ns [sta::format_time [sta::worst_slack_scene $scene $side] 3]
            dict set figures ${name}_tns_${corner}_ns \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]
        }
    }
    return $figures
}

# Put a diode beside the first load of every input port
proc guard_input_ports {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "guard_input_ports: no cell $master_name" }
    set diodes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        set load [[lindex [$net getITerms] 0] getInst]
        set name port_diode_[llength $diodes]
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$load getLocation]
        $diode setPlacementStatus PLACED
        lappend diodes $name
    }
    puts "guard: [llength $diodes] input ports guarded by $master_name"
    return $diodes
}

# Markers in a report of the router's checker
# A report that holds text but no marker the parser knows counts as one, so a new format cannot pass.
proc routing_markers {report} {
    set fh [open $report]
    set text [read $fh]
    close $fh
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} { set count 1 }
    return $count
}

# Read an SDC whose set_driving_cell leaves out the clock ports
# A timing model counts the clock port's driving cell into every arc from the clock.
proc read_constraints_without_clock_drive {sdc {reader read_constraints}} {
    rename ::set_driving_cell ::set_driving_cell_everywhere
    proc ::set_driving_cell {args} {
        set sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $sources} { lappend ports $port }
        }
        ::set_driving_cell_everywhere {*}[lrange $args 0 end-1] $ports
    }
    try {
        $reader $sdc
    } finally {
        rename ::set_driving_cell {}
        rename ::set_driving_cell_everywhere ::set_driving_cell
    }
}

# Every signal input of an abstract that leads to a gate also states a diode
# Inputs that the logic leaves unread show neither area.
proc check_abstract_antennas {lef} {
    set fh [open $lef]
    set text [read $fh]
    close $fh
    set bare {}
    set guarded 0
    set unread 0
    foreach {whole name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
        if {![regexp {DIRECTION INPUT} $body] || ![regexp {USE SIGNAL} $body]} continue
        set gate [regexp {ANTENNAGATEAREA} $body]
        set diode [regexp {ANTENNADIFFAREA} $body]
        if {$gate && $diode} {
            incr guarded
        } elseif {$gate} {
            lappend bare $name
        } else {
            incr unread
        }
    }
    if {!$guarded} { flow_fail "[file tail $lef] has no guarded signal inputs" }
    if {[llength $bare]} {
        flow_fail "[llength $bare] inputs of [file tail $lef] lead to gates with no diode, such as [lrange $bare 0 4]"
    }
    puts "check: $guarded inputs of [file tail $lef] state gate and diode areas, $unread lead nowhere"
}

# Master, place and orientation of every cell, for an ECO's comparison
proc eco_cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Pins of every signal net
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets that gained or lost pins, or touch a cell that moved or changed
proc eco_changed_nets {places pins} {
    set now [eco_cell_places]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        set moved [expr {![dict exists $pins $name] || [dict get $pins $name] ne [lsort $names]}]
        foreach iterm [$net getITerms] {
            if {$moved} break
            set inst [[$iterm getInst] getName]
            if {![dict exists $places $inst] || [dict get $places $inst] ne [dict get $now $inst]} { set moved 1 }
        }
        if {$moved} { lappend changed $net }
    }
    return $changed
}

# Cell input pins that miss hold at a corner, worst first
proc failing_hold_pins {corner limit} {
    with_output_to_variable text {
        report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count $limit -format end
    }
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [lindex $line 0]
        if {[string first / $pin] >= 0 && $pin ni $pins} { lappend pins $pin }
    }
    return [lrange $pins 0 [expr {$limit - 1}]]
}

# Registers that the named data ports reach through logic, or that reach them
proc port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port_registers: no port or net $name" }
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets] && [dict size $seen] < 20000} {
            set nets [lassign $nets net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set input [expr {[$bterm getIoType] eq "INPUT"}]
                if {$input == [$iterm isOutputSignal]} continue
                if {[string match *dfrbp* [[$inst getMaster] getName]]} {
                    if {!$input || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach next [$inst getITerms] {
                    if {[$next getNet] ne "NULL" && [$next isOutputSignal] == $input
                        && [$next getSigType] eq "SIGNAL"} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    dict keys $found
}

# Data ports of the design, without its clock, reset, test and scan ports
proc data_ports {} {
    set names {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in\[.*|scan_out\[.*)$} $name]} {
            lappend names $name
        }
    }
    return $names
}

# Delay the clock of port registers that come early, toward the registers' mean at the slow corner
# Each round puts one delay buffer ahead of the early registers of each leaf net.
proc balance_port_registers {clock lead cell rounds parasitics} {
    set registers [port_registers [data_ports]]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics $parasitics
        set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] slow]]
        set early {}
        foreach name $registers {
            set pin [get_pins $name/CLK]
            set at [clock_pin_arrival $pin slow]
            if {$at ne {} && $at < $mean - $lead} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        puts "balance: round $round, [llength $registers] port registers, mean [format %.3f $mean],\
            [llength [concat {*}[dict values $early]]] of them more than $lead ns early on [dict size $early] nets"
        if {![dict size $early]} break
        set k 0
        dict for {net pins} $early {
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name port_clock_delay_${round}_$k -net_name port_clock_delay_${round}_${k}_out
            incr k
            incr added
        }
    }
    return [list port_clock_delays $added]
}
