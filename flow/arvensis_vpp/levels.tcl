# Top checks and clock trunk at the slice edges

# Slice inputs that the top ties, by the bus plan
set planned_slice_ties {
    {u_slice0/ftw_valid\[\d+\]} tielo
    {u_slice0/ftw_data\[\d+\]} tielo
    {u_slice[012]/fte_ready\[3\]} tiehi
}

# Constant that a net carries from a tie cell, through buffers and inverters, or empty
proc net_constant {net} {
    for {set invert 0} {1} {} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq {}} { return {} }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_tiehi { return [expr {1 ^ $invert}] }
            sg13g2_tielo { return [expr {0 ^ $invert}] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_* { set net [[$inst findITerm A] getNet]; set invert [expr {!$invert}] }
            default { return {} }
        }
        if {$net eq "NULL"} { return {} }
    }
}

# Slice inputs held by tie cells, with the kind of tie they amount to
# Repair may put buffers or inverters between a tie cell and its loads.
proc tied_slice_inputs {} {
    set tied {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_slice* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set value [net_constant $net]
            if {$value ne {}} {
                dict set tied [$inst getName]/[[$iterm getMTerm] getName] [expr {$value ? "tiehi" : "tielo"}]
            }
        }
    }
    return $tied
}

# Every tied slice input is one the bus plan ties, and each of those is tied the planned way
proc check_slice_ties {} {
    set tied [tied_slice_inputs]
    set planned 0
    dict for {pin kind} $tied {
        set match {}
        foreach {pattern want} $::planned_slice_ties {
            if {[regexp "^$pattern\$" $pin]} { set match $want }
        }
        if {$match eq ""} {
            flow_fail "slice input $pin is tied by $kind, which the bus plan does not ask for"
        } elseif {$match ne $kind} {
            flow_fail "slice input $pin is tied by $kind, the bus plan ties it by $match"
        } else {
            incr planned
        }
    }
    if {$planned != 102} { flow_fail "$planned slice inputs tied as planned, the bus plan ties 102" }
    puts "check: [dict size $tied] slice inputs tied, $planned of them as the bus plan ties them"
}

# Every endpoint timed and every register clocked
# The timer warns that tied inputs of a timing model may hide gates switching together (STA-3793).
# The top ties slice lanes on purpose, so that warning passes once the ties match the bus plan.
proc check_top_constrained {report} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set text [set_aside_spare_clocks $text]
    set fh [open $report w]; puts -nonewline $fh $text; close $fh
    set lines {}
    set ties_warned 0
    foreach line [split $text \n] {
        if {![regexp {\S} $line]} continue
        if {[string match {*STA-3793*} $line]} { set ties_warned 1; continue }
        lappend lines $line
    }
    if {$ties_warned} { check_slice_ties }
    foreach line [lrange $lines 0 19] { puts "  $line" }
    if {[llength $lines]} {
        flow_fail "check_setup: [llength $lines] lines in [file tail $report]"
    } else {
        puts "check: every endpoint constrained, every register clocked"
    }
}

# Clock trunk

proc trunk_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_trunk_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Place a trunk buffer on the row nearest y, centred on x, and return its output net
proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set row {}
    foreach candidate [$block getRows] {
        if {$row eq {} || abs([lindex [$candidate getOrigin] 1] - $y) < abs([lindex [$row getOrigin] 1] - $y)} {
            set row $candidate
        }
    }
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set left [expr {$x - [[$inst getMaster] getWidth] / 2}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + round(double($left - $row_x) / $site) * $site}] $row_y
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers evenly along a path of corner points, the last one at its end
proc trunk_chain {name input points step} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set left [expr {double($length) * $k / $count}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $span || $to eq [lindex $points end]} {
                set share [expr {$span ? min(1.0, $left / $span) : 0.0}]
                set x [expr {round($x0 + ($x1 - $x0) * $share)}]
                set y [expr {round($y0 + ($y1 - $y0) * $share)}]
                break
            }
            set left [expr {$left - $span}]
        }
        set net [trunk_buffer ${name}_$k $::trunk_cell $net $x $y]
    }
    return $net
}

# Slice clock tree delay from its timing view, at a corner and the slew at its clock pins
# The view gives the earliest and the latest clock pin, by input slew, without the driving cell
# that the slice's own reports count in.
proc slice_view_latency {corner kind} {
    set fh [open [dict get $::slice_libs $corner]]
    set text [read $fh]
    close $fh
    set curve [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $curve $text -> template values]
        || ![regexp [format {lu_table_template\(%s\) \{[^\}]*?index_1\("([^"]+)"\)} $template] $text -> slews]} {
        error "no ${kind}_clock_tree_path in the $corner view of the slice"
    }
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    set slew [mean [lmap name $::slices { get_property [get_pins $name/clk] slew_max }]]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    lassign [lrange $slews $i-1 $i] s0 s1
    lassign [lrange $values $i-1 $i] v0 v1
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# Mean register latency of the slice at a corner
# The view's latest register less the gap between the latest and the mean in the slice's own report.
proc slice_internal_latency {corner} {
    set fh [open $::env(SLICE_CLOCK_SUMMARY)]
    set text [read $fh]
    close $fh
    if {![regexp -line "^clock_latency_${corner}_ns (\\S+)" $text -> mean]
        || ![regexp -line "^clock_latency_max_${corner}_ns (\\S+)" $text -> latest]} {
        error "no clock latency at $corner in $::env(SLICE_CLOCK_SUMMARY)"
    }
    expr {[slice_view_latency $corner max] - ($latest - $mean)}
}

# Earliest and latest clock pin of the slice at a corner, SRAMs included
proc slice_latency_range {corner} {
    list [slice_view_latency $corner min] [slice_view_latency $corner max]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Offset of the slices' mean register latency from the top's at each corner, later positive
proc trunk_offsets {} {
    set offsets {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set top [::clock_arrival::mean $pins]
        set arrivals [lmap name $::slices { clock_pin_arrival [get_pins $name/clk] $corner }]
        set slice [expr {[mean $arrivals] + [slice_internal_latency $corner]}]
        dict set offsets slice_offset_${corner}_ns [format %.3f [expr {$slice - $top}]]
        dict set offsets slice_pin_spread_${corner}_ns \
            [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    return $offsets
}

proc worst_offset {offsets} {
    set worst 0.0
    dict for {key value} $offsets {
        if {[string match slice_offset_* $key] && abs($value) > abs($worst)} { set worst $value }
    }
    return $worst
}

# Put delay after the root on the early branch until the offsets stop falling
proc balance_trunk {} {
    set offsets [trunk_offsets]
    set worst [worst_offset $offsets]
    set lines [list "start: $offsets"]
    for {set k 0} {$k < 40} {incr k} {
        set branch [expr {[dict get $offsets slice_offset_slow_ns] > 0 ? "top" : "slices"}]
        set inst [add_trunk_delay $branch clk_trunk_delay_${branch}_$k]
        estimate_parasitics -placement
        set next [trunk_offsets]
        set next_worst [worst_offset $next]
        if {abs($next_worst) >= abs($worst)} {
            take_out_trunk_buffer $inst
            estimate_parasitics -placement
            lappend lines "stop: $inst on the $branch branch would give $next"
            break
        }
        set_dont_touch [get_cells $inst]
        set offsets $next
        set worst $next_worst
        lappend lines "$inst on the $branch branch: $offsets"
    }
    foreach line $lines { puts "clock: $line" }
    return $lines
}

# Put a delay buffer ahead of a branch's first buffer, and return its name
# insert_buffer appends a number to the name that it is given, so the buffer is found by its net.
proc add_trunk_delay {branch name} {
    set block [ord::get_db_block]
    set first [$block findInst clk_trunk_$branch]
    set box [$first getBBox]
    unset_dont_touch [get_cells clk_trunk_$branch]
    insert_buffer -buffer_cell $::trunk_delay_cell -load_pins [get_pins clk_trunk_$branch/A] \
        -location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]] \
        -buffer_name $name -net_name ${name}_out
    set_dont_touch [get_cells clk_trunk_$branch]
    set inst {}
    foreach iterm [[[$first findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set inst [[$iterm getInst] getName] }
    }
    if {![string match ${name}* $inst]} { error "add_trunk_delay: no delay buffer found ahead of clk_trunk_$branch" }
    return $inst
}

# Take a delay buffer out of the trunk again
# remove_buffers leaves buffers on clock nets alone, so the buffer's load goes back by hand.
proc take_out_trunk_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]
    odb::dbInst_destroy $inst
    foreach load $loads {
        set cell [$load getInst]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $load disconnect
        $load connect $input
        $cell setDoNotTouch $kept
    }
    odb::dbNet_destroy $output
}

# Both slow and fast offsets within the limit
proc check_trunk_balance {limit} {
    set over 0
    dict for {key value} [trunk_offsets] {
        if {[string match slice_offset_* $key] && abs($value) > $limit} {
            flow_fail [format "%s is %+.3f ns, over the %.2f ns limit" $key $value $limit]
            incr over
        }
    }
    if {!$over} { puts [format "check: slices' registers within %.2f ns of the top's at both corners" $limit] }
}

# FIFO clock pins that come less than lead before the registers' mean
proc late_fifo_clock_pins {clock lead} {
    lsearch -all -inline -glob [late_macro_clock_pins $clock $lead] u_fifo*
}

# FIFO clock pins may come early by up to early_limit, never after the registers' mean
proc check_fifo_clock_pins {clock early_limit report} {
    set registers [::clock_arrival::sinks $clock]
    set lines {}
    foreach name $::fifos {
        foreach pin [get_pins -of_objects [get_cells $name.u_macro]] {
            if {![get_property $pin is_clock]} continue
            dict for {corner pins} $registers {
                set at [clock_pin_arrival $pin $corner]
                if {$at eq {}} continue
                set offset [expr {$at - [::clock_arrival::mean $pins]}]
                lappend lines [format "%-5s %-28s %7.3f ns, %+7.3f ns from the registers' mean" \
                    $corner [get_full_name $pin] $at $offset]
                if {$offset > 0.0 || $offset < -$early_limit} {
                    flow_fail [format "%s reaches %s %+.3f ns from the registers at %s" \
                        $clock [get_full_name $pin] $offset $corner]
                }
            }
        }
    }
    if {[llength $lines] != 2 * 2 * [llength $::fifos]} { flow_fail "$clock reaches [llength $lines] FIFO clock pin arrivals, not 16" }
    set fh [open $report w]
    puts $fh [join $lines \n]
    close $fh
    puts [format "check: %d FIFO clock pin arrivals within %.3f ns early of the registers" [llength $lines] $early_limit]
}

# Insertion and skew over the registers and SRAM clock pins of both levels, as this level sees them
# A slice adds its own earliest and latest clock pin, from its latency report, to its pin's arrival.
proc both_level_clock_figures {clock} {
    set figures {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        foreach name $::fifos {
            foreach pin [get_pins -of_objects [get_cells $name.u_macro]] {
                if {[get_property $pin is_clock] && [set at [clock_pin_arrival $pin $corner]] ne {}} { lappend times $at }
            }
        }
        lassign [slice_latency_range $corner] early late
        foreach name $::slices {
            set at [clock_pin_arrival [get_pins $name/clk] $corner]
            lappend times [expr {$at + $early}] [expr {$at + $late}]
        }
        set times [lsort -real $times]
        dict set figures both_levels_insertion_${corner}_ns [format %.3f [lindex $times end]]
        dict set figures both_levels_skew_${corner}_ns [format %.3f [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    return $figures
}

# Diodes at the slice edges
# A diode beside each slice input on the top's side of its edge, and beside each top gate that a
# slice output drives. The slice's abstract states its own diodes, but the kit's deck judges a
# net by what it finds in the merged layout.
proc guard_slice_edges {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "guard_slice_edges: no cell $master_name" }
    set dbu [$block getDbUnitsPerMicron]
    set out [expr {round($::slice_channel / 2 * $dbu)}]
    set count 0
    foreach name $::slices {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gaps [list [expr {$y - [$box yMin]}] south [expr {$x - [$box xMin]}] west \
                [expr {[$box xMax] - $x}] east [expr {[$box yMax] - $y}] north]
            switch -- [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
                south { set y [expr {[$box yMin] - $out}] }
                west { set x [expr {[$box xMin] - $out}] }
                east { set x [expr {[$box xMax] + $out}] }
                north { set y [expr {[$box yMax] + $out}] }
            }
            guard_diode $master $net $x $y [incr count]
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
                lassign [$cell getLocation] x y
                guard_diode $master $net $x $y [incr count]
            }
        }
    }
    puts "guard: $count diodes at the slice edges"
    return $count
}

proc guard_diode {master net x y index} {
    set diode [odb::dbInst_create [ord::get_db_block] $master slice_edge_diode_$index]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Nets of the egress lanes, from the east edge of the last slice
proc egress_lane_nets {} {
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst [lindex $::slices end]] getITerms] {
        if {[string match fte_* [[$iterm getMTerm] getName]] && [set net [$iterm getNet]] ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Routed length of the egress lanes by layer
proc lane_layer_lengths {nets} {
    with_output_to_variable text { report_wire_length -net [get_nets $nets] -detailed_route -verbose }
    set totals {}
    foreach {whole layer length} [regexp -all -inline -line {Layer (\S+):\s+([0-9.]+)um} $text] {
        if {![dict exists $totals $layer]} { dict set totals $layer 0.0 }
        dict set totals $layer [expr {[dict get $totals $layer] + $length}]
    }
    dict for {layer length} $totals { puts [format "lanes: %-7s %9.1f um" $layer $length] }
    if {[dict exists $totals Metal5] || [dict exists $totals Metal1]} {
        flow_fail "egress lanes leave Metal2 to Metal4"
    }
    puts -nonewline $text
}

# Read an SDC and fail on any warning but the one on planned slice ties
proc read_top_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    set other [lsearch -all -inline -not -glob $warnings {*STA-3793*}]
    if {[llength $other] < [llength $warnings]} { check_slice_ties }
    foreach warning $other { flow_fail "[file tail $sdc]: $warning" }
    puts "check: [file tail $sdc] read with [llength $other] warnings"
}

# Keep repairs off the clock trees
# Repair may otherwise resize tree buffers, which would undo the balance with the slices.
proc protect_clock_trees {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                set_dont_touch [get_cells [$inst getName]]
                incr count
                break
            }
        }
    }
    puts "clock: $count tree cells kept from repair"
}

# Ports whose net meets anything but one buffer, clock ports aside
proc unbuffered_ports {} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        set cells [lsearch -all -inline -not $cells sg13g2_antennanp]
        if {[llength $cells] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} { lappend bare $net }
    }
    return $bare
}

# Put a buffer back on each port that repair left bare
# Timing repair once moved registers of rst_n onto the port net itself, beside its buffer.
proc buffer_bare_ports {} {
    set count 0
    foreach net [unbuffered_ports] {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set block [ord::get_db_block]
        set unit [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($unit)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($unit)}]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer_$count -net_name port_buffer_net_$count
        incr count
    }
    puts "ports: $count bare ports buffered again"
}

proc check_port_buffers {} {
    set bare [lmap net [unbuffered_ports] { $net getName }]
    if {[llength $bare]} {
        flow_fail "[llength $bare] ports meet logic with no buffer between, such as [lrange $bare 0 4]"
    } else {
        puts "check: every port behind a buffer"
    }
}
