# Registers at the ends of nets between levels

namespace eval hops {
    variable depth_limit 64
    variable arrivals {}
}

proc hops::level_of {inst} {
    if {[regexp {^(u_slice\d)/} [$inst getName] -> name]} { return $name }
    return top
}

# Clock pin of a sequential cell, or empty for logic
proc hops::clock_pin {inst data_pin} {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        RM_IHPSG13_* { return [$inst findITerm [string index $data_pin 0]_CLK] }
        sg13g2_*lgcp* { return [$inst findITerm CLK] }
        sg13g2_dl[hl]* { return [$inst findITerm GATE] }
        sg13g2_*df* { return [$inst findITerm CLK] }
    }
    return {}
}

# Data inputs that a register captures in functional operation
# A clock gate's enable is no register input: the gate is clocked ahead of its own registers.
proc hops::is_data_pin {inst pin} {
    switch -glob -- [[$inst getMaster] getName] {
        RM_IHPSG13_* { return [expr {![string match *_CLK $pin]}] }
        sg13g2_*lgcp* { return 0 }
        default { return [expr {$pin eq "D"}] }
    }
}

# Registers that launch onto a pin, through logic
proc hops::launching {iterm depth} {
    set inst [$iterm getInst]
    set clock [clock_pin $inst [[$iterm getMTerm] getName]]
    if {$clock ne {}} { return [list $clock] }
    if {$depth > $hops::depth_limit} { error "hops: logic deeper than $hops::depth_limit cells ahead of [$inst getName]" }
    set found {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend found {*}[launching $driver [expr {$depth + 1}]] }
        }
    }
    return $found
}

# Registers that capture from a pin, through logic
proc hops::capturing {iterm depth} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set clock [clock_pin $inst $pin]
    if {$clock ne {}} {
        return [expr {[is_data_pin $inst $pin] ? [list $clock] : {}}]
    }
    if {$depth > $hops::depth_limit} { error "hops: logic deeper than $hops::depth_limit cells behind [$inst getName]" }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend found {*}[capturing $load [expr {$depth + 1}]] }
        }
    }
    return $found
}

# Nets between levels that registers drive and capture, grouped by the levels they join
# Clock nets, tied nets, scan chains and resets have no register at one end and are left out.
proc level_hops {slices} {
    set hops {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq {}} continue
        set from [hops::level_of [$driver getInst]]
        set far {}
        foreach load $loads {
            set to [hops::level_of [$load getInst]]
            if {$to ne $from} { dict lappend far $to $load }
        }
        if {![dict size $far] || [sta::is_clock [sta::db_to_sta_pin $driver]]} continue
        set launch [lsort -unique [hops::launching $driver 0]]
        if {![llength $launch]} continue
        dict for {to ends} $far {
            set capture {}
            foreach load $ends { lappend capture {*}[hops::capturing $load 0] }
            set capture [lsort -unique $capture]
            if {![llength $capture]} continue
            dict lappend hops "$from -> $to" [$net getName] [concat $launch $capture]
        }
    }
    return $hops
}

# Clock arrival at a register's clock pin, midway between early and late, kept once found
proc register_arrival {iterm corner} {
    if {![dict exists $hops::arrivals $iterm]} {
        set at [clock_pin_arrival [sta::db_to_sta_pin $iterm] $corner]
        if {$at eq {}} { error "hops: no clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set hops::arrivals $iterm $at
    }
    dict get $hops::arrivals $iterm
}
