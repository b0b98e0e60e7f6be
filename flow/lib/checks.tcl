# Flow checks that stop a stage

proc flow_fail {what} {
    puts stderr "FLOW-FAIL: $what"
    set ::flow_failures [expr {[info exists ::flow_failures] ? $::flow_failures + 1 : 1}]
}

proc flow_failures {} {
    expr {[info exists ::flow_failures] ? $::flow_failures : 0}
}

# Read an SDC and fail on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    foreach warning $warnings { flow_fail "[file tail $sdc]: $warning" }
    puts "check: [file tail $sdc] read with [llength $warnings] warnings"
}

# Clock pins of spare cells that a tie cell holds, which the timer counts as unclocked
proc tied_spare_clock_pin {name} {
    if {![string match spare_* $name]} { return 0 }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Take the tied clock pins of spare cells out of a check_setup report, and count them
# Spare flops and gates keep their clock pins tied low until an ECO takes them, and the timer
# counts each such pin as an unclocked register.
proc set_aside_spare_clocks {text} {
    set kept {}
    set spares 0
    set unclocked {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (is|are) \d+ unclocked register} $line]} {
            set unclocked $line
            continue
        }
        if {$unclocked ne {} && [regexp {^\s+(\S+)$} $line -> pin]} {
            if {[tied_spare_clock_pin $pin]} { incr spares; continue }
            if {$unclocked ne "listed"} { lappend kept $unclocked; set unclocked listed }
            lappend kept $line
            continue
        }
        set unclocked {}
        lappend kept $line
    }
    if {$spares} { puts "check: $spares tied clock pins of spare cells set aside" }
    return [join $kept \n]
}

# Every endpoint timed and every register clocked
proc check_constrained {report} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
    set text [set_aside_spare_clocks $text]
    set fh [open $report w]; puts -nonewline $fh $text; close $fh
    set lines [lsearch -all -inline -regexp [split $text \n] {\S}]
    foreach line [lrange $lines 0 19] { puts "  $line" }
    if {[llength $lines]} {
        flow_fail "check_setup: [llength $lines] lines in [file tail $report]"
    } else {
        puts "check: every endpoint constrained, every register clocked"
    }
}

# Macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round($::manufacturing_grid * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { flow_fail "macro $name is not placed"; continue }
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid at $x $y" }
        foreach {other orect} $boxes {
            lassign $orect u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { flow_fail "macros $name and $other overlap" }
        }
        lappend boxes $name $rect
    }
    puts "check: [expr {[llength $boxes] / 2}] macros placed and legal"
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$mterm getSigType]} {
                if {$open < 10} { puts "  open supply pin [$inst getName]/[$mterm getName]" }
                incr open
            }
        }
    }
    if {$open} {
        flow_fail "$open supply pins on no supply net of their kind"
    } else {
        puts "check: every supply pin connected"
    }
}

# Every supply net one connected grid
proc check_grid {nets} {
    foreach net $nets {
        if {[catch { check_power_grid -net $net -floorplanning } message]} {
            flow_fail "power grid of $net: $message"
        } else {
            puts "check: power grid of $net connected"
        }
    }
}

proc end_on_failures {} {
    if {[flow_failures]} {
        puts stderr "FLOW-FAIL: [flow_failures] checks failed in stage $::stage"
        exit 1
    }
}
