# Scan chain stitching

namespace eval scan_stitch {
    variable block
    variable dbu
    variable buffer_count 0
}

# Settings
if {![info exists ::scan_domains]} {
    set ::scan_domains {clk {0 1 2 3}}
}
if {![info exists ::scan_sync_patterns]} {
    set ::scan_sync_patterns {*stage1_q*}
}
if {![info exists ::scan_async_ports]} {
    set ::scan_async_ports {rst_n presetn}
}
if {![info exists ::scan_enable_port]} {
    set ::scan_enable_port scan_en
}
if {![info exists ::scan_max_fanout]} {
    set ::scan_max_fanout 8
}

proc scan_stitch::find_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_stitch::input_bterm {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc scan_stitch::clock_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        set bterm [input_bterm $net]
        if {$bterm ne "NULL"} {
            return [list [$bterm getName] [expr {$inversions % 2}]]
        }
        set driver [find_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *gcp* { set pin CLK }
            *inv* { set pin A; incr inversions }
            *buf* - *dlygate* { set pin A }
            default { return {} }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return {}
}

# Trace a data pin back through buffers and inverters
proc scan_stitch::data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return [list none {}]
        }
        set bterm [input_bterm $net]
        if {$bterm ne "NULL"} {
            return [list port [$bterm getName]]
        }
        set driver [find_driver $net]
        if {$driver eq "NULL"} {
            return [list none {}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            *tie* { return [list constant $master] }
            *inv* - *buf* - *dlygate* { set net [[$inst findITerm A] getNet] }
            default { return [list inst $inst] }
        }
    }
    return [list none {}]
}

proc scan_stitch::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::port_centre {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set box [$bterm getBBox]
    if {[$box xMax] == 0 && [$box yMax] == 0} {
        return {}
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_stitch::bounds {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Split items {name x y} into count groups of equal size along the longer side
proc scan_stitch::divide {items count} {
    lassign [bounds $items] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups {}
    set total [llength $sorted]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set end [expr {($total * ($k + 1)) / $count}]
        lappend groups [lrange $sorted $start [expr {$end - 1}]]
        set start $end
    }
    return $groups
}

# Order a group as a snake of bands that run along its longer side
proc scan_stitch::snake {items} {
    if {[llength $items] < 3} {
        return $items
    }
    lassign [bounds $items] x0 y0 x1 y1
    set width [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]
    set along [expr {$width >= $height ? 1 : 2}]
    set across [expr {3 - $along}]
    set origin [expr {$across == 2 ? $y0 : $x0}]
    set band [expr {max(int(sqrt(2.0 * $width * $height / [llength $items])), 1)}]

    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {([lindex $item $across] - $origin) / $band}] $item
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index $along [dict get $bands $index]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

proc scan_stitch::net_of {iterm label} {
    variable block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [unique_net $label]]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch::unique_net {base} {
    variable block
    set name $base
    set index 0
    while {[$block findNet $name] ne "NULL"} {
        set name "${base}_[incr index]"
    }
    return $name
}

proc scan_stitch::add_buffer {master_name net_in x y prefix} {
    variable block
    variable buffer_count
    set master [[ord::get_db] findMaster $master_name]
    set name "${prefix}_[incr buffer_count]"
    while {[$block findInst $name] ne "NULL"} {
        set name "${prefix}_[incr buffer_count]"
    }
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block [unique_net "${name}_x"]]
    [$inst findITerm A] connect $net_in
    [$inst findITerm X] connect $out
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst $out]
}

proc scan_stitch::reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove a tie cell or buffer left without loads
proc scan_stitch::sweep {net} {
    variable block
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [find_driver $net]
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *tie* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match *buf* $master]} {
            set upstream [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            sweep $upstream
        }
    }
}

# Build a buffer tree of at most max_fanout loads a net
proc scan_stitch::buffer_tree {source_net pins max_fanout} {
    set level 0
    set items $pins
    set existing [expr {[llength [$source_net getITerms]] - 1}]
    set room [expr {max($max_fanout - $existing, 1)}]
    set buffers 0
    while {[llength $items] > $room} {
        incr level
        set count [expr {([llength $items] + $max_fanout - 1) / $max_fanout}]
        set next {}
        foreach group [divide $items $count] {
            if {[llength $group] == 0} {
                continue
            }
            set sx 0
            set sy 0
            foreach item $group {
                incr sx [lindex $item 1]
                incr sy [lindex $item 2]
            }
            set x [expr {$sx / [llength $group]}]
            set y [expr {$sy / [llength $group]}]
            set master [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
            lassign [add_buffer $master $source_net $x $y "scan_en_buf"] inst out
            incr buffers
            foreach item $group {
                reconnect [lindex $item 0] $out
            }
            lappend next [list [$inst findITerm A] $x $y]
        }
        set items $next
    }
    foreach item $items {
        reconnect [lindex $item 0] $source_net
    }
    return [list $buffers $level]
}

set scan_stitch::block [ord::get_db_block]
set scan_stitch::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [file join [file dirname [info script]] spares.tcl]

# Collect scan flops by clock domain
# Spare flops stay off the chains, with their scan pins tied low, until an ECO takes them.
set scan_flops [dict create]
set unknown {}
set spare_flops 0
foreach inst [$scan_stitch::block getInsts] {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    if {[spare_instance $inst]} {
        incr spare_flops
        continue
    }
    set source [scan_stitch::clock_source [$inst findITerm CLK]]
    if {$source eq {} || ![dict exists $::scan_domains [lindex $source 0]]} {
        lappend unknown [$inst getName]
        continue
    }
    dict lappend scan_flops [lindex $source 0] [list $inst {*}[scan_stitch::centre $inst] [lindex $source 1]]
}
if {[llength $unknown] > 0} {
    error "scan_stitch: [llength $unknown] scan flops have no known clock port, such as [lrange $unknown 0 4]"
}
puts "scan_stitch: $spare_flops spare flops left off the chains"

# Find synchronizer first stages
# A flop counts as one by its name, or when its D pin comes from a tie cell, an
# asynchronous port or a flop of another clock domain.
set first_stages [dict create]
set domain_of [dict create]
dict for {clock flops} $scan_flops {
    foreach flop $flops {
        dict set domain_of [lindex $flop 0] $clock
    }
}
dict for {clock flops} $scan_flops {
    foreach flop $flops {
        set inst [lindex $flop 0]
        set first 0
        foreach pattern $::scan_sync_patterns {
            if {[string match $pattern [$inst getName]]} {
                set first 1
            }
        }
        lassign [scan_stitch::data_source [$inst findITerm D]] kind what
        switch $kind {
            constant { set first 1 }
            port {
                if {[lsearch -exact $::scan_async_ports $what] >= 0} {
                    set first 1
                }
            }
            inst {
                if {[dict exists $domain_of $what] && [dict get $domain_of $what] ne $clock} {
                    set first 1
                }
            }
        }
        if {$first} {
            dict set first_stages $inst 1
        }
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# Order each domain's flops into balanced chains
set chains [dict create]
dict for {clock indices} $::scan_domains {
    if {![dict exists $scan_flops $clock]} {
        error "scan_stitch: no scan flop on clock $clock"
    }
    set flops [dict get $scan_flops $clock]
    if {[llength $flops] < [llength $indices]} {
        error "scan_stitch: [llength $flops] flops on $clock for [llength $indices] chains"
    }
    set groups [scan_stitch::divide $flops [llength $indices]]
    foreach index $indices group $groups {
        set order [scan_stitch::snake $group]

        # Face the chain's start to its scan input
        set in_pin [scan_stitch::port_centre "scan_in\[$index\]"]
        set out_pin [scan_stitch::port_centre "scan_out\[$index\]"]
        if {$in_pin ne {} && $out_pin ne {}} {
            set head [lrange [lindex $order 0] 1 2]
            set tail [lrange [lindex $order end] 1 2]
            set forward [expr {[scan_stitch::distance $in_pin $head] + [scan_stitch::distance $tail $out_pin]}]
            set backward [expr {[scan_stitch::distance $in_pin $tail] + [scan_stitch::distance $head $out_pin]}]
            if {$backward < $forward} {
                set order [lreverse $order]
            }
        }

        # Shift falling-edge flops last, so that no lockup latch is needed
        set rising [lsearch -all -inline -exact -index 3 $order 0]
        set falling [lsearch -all -inline -exact -index 3 $order 1]
        set order [concat $rising $falling]

        # Keep a synchronizer's first stage off the chain's end
        if {[dict exists $first_stages [lindex $order end 0]]} {
            set edge [lindex $order end 3]
            set moved 0
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                set item [lindex $order $i]
                if {![dict exists $first_stages [lindex $item 0]] && [lindex $item 3] == $edge} {
                    set order [lreplace $order $i $i]
                    lappend order $item
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                error "scan_stitch: chain $index has only synchronizer first stages at its end"
            }
        }
        dict set chains $index [list $clock [lmap item $order {lindex $item 0}]]
    }
}

# Wire each chain from scan_in to scan_out
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order

    set in_bterm [$scan_stitch::block findBTerm "scan_in\[$index\]"]
    set out_bterm [$scan_stitch::block findBTerm "scan_out\[$index\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "scan_stitch: ports scan_in\[$index\] or scan_out\[$index\] are missing"
    }
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $scan_stitch::block [scan_stitch::unique_net "scan_in\[$index\]"]]
        $in_bterm connect $net
    }

    foreach inst $order {
        scan_stitch::reconnect [$inst findITerm SCD] $net
        set net [scan_stitch::net_of [$inst findITerm Q] "[$inst getName]_q"]
    }

    # Drive scan_out from the last Q in place of the tie-low
    # A buffer that already drives the port is reused, else a new one is placed at the last flop.
    set out_net [$out_bterm getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $scan_stitch::block [scan_stitch::unique_net "scan_out\[$index\]"]]
        $out_bterm connect $out_net
    }
    set driver [scan_stitch::find_driver $out_net]
    if {$driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        scan_stitch::reconnect $input $net
        scan_stitch::sweep $old
    } else {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match *tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        lassign [scan_stitch::centre [lindex $order end]] x y
        lassign [scan_stitch::add_buffer sg13g2_buf_2 $net $x $y "scan_out_buf"] buffer buffer_net
        [$buffer findITerm X] disconnect
        odb::dbNet_destroy $buffer_net
        [$buffer findITerm X] connect $out_net
    }
}

# Drive every flop's SCE from scan_en through a buffer tree
set enable_bterm [$scan_stitch::block findBTerm $::scan_enable_port]
if {$enable_bterm eq "NULL"} {
    error "scan_stitch: port $::scan_enable_port is missing"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $scan_stitch::block [scan_stitch::unique_net $::scan_enable_port]]
    $enable_bterm connect $enable_net
}
set enable_pins {}
dict for {index chain} $chains {
    foreach inst [lindex $chain 1] {
        set pin [$inst findITerm SCE]
        set old [$pin getNet]
        if {$old ne "NULL"} {
            $pin disconnect
            if {$old ne $enable_net} {
                scan_stitch::sweep $old
            }
        }
        lappend enable_pins [list $pin {*}[scan_stitch::centre $inst]]
    }
}
lassign [scan_stitch::buffer_tree $enable_net $enable_pins $::scan_max_fanout] buffers levels
puts "scan_stitch: scan_en reaches [llength $enable_pins] flops through $buffers buffers in $levels levels"

# Report chains
set lines {}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order
    set length 0
    set previous [scan_stitch::port_centre "scan_in\[$index\]"]
    foreach inst $order {
        set here [scan_stitch::centre $inst]
        if {$previous ne {}} {
            incr length [scan_stitch::distance $previous $here]
        }
        set previous $here
    }
    set wire [expr {$length / $scan_stitch::dbu}]
    puts [format "scan_stitch: chain %d on %-5s %6d flops, %8.0f um from flop to flop" \
        $index $clock [llength $order] $wire]
    lappend lines "chain $index $clock [llength $order]"
    foreach inst $order {
        lappend lines "  [$inst getName]"
    }
}
if {[info exists ::scan_report]} {
    set file [open $::scan_report w]
    puts $file [join $lines \n]
    close $file
    puts "scan_stitch: wrote $::scan_report"
}
