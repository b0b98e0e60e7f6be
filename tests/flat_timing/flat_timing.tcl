# Flat timing of the top with its slices

source [file join [file dirname [info script]] flat_design.tcl]
source $flow_root/flow/lib/closing.tcl

# Limits of the specification's clock tree targets
set insertion_limit 5.1
set skew_limit 0.8
set hop_limit 0.2

set failures 0
proc flat_fail {what} {
    puts stderr "FLAT-FAIL: $what"
    incr ::failures
}

set figures {}
proc figure {key value} {
    dict set ::figures $key $value
    puts "flat: $key $value"
}

proc finish {} {
    set fh [open $::out/${::mode}_$::corner.txt w]
    dict for {key value} $::figures { puts $fh "$key $value" }
    puts $fh "failures $::failures"
    close $fh
    puts "flat: $::mode $::corner done with $::failures failures"
    exit [expr {$::failures ? 1 : 0}]
}

# Check the inputs
puts "flat: $mode mode at the $corner corner"
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $sdc]
foreach file $inputs {
    if {![file readable $file]} { flat_fail "cannot read $file" }
}
if {$failures} finish

# Load one corner, both netlists and their parasitics
load_flat_design

# Every driver with loads annotated
# The SRAMs' unused read ports drive nothing, and have no parasitics to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
set floating 0
foreach line [split $text \n] {
    set name [lindex $line 0]
    if {$name eq "" || [string match Found* $line]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr floating
    } else {
        if {$bare < 10} { puts "  no parasitics on $name" }
        incr bare
    }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> counted] || $counted != $bare + $floating} {
    flat_fail "cannot read the annotation report"
}
if {$bare} { flat_fail "$bare drivers with loads have no parasitics" }
puts "flat: every driver with loads annotated, $floating drivers of nothing left out"

# Read the mode's constraints after the tree
set ::clock_tree_built 1
with_output_to_variable text { read_sdc $sdc }
puts -nonewline $text
foreach warning [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text] { flat_fail "[file tail $sdc]: $warning" }
set_propagated_clock [all_clocks]

# Slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
figure setup_wns_ns [format %.3f [sta::time_sta_ui $setup_wns]]
figure setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ns [format %.3f [sta::time_sta_ui $hold_wns]]
figure hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3
}
set fh [open $out/${mode}_${corner}_setup.rpt w]; puts $fh $text; close $fh
with_output_to_variable text { report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 }
set fh [open $out/${mode}_${corner}_hold.rpt w]; puts $fh $text; close $fh
if {$setup_wns < 0} { flat_fail "setup misses by [format %.3f [sta::time_sta_ui $setup_wns]] ns" }
if {$hold_wns < 0} { flat_fail "hold misses by [format %.3f [sta::time_sta_ui $hold_wns]] ns" }

# Scan enable
# It reaches every scan flop's enable and every clock gate's test enable. Shift holds it at 1,
# the other modes time it against their clocks.
if {$mode ne "shift"} {
    foreach {delay check} {max setup min hold} {
        set slacks [lmap end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1] { get_property $end slack }]
        if {![llength $slacks]} {
            flat_fail "no $check path from scan_en"
            continue
        }
        set worst [tcl::mathfunc::min {*}$slacks]
        figure scan_en_${check}_ns [format %.3f $worst]
        if {$worst < 0} { flat_fail "scan_en misses $check by [format %.3f $worst] ns" }
    }
}

# Hold at the data ports
# These are the thinnest hold margins of the block, which the integration notes give.
if {$mode eq "func" && $corner eq "fast"} {
    foreach {key from to} [list ingress_hold_ns [get_ports {in_valid in_head* in_data*}] {} \
            egress_hold_ns {} [get_ports {eg*_valid eg*_data*}]] {
        set selection [expr {$from ne {} ? [list -from $from] : [list -to $to]}]
        set slacks [lmap end [find_timing_paths {*}$selection -path_delay min -group_path_count 1 \
            -endpoint_path_count 1] { get_property $end slack }]
        if {![llength $slacks]} {
            flat_fail "no timed path for $key"
            continue
        }
        figure $key [format %.3f [tcl::mathfunc::min {*}$slacks]]
    }
}

# Register and SRAM clock pins of both levels
# Registers are those that sign-off counts (rising clk, no clock gates), SRAMs by their clock pins.
if {$mode ne "func"} finish
set arrivals [dict get [::clock_arrival::sinks clk] $corner]
set register_count [dict size $arrivals]
set slice_times {}
set top_times {}
dict for {pin at} $arrivals {
    if {[string match u_slice* [get_full_name $pin]]} { lappend slice_times $at } else { lappend top_times $at }
}
set slice_registers [llength $slice_times]
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach name {A_CLK B_CLK} {
        set pin [sta::db_to_sta_pin [$inst findITerm $name]]
        set at [clock_pin_arrival $pin $corner]
        if {$at ne {}} { dict set sram_pins [get_full_name $pin] $at }
    }
}
if {$slice_registers < 4 * 1000} { flat_fail "only $slice_registers slice registers are clocked, the slices look empty" }
if {[dict size $sram_pins] != 2 * (4 + 4 * 4)} { flat_fail "[dict size $sram_pins] SRAM clock pins clocked, not 40" }
set times [lsort -real [concat [dict values $arrivals] [dict values $sram_pins]]]
set insertion [lindex $times end]
set skew [expr {$insertion - [lindex $times 0]}]
figure clock_registers $register_count
figure clock_sram_pins [dict size $sram_pins]
figure clock_mean_ns [format %.3f [::clock_arrival::mean $arrivals]]
figure clock_top_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]]
figure clock_slice_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]]
figure clock_insertion_ns [format %.3f $insertion]
figure clock_skew_ns [format %.3f $skew]
if {$insertion > $insertion_limit} { flat_fail [format "insertion %.3f ns over %.1f" $insertion $insertion_limit] }
if {$skew > $skew_limit} { flat_fail [format "skew %.3f ns over %.1f" $skew $skew_limit] }

# Registers on both sides of each net between levels
source [file join [file dirname [info script]] hops.tcl]
set hops [level_hops $slices]
set lines {}
dict for {hop nets} $hops {
    set worst 0.0
    set worst_net {}
    set worst_registers {}
    set all {}
    foreach {net registers} $nets {
        set times [lmap pin $registers { register_arrival $pin $corner }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$spread > $worst} { set worst $spread; set worst_net $net; set worst_registers $registers }
        lappend all {*}$times
    }
    set union [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    lappend lines [format "%-22s %4d nets, worst %.3f ns on %s, all registers %.3f ns" \
        $hop [expr {[llength $nets] / 2}] $worst $worst_net $union]
    foreach pin $worst_registers {
        lappend lines [format "    %7.3f ns %s/%s" [register_arrival $pin $corner] \
            [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
    figure "hop_spread_ns([string map {" " ""} $hop])" [format %.3f $worst]
    if {$worst > $hop_limit} { flat_fail [format "registers of %s spread %.3f ns on %s" $hop $worst $worst_net] }
}
foreach name $slices {
    foreach hop [list "top -> $name" "$name -> top"] {
        if {![dict exists $hops $hop]} { flat_fail "no registered hop $hop" }
    }
}
foreach from [lrange $slices 0 end-1] to [lrange $slices 1 end] {
    if {![dict exists $hops "$from -> $to"]} { flat_fail "no registered hop $from -> $to" }
}
set fh [open $out/${mode}_${corner}_hops.rpt w]; puts $fh [join $lines \n]; close $fh
foreach line $lines { puts "flat: $line" }
finish
