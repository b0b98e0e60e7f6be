# Floorplan and pins

set ::db_block [ord::get_db_block]
set ::dbu [$::db_block getDbUnitsPerMicron]
set ::snap [expr {round($::manufacturing_grid * $::dbu)}]
proc to_dbu {value} { expr {round($value * $::dbu / $::snap) * $::snap} }

# Find the one macro whose instance name matches a pattern
proc find_macro {pattern what} {
    set found {}
    foreach inst [$::db_block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one $what, found [llength $found]"
        end_on_failures
    }
    return [lindex $found 0]
}

proc port_bits {pattern} {
    set bits {}
    foreach bterm [$::db_block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
    }
    lsort -dictionary $bits
}

proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }

# Check macros, supplies and grid, and note the floorplan's area
proc check_floorplan {} {
    check_macros
    check_supply_pins
    check_grid {VDD VSS}
    write_report floorplan.rpt { report_design_area }
    set fh [open $::stage_out/summary.txt w]
    dict for {key value} [core_utilization] { puts $fh [format "%s %.3f" $key $value] }
    close $fh
}
