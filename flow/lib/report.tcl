# Stage reports

proc write_report {file script} {
    with_output_to_variable text { uplevel 1 $script }
    set fh [open $::stage_out/reports/$file w]
    puts -nonewline $fh $text
    close $fh
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    list core_um2 $core_area cell_um2 $cells macro_um2 $macros \
        utilization_pct [expr {100.0 * ($cells + $macros) / $core_area}]
}

# Slack, area and checks of the stage, slow corner for setup, fast for hold
proc stage_reports {} {
    set summary [core_utilization]
    dict set summary setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]
    dict set summary setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]
    dict set summary hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]
    write_report setup.rpt {
        report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
    }
    write_report hold.rpt { report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 }
    write_report ends.rpt { report_checks -path_delay max -corner slow -group_path_count 200 -format end }
    write_report electrical.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    write_report area.rpt { report_design_area }
    set fh [open $::stage_out/summary.txt w]
    dict for {key value} $summary {
        if {[string is double -strict $value]} { set value [format %.3f $value] }
        puts $fh "$key $value"
        puts "stage: $key $value"
    }
    close $fh
}
