# Slack through the slice ports in flat timing

source [file join [file dirname [info script]] flat_design.tcl]

set group_file $::env(FLAT_PORT_GROUPS)
set side [dict get {slow max fast min} $corner]

proc ports_fail {what} {
    puts stderr "PORTS-FAIL: $what"
    exit 1
}

# Check the inputs
puts "ports: $mode mode at the $corner corner, [dict get {max setup min hold} $side] slack"
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
    $sdc $group_file]
foreach file $inputs {
    if {![file readable $file]} { ports_fail "cannot read $file" }
}

# Read the port groups
set groups {}
set fh [open $group_file]
foreach line [split [read $fh] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 2} { ports_fail "$group_file: a group needs a name and at least one port: $line" }
    dict set groups [lindex $line 0] [lrange $line 1 end]
}
close $fh
if {![dict size $groups]} { ports_fail "$group_file holds no group" }

# Load one corner, both netlists and their parasitics
load_flat_design

# Read the mode's constraints after the tree
set ::clock_tree_built 1
with_output_to_variable text { read_sdc $sdc }
puts -nonewline $text
foreach warning [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text] { ports_fail "[file tail $sdc]: $warning" }
set_propagated_clock [all_clocks]

# Sort every slice pin into its group and direction
# A pattern that finds no pin on a slice fails, and so does a port that no group holds.
set members {}
foreach slice $slices {
    set owner {}
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            set found [get_pins -quiet $slice/$pattern]
            if {![llength $found]} { ports_fail "group $group: no pin matches $slice/$pattern" }
            foreach pin $found {
                set name [get_full_name $pin]
                if {[dict exists $owner $name]} {
                    ports_fail "$name is in both [dict get $owner $name] and $group"
                }
                dict set owner $name $group
                dict lappend members [list $group [get_property $pin direction] $slice] $pin
            }
        }
    }
    foreach pin [get_pins $slice/*] {
        if {![dict exists $owner [get_full_name $pin]]} { ports_fail "[get_full_name $pin] is in no group" }
    }
}
puts "ports: [dict size $groups] groups, [llength [concat {*}[dict values $members]]] slice pins"

# Worst constrained path through any of the pins
proc worst_path {pins side} {
    set worst {}
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# What the top does with a slice pin: tied, open or live
# Antenna diodes on the top's net are no loads.
proc pin_use {pin} {
    set direction [get_property $pin direction]
    set drivers {}
    set loads {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_full_name $other] eq [get_full_name $pin]} continue
        if {![get_property $other is_hierarchical]} {
            if {[string match *antenna* [get_property [get_cells -of_objects $other] ref_name]]} continue
        }
        if {[get_property $other direction] eq "output"} { lappend drivers $other } else { lappend loads $other }
    }
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {$direction eq "output"} { return [expr {[llength $loads] || [llength $ports] ? "live" : "open"}] }
    if {[llength $ports]} { return live }
    if {![llength $drivers]} { return open }
    set driver [lindex $drivers 0]
    if {![get_property $driver is_hierarchical] && [sta::pin_sim_logic_value $driver] in {0 1}} { return tied }
    return live
}

# Rising clock arrival at a pin, early and late
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 [get_full_name $pin] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        ports_fail "no rising clock reaches [get_full_name $pin]"
    }
    list $early $late
}

# Cells that take the clock inside a slice
proc clock_entry {slice port} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$port]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        lappend pins $pin
    }
    if {![llength $pins]} { ports_fail "no cell of $slice takes $port" }
    return $pins
}

# Slack through each group, or the clock's arrival at the slice
set lines {}
set worst {}
dict for {key pins} $members {
    lassign $key group direction slice
    if {$group eq "clk"} {
        set early {}
        set late {}
        set port [string range [get_full_name [lindex $pins 0]] [string length $slice/] end]
        foreach pin [clock_entry $slice $port] {
            lassign [clock_arrival $pin] at_early at_late
            lappend early $at_early
            lappend late $at_late
        }
        lappend lines [format "clock %s %s %s %.3f %.3f" $group $direction $slice \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        continue
    }
    set path [worst_path $pins $side]
    if {$path eq {}} {
        set uses [lsort -unique [lmap pin $pins { string map {live untimed} [pin_use $pin] }]]
        lappend lines "none $group $direction $slice [join $uses /]"
        if {![dict exists $worst $group,$direction]} { dict set worst $group,$direction [list none $slice [join $uses /]] }
        continue
    }
    lassign $path slack from to
    lappend lines [format "path %s %s %s %.3f %s %s" $group $direction $slice $slack $from $to]
    set known [expr {[dict exists $worst $group,$direction] ? [dict get $worst $group,$direction] : {}}]
    if {$known eq {} || [lindex $known 0] eq "none" || $slack < [lindex $known 0]} {
        dict set worst $group,$direction [list [format %.3f $slack] $slice $from $to]
    }
}

# Worst over the four slices, and over the whole design for comparison
lappend lines [format "design %.3f" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] group direction
    lappend lines "worst $group $direction [join [dict get $worst $key]]"
    puts "ports: worst $group $direction [join [dict get $worst $key]]"
}
set fh [open $out/${mode}_$corner.txt w]
puts $fh [join $lines \n]
close $fh
puts "ports: $mode $corner written to $out/${mode}_$corner.txt"
