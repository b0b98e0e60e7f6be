# Spare cells

# Cells of a group by role, and the rows they stand in
# Each group takes two abutting rows: the flops and the clock gate below, the gates above.
set ::spare_masters {
    inv_1 sg13g2_inv_1
    inv_4 sg13g2_inv_4
    buf_1 sg13g2_buf_1
    buf_4 sg13g2_buf_4
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    xor2 sg13g2_xor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    flop_0 sg13g2_sdfrbp_1
    flop_1 sg13g2_sdfrbp_1
    gate sg13g2_slgcp_1
    tie_0 sg13g2_tielo
    tie_1 sg13g2_tielo
    tie_2 sg13g2_tielo
    tie_3 sg13g2_tielo
}
set ::spare_rows {
    {tie_2 mux2 flop_0 flop_1 tie_3 gate}
    {inv_1 inv_4 buf_1 buf_4 tie_0 nand2 nor2 xor2 tie_1 a21oi o21ai}
}

# Tie cell of every input
# Each tie drives eight inputs, the kit's fanout limit. Every input is held low, so each flop
# stays in reset with its clock and scan enable low, and the clock gate stays shut.
set ::spare_ties {
    tie_0 {inv_1 inv_4 buf_1 buf_4 nand2 nor2}
    tie_1 {xor2 a21oi o21ai}
    tie_2 {mux2 flop_0}
    tie_3 {flop_1 gate}
}

proc spare_instance {inst} {
    string match spare_* [$inst getName]
}

proc spare_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Take the spans of a list out of a sorted list of free spans
proc spare_subtract {spans cuts} {
    foreach cut $cuts {
        lassign $cut c0 c1
        set left {}
        foreach span $spans {
            lassign $span s0 s1
            if {$c1 <= $s0 || $c0 >= $s1} {
                lappend left $span
                continue
            }
            if {$c0 > $s0} { lappend left [list $s0 $c0] }
            if {$c1 < $s1} { lappend left [list $c1 $s1] }
        }
        set spans $left
    }
    return $spans
}

# Free spans of every row inside the regions, clear of macros, halos, blockages and placed cells
# Regions are boxes in um. A row belongs to a region when the region holds its whole height.
# Rows that macros cut in pieces are joined by their height, on one site grid.
proc spare_free_rows {regions halo} {
    set block [ord::get_db_block]
    set halo_dbu [spare_dbu $halo]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo_dbu : 0}]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set spans {}
        foreach region $regions {
            lassign [lmap value $region { spare_dbu $value }] r0 q0 r1 q1
            if {$y0 < $q0 || $y1 > $q1} continue
            set a [expr {max([$box xMin], $r0)}]
            set b [expr {min([$box xMax], $r1)}]
            if {$a < $b} { lappend spans [list $a $b] }
        }
        if {![llength $spans]} continue
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
            } else {
                lappend merged $span
            }
        }
        set cuts {}
        foreach obstacle $obstacles {
            lassign $obstacle o0 p0 o1 p1
            if {$p1 > $y0 && $p0 < $y1} { lappend cuts [list $o0 $o1] }
        }
        set spans [spare_subtract $merged $cuts]

        # Snap each span inward to the row's sites
        set origin [$box xMin]
        set site [[$row getSite] getWidth]
        set snapped {}
        foreach span $spans {
            lassign $span a b
            set a [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
            set b [expr {$origin + int(floor(double($b - $origin) / $site)) * $site}]
            if {$b > $a} { lappend snapped [list $a $b] }
        }
        if {![llength $snapped]} continue
        if {[dict exists $rows $y0]} {
            set snapped [lsort -integer -index 0 [concat [dict get $rows $y0 spans] $snapped]]
            dict set rows $y0 spans $snapped
        } else {
            dict set rows $y0 [dict create row $row top $y1 origin $origin site $site spans $snapped]
        }
    }
    return $rows
}

# Width of each row of a group, and the offset of the upper row over the lower one
proc spare_row_widths {site} {
    if {[info exists ::spare_widths($site)]} { return $::spare_widths($site) }
    set widths {}
    foreach roles $::spare_rows {
        set width 0
        foreach role $roles {
            incr width [[[ord::get_db] findMaster [dict get $::spare_masters $role]] getWidth]
        }
        lappend widths $width
    }
    lassign $widths lower upper
    set offset [expr {int(round(double($lower - $upper) / 2 / $site)) * $site}]
    set ::spare_widths($site) [list $lower $upper $offset]
}

# Spot for a group nearest a target: the left end of its lower row, and that row's y
# Both rows must be free over the group's width.
proc spare_slot {rows target} {
    lassign $target tx ty
    set best {}
    dict for {y entry} $rows {
        set top [dict get $entry top]
        if {![dict exists $rows $top]} continue
        set site [dict get $entry site]
        set origin [dict get $entry origin]
        lassign [spare_row_widths $site] lower upper offset
        set height [expr {2 * ($top - $y)}]
        set distance_y [expr {abs($y + $height / 2 - $ty)}]
        if {$best ne {} && $distance_y >= [lindex $best 0]} continue
        foreach span [dict get $entry spans] {
            lassign $span a b
            foreach above [dict get $rows $top spans] {
                lassign $above c d
                set low [expr {max($a, $c - $offset)}]
                set high [expr {min($b - $lower, $d - $offset - $upper)}]
                if {$high < $low} continue
                set x [expr {$tx - $lower / 2}]
                set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                if {($x - $origin) % $site} { set x [expr {$x + $site - ($x - $origin) % $site}] }
                if {$x > $high} continue
                set distance [expr {abs($x + $lower / 2 - $tx) + $distance_y}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
        }
    }
    return [lrange $best 1 2]
}

# Take a group's two rows out of the free rows, and return them with the group's centre
proc spare_take {rows slot} {
    lassign $slot x y
    lassign [spare_row_widths [dict get $rows $y site]] lower upper offset
    set top [dict get $rows $y top]
    foreach row_y [list $y $top] a [list $x [expr {$x + $offset}]] width [list $lower $upper] {
        dict set rows $row_y spans [spare_subtract [dict get $rows $row_y spans] [list [list $a [expr {$a + $width}]]]]
    }
    list $rows [list [expr {$x + $lower / 2}] $top]
}

# Make one group at a slot, fixed, with its ties wired and kept from repair
proc spare_group {index rows slot} {
    set block [ord::get_db_block]
    lassign $slot x y
    lassign [spare_row_widths [dict get $rows $y site]] lower upper offset
    set top [dict get $rows $y top]
    set insts {}
    foreach roles $::spare_rows row_y [list $y $top] left [list $x [expr {$x + $offset}]] {
        set row [dict get $rows $row_y row]
        foreach role $roles {
            set master [[ord::get_db] findMaster [dict get $::spare_masters $role]]
            set inst [odb::dbInst_create $block $master spare_${index}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
            incr left [$master getWidth]
        }
    }

    # Tie every input low
    dict for {tie loads} $::spare_ties {
        set net [odb::dbNet_create $block spare_${index}_${tie}_low]
        [[dict get $insts $tie] findITerm L_LO] connect $net
        foreach role $loads {
            foreach iterm [[dict get $insts $role] getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
        }
        $net setDoNotTouch 1
    }

    # Keep the group from repair, which would otherwise resize the cells or spread the ties
    # The flops and the clock gate stay free: the tree builder stops at a flop it may not touch.
    dict for {role inst} $insts {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
}

# Points along the free rows inside a box, one every step, with both ends of each span
proc spare_samples {rows box step} {
    lassign $box r0 q0 r1 q1
    set samples {}
    dict for {y entry} $rows {
        if {$y < $q0 || [dict get $entry top] > $q1} continue
        set middle [expr {($y + [dict get $entry top]) / 2}]
        foreach span [dict get $entry spans] {
            lassign $span a b
            set a [expr {max($a, $r0)}]
            set b [expr {min($b, $r1)}]
            if {$b <= $a} continue
            for {set x $a} {$x < $b} {incr x $step} { lappend samples [list $x $middle] }
            lappend samples [list $b $middle]
        }
    }
    return $samples
}

# Distance from each sample to its nearest group centre, updated with new centres
proc spare_nearest {samples nearest centres} {
    if {![llength $nearest]} { set nearest [lmap sample $samples { expr {1 << 40} }] }
    set updated {}
    foreach sample $samples distance $nearest {
        lassign $sample sx sy
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {min($distance, abs($sx - $cx) + abs($sy - $cy))}]
        }
        lappend updated $distance
    }
    return $updated
}

proc spare_worst {samples nearest} {
    set worst -1
    set worst_at {}
    foreach sample $samples distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_at $sample
        }
    }
    list $worst $worst_at
}

# Middle of the samples out of reach that lie within reach of the worst one
proc spare_cover_target {samples nearest worst_at reach} {
    lassign $worst_at wx wy
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach sample $samples distance $nearest {
        if {$distance <= $reach} continue
        lassign $sample sx sy
        if {abs($sx - $wx) + abs($sy - $wy) > $reach} continue
        incr count
        set sum_x [expr {$sum_x + $sx}]
        set sum_y [expr {$sum_y + $sy}]
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc spare_slot_distance {rows slot point} {
    lassign $slot x y
    lassign [spare_row_widths [dict get $rows $y site]] lower
    set top [dict get $rows $y top]
    expr {abs($x + $lower / 2 - [lindex $point 0]) + abs($top - [lindex $point 1])}
}

# Extent of the free rows inside a box
proc spare_extent {rows box} {
    lassign $box r0 q0 r1 q1
    set extent {}
    dict for {y entry} $rows {
        set top [dict get $entry top]
        if {$y < $q0 || $top > $q1} continue
        foreach span [dict get $entry spans] {
            lassign $span a b
            set a [expr {max($a, $r0)}]
            set b [expr {min($b, $r1)}]
            if {$b <= $a} continue
            if {![llength $extent]} { set extent [list $a $y $b $top] }
            lassign $extent x0 y0 x1 y1
            set extent [list [expr {min($x0, $a)}] [expr {min($y0, $y)}] [expr {max($x1, $b)}] [expr {max($y1, $top)}]]
        }
    }
    return $extent
}

# Tiles of a box in a grid of rows by columns, each with the centre its group aims at
# A tile that is less than a quarter rows gets no group of its own.
proc spare_tiles {rows extent columns tile_rows} {
    lassign $extent x0 y0 x1 y1
    set tile_w [expr {double($x1 - $x0) / $columns}]
    set tile_h [expr {double($y1 - $y0) / $tile_rows}]
    set targets {}
    for {set j 0} {$j < $tile_rows} {incr j} {
        set u0 [expr {$y0 + $j * $tile_h}]
        set u1 [expr {$u0 + $tile_h}]
        for {set i 0} {$i < $columns} {incr i} {
            set t0 [expr {$x0 + $i * $tile_w}]
            set t1 [expr {$t0 + $tile_w}]
            set area 0.0
            dict for {y entry} $rows {
                set middle [expr {($y + [dict get $entry top]) / 2.0}]
                if {$middle < $u0 || $middle >= $u1} continue
                foreach span [dict get $entry spans] {
                    lassign $span a b
                    set piece [expr {min($b, $t1) - max($a, $t0)}]
                    if {$piece > 0} { set area [expr {$area + $piece * ([dict get $entry top] - $y)}] }
                }
            }
            if {$area >= 0.25 * $tile_w * $tile_h} {
                lappend targets [list [expr {round(($t0 + $t1) / 2)}] [expr {round(($u0 + $u1) / 2)}]]
            }
        }
    }
    return $targets
}

# Slots for groups at the targets, then more where samples are still out of reach, farthest first
# Returns the slots and the worst reach, or no slot and what went wrong.
proc spare_plan {rows targets samples reach} {
    set slots {}
    set centres {}
    foreach target $targets {
        set slot [spare_slot $rows $target]
        if {$slot eq {}} { return [list {} "no room for a group near $target"] }
        lassign [spare_take $rows $slot] rows centre
        lappend slots [list {*}$slot tile]
        lappend centres $centre
    }
    set nearest [spare_nearest $samples {} $centres]
    while 1 {
        lassign [spare_worst $samples $nearest] worst worst_at
        if {$worst <= $reach} break
        set slot [spare_slot $rows [spare_cover_target $samples $nearest $worst_at $reach]]
        if {$slot ne {} && [spare_slot_distance $rows $slot $worst_at] > $reach} {
            set slot [spare_slot $rows $worst_at]
        }
        if {$slot eq {}} { return [list {} "no room for a group near $worst_at"] }
        lassign [spare_take $rows $slot] rows centre
        lappend slots [list {*}$slot added]
        set nearest [spare_nearest $samples $nearest [list $centre]]
    }
    list $slots $worst
}

# Place spare groups over regions, so that every free row lies within reach of a group
# Each region is cut into a grid of tiles whose points all lie within reach of the tile's centre,
# by Manhattan distance, and a group goes to the free rows nearest the centre of each tile that is
# at least a quarter rows. Groups are then added where rows are still out of reach. Of the grids
# from one tile row up, the region takes the one that needs the fewest groups.
proc place_spares {regions halo reach report} {
    set block [ord::get_db_block]
    set reach_dbu [spare_dbu $reach]
    set rows [spare_free_rows $regions $halo]
    if {![dict size $rows]} {
        flow_fail "spares: no free row inside the regions"
        return
    }

    # Choose each region's grid
    set targets {}
    set lines {}
    foreach region $regions {
        set box [lmap value $region { spare_dbu $value }]
        set extent [spare_extent $rows $box]
        if {![llength $extent]} {
            flow_fail [format "spares: no free row in the region %.2f %.2f %.2f %.2f" {*}$region]
            continue
        }
        lassign $extent x0 y0 x1 y1
        set samples [spare_samples $rows $box [spare_dbu 20.0]]
        set best {}
        for {set tile_rows 1} {$tile_rows <= 64} {incr tile_rows} {
            set left [expr {$reach_dbu - double($y1 - $y0) / $tile_rows / 2}]
            if {$left <= 0} continue
            set columns [expr {max(1, int(ceil(double($x1 - $x0) / 2 / $left)))}]
            if {$best ne {} && $columns * $tile_rows > 2 * [lindex $best 0]} break
            set grid [spare_tiles $rows $extent $columns $tile_rows]
            lassign [spare_plan $rows $grid $samples $reach_dbu] slots
            if {![llength $slots]} continue
            if {$best eq {} || [llength $slots] < [lindex $best 0]} {
                set best [list [llength $slots] $columns $tile_rows $grid]
            }
        }
        if {$best eq {}} {
            flow_fail [format "spares: no grid serves the region %.2f %.2f %.2f %.2f" {*}$region]
            continue
        }
        lassign $best count columns tile_rows grid
        lappend targets {*}$grid
        set line [format "floorplan: spares region %.2f x %.2f um in %d x %d tiles of %.2f x %.2f um, %d groups" \
            [spare_um [expr {$x1 - $x0}]] [spare_um [expr {$y1 - $y0}]] $columns $tile_rows \
            [spare_um [expr {($x1 - $x0) / $columns}]] [spare_um [expr {($y1 - $y0) / $tile_rows}]] $count]
        puts $line
        lappend lines $line
    }
    end_on_failures

    # Place the groups of every region, and more where rows are out of reach of them all
    set samples [spare_samples $rows [lmap value [list -1e6 -1e6 1e6 1e6] { spare_dbu $value }] [spare_dbu 10.0]]
    lassign [spare_plan $rows $targets $samples $reach_dbu] slots worst
    if {![llength $slots]} {
        flow_fail "spares: $worst"
        return
    }
    set index 0
    foreach slot $slots {
        spare_group $index $rows [lrange $slot 0 1]
        lassign [spare_take $rows [lrange $slot 0 1]] rows
        lappend lines [format "spare_%d %.2f %.2f %s" $index [spare_um [lindex $slot 0]] [spare_um [lindex $slot 1]] \
            [lindex $slot 2]]
        incr index
    }

    # Report the groups, their cells and the worst reach
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {![spare_instance $inst]} continue
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    set summary [format "floorplan: spares in %d groups, %d cells, %.0f um2, every free row within %.1f um of a group (reach %.0f um)" \
        $index $cells $area [spare_um $worst] $reach]
    set fh [open $report w]
    puts $fh [join $lines \n]
    puts $fh $summary
    close $fh
    puts $summary
}
