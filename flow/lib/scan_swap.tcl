# Scan flop swap

# Plain flops and their scan twins
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] spares.tcl]

# Find the twins in the loaded library
foreach {plain twin} $scan_twins {
    if {[$db findMaster $twin] eq "NULL"} {
        error "scan_swap: the scan twin $twin is not loaded"
    }
}

# Swap every plain flop
# dbInst swapMaster refuses masters with more pins, so each flop is made anew under a
# temporary name, takes over the old connections and placement, and then the old name.
set swapped [dict create]
set kept 0
set spares 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {[spare_instance $inst]} {
        if {[$inst findITerm SCD] ne "NULL"} { incr spares }
        continue
    }
    if {[lsearch -exact $scan_masters $plain] >= 0} {
        incr kept
        continue
    }
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $plain]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    $scan_inst rename $name
    dict incr swapped $plain
}

# Report counts
set total 0
dict for {plain count} $swapped {
    puts [format "scan_swap: %-18s -> %-18s %6d" $plain [dict get $scan_twins $plain] $count]
    incr total $count
}
puts "scan_swap: $total flops swapped, $kept already scan flops, $spares spare flops left as they are"

# Flag flops and latches that have no twin
set left [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[spare_instance $inst]} continue
    if {[string match {sg13g2_*df*} $name] || [string match {sg13g2_dl[hl]*} $name]} {
        if {[lsearch -exact $scan_masters $name] < 0} {
            dict incr left $name
        }
    }
}
dict for {name count} $left {
    puts "scan_swap: warning: $count instances of $name stay off the chains"
}
