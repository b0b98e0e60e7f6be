# Slice floorplan

source [file join [file dirname [info script]] setup.tcl]
stage_begin floorplan synth
source $flow_root/flow/lib/floorplan.tcl

# Find the line store macros by wrapper name
proc sram_instance {wrapper} { find_macro "(^|\[./\])${wrapper}\[./\]" "line store under $wrapper" }

# Measure the synthesized cells and line stores
set cell_area 0.0
set flops 0
set sram_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master isSequential]} { incr flops }
    }
}
set core_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
puts [format "floorplan: cells %.0f um2 (%d flops), line stores %.0f um2, core %.0f um2, %.1f%% before the tree and repair" \
    $cell_area $flops $sram_area $core_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

# Lay out the fixed outline
set sram_master [[sram_instance [lindex $sram_pairs 0 0]] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sites $core_sites
set rows $core_rows
initialize_floorplan -site $site -sites $sites -rows $rows -core_space $core_margin
kit_tracks
align_tracks

set core [$db_block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Start the die at the origin
# The rows start on the site and row grid (5.28 and 7.56 um), and a die 5 um around them would lie
# inside the abstract, which always starts at the origin. Channels at the top are then wider between
# the dies than between the abstracts.
if {$die_at_origin} {
    $db_block setDieArea [odb::new_Rect 0 0 [to_dbu [expr {$core_x1 + $core_margin}]] \
        [to_dbu [expr {$core_y1 + $core_margin}]]]
}
set die [$db_block getDieArea]
puts [format "floorplan: core %.2f x %.2f um at %.2f %.2f, die %.2f x %.2f um from %.2f %.2f" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}]]

# Find the edge that carries the macro's signal pins
proc pin_edge {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set votes {bottom 0 top 0 left 0 right 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        dict incr votes [lindex [lsort -integer -index 1 -stride 2 [list \
            bottom [$box yMin] top [expr {$height - [$box yMax]}] \
            left [$box xMin] right [expr {$width - [$box xMax]}]]] 0]
    }
    lindex [lsort -integer -decreasing -index 1 -stride 2 $votes] 0
}

# Orientation that turns the pin edge up or down
proc facing {edge direction} {
    switch -- "$edge $direction" {
        "bottom down" - "top up" { return R0 }
        "bottom up" - "top down" { return MX }
        default {
            flow_fail "line store pins on the $edge edge cannot face $direction"
            end_on_failures
        }
    }
}

set edge [pin_edge $sram_master]
puts "floorplan: line store pins on the $edge edge"

# Two facing pairs at the west edge, pins toward a channel between them
set free_height [expr {$core_y1 - $core_y0 - $south_band - 4 * $sram_height - $sram_back_gap}]
set channel [expr {floor($free_height / 2 / $row_height) * $row_height}]

set top_y $core_y1
set placed {}
foreach pair $sram_pairs {
    lassign $pair north south
    set north_y [expr {$top_y - $sram_height}]
    set south_y [expr {$north_y - $channel - $sram_height}]
    foreach {wrapper y direction} [list $north $north_y down $south $south_y up] {
        set inst [sram_instance $wrapper]
        $inst setOrient [facing $edge $direction]
        $inst setLocation [to_dbu $core_x0] [to_dbu $y]
        $inst setPlacementStatus FIRM
        lappend placed $inst
        puts [format "floorplan: %s at %.2f %.2f, %s" [$inst getName] $core_x0 $y [$inst getOrient]]
    }
    set top_y [expr {$south_y - $sram_back_gap}]
    set lowest $south_y
}
puts [format "floorplan: channels %.2f um, south band %.2f um" $channel [expr {$lowest - $core_y0}]]
if {$lowest < $core_y0 + $south_band - 0.01} {
    flow_fail [format "south band is %.1f um, below %.1f um" [expr {$lowest - $core_y0}] $south_band]
}

# Block rows around the stores and between the back-to-back pair
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 20
set luma_b [sram_instance [lindex $sram_pairs 0 1]]
set chroma [sram_instance [lindex $sram_pairs 1 0]]
set gap_box [list [[$chroma getBBox] yMax] [[$luma_b getBBox] yMin]]
set blockage [odb::dbBlockage_create $db_block [to_dbu $core_x0] [lindex $gap_box 0] \
    [to_dbu [expr {$core_x0 + $sram_width + $sram_halo}]] [lindex $gap_box 1]]
puts "floorplan: blocked the gap between the two pairs"

source [file join [file dirname [info script]] pins.tcl]

# Fix spare groups over the logic area and the south band before any logic is placed
set spare_reach 300.0
source $flow_root/flow/lib/spares.tcl
place_spares [list [list $core_x0 $core_y0 $core_x1 $core_y1]] $sram_halo $spare_reach \
    $stage_out/reports/spares.rpt

check_constrained $stage_out/reports/check_setup.rpt

# Swap flops for scan flops before the grid is built
source $flow_root/flow/lib/scan_swap.tcl

source [file join [file dirname [info script]] pdn.tcl]

# Check macros and supplies
check_floorplan

stage_end
