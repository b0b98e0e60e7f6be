# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
top_stage_begin floorplan synth
source $flow_root/flow/lib/floorplan.tcl

# Find a macro by its instance or wrapper name
proc macro_instance {name} { find_macro "^${name}(\[./\]|$)" "macro under $name" }

# Size the die from the slice abstract
set slice_master [[macro_instance [lindex $slices 0]] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die_width [expr {$west_margin + 4 * $slice_width + 3 * $slice_channel + $east_margin}]
set die_height [expr {$strip_height + $strip_channel + $slice_height + $north_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
kit_tracks
align_tracks
puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um" \
    $slice_width $slice_height $die_width $die_height]

# Find the slice die inside its abstract
# The abstract starts at the origin, but a die drawn around rows on the site grid can start inside
# it. Margins and channels are measured to the die, so the placement takes the die's offset.
set slice_die [list 0 0 $slice_width $slice_height]
if {$::env(SLICE_DIE_DEF) ne ""} {
    set def_file [open $::env(SLICE_DIE_DEF)]
    while {[gets $def_file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set slice_die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $def_units} }]
            break
        }
    }
    close $def_file
}
lassign $slice_die die_x0 die_y0 die_x1 die_y1
set slice_die_width [expr {$die_x1 - $die_x0}]
puts [format "floorplan: slice die from %.2f %.2f to %.2f %.2f um in its abstract" {*}$slice_die]

# Slices in a row, south pins toward the strip
set slice_y [expr {$strip_height + $strip_channel - $die_y0}]
set slice_pins {}
for {set index 0} {$index < 4} {incr index} {
    set inst [macro_instance [lindex $slices $index]]
    set x [expr {$west_margin - $die_x0 + $index * ($slice_die_width + $slice_channel)}]
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $slice_y]
    $inst setPlacementStatus FIRM
    lappend slice_pins [expr {$x + $slice_width / 2}]
    puts [format "floorplan: %s at %.2f %.2f" [$inst getName] $x $slice_y]
}

# Find the edge that carries a macro's signal pins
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

# FIFOs centred under their slices, pins turned up toward them
set fifo_master [[macro_instance [lindex $fifos 0]] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set edge [pin_edge $fifo_master]
switch -- $edge {
    bottom { set fifo_orient MX }
    top { set fifo_orient R0 }
    default { flow_fail "FIFO pins on the $edge edge cannot face the slices"; end_on_failures }
}
for {set index 0} {$index < 4} {incr index} {
    set inst [macro_instance [lindex $fifos $index]]
    set x [expr {[lindex $slice_pins $index] - $fifo_width / 2}]
    $inst setOrient $fifo_orient
    $inst setLocation [to_dbu $x] [to_dbu $fifo_row_y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f, %s" [$inst getName] $x $fifo_row_y $fifo_orient]
}

# Cut rows under and around the macros
cut_rows -halo_width_x $fifo_halo -halo_width_y $fifo_halo -row_min_width 20

source [file join [file dirname [info script]] pins.tcl]

# Find the strip below the slices, and the east port-register area beside the last slice's lane pins
set core [$db_block getCoreArea]
set strip_top [tcl::mathfunc::min {*}[lmap name $slices { [[macro_instance $name] getBBox] yMin }]]
set last_slice [[macro_instance [lindex $slices end]] getBBox]
set lane_top 0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    if {[$box xMax] == [$slice_master getWidth]} { set lane_top [expr {max($lane_top, [$box yMax])}] }
}
set spare_regions [list \
    [lmap value [list [$core xMin] [$core yMin] [$core xMax] $strip_top] { expr {double($value) / $dbu} }] \
    [lmap value [list [$last_slice xMax] $strip_top [$core xMax] [expr {[$last_slice yMin] + $lane_top}]] \
        { expr {double($value) / $dbu} }]]

# Fix spare groups over both before any logic is placed
set spare_reach 300.0
source $flow_root/flow/lib/spares.tcl
place_spares $spare_regions $fifo_halo $spare_reach $stage_out/reports/spares.rpt

check_top_constrained $stage_out/reports/check_setup.rpt

# Swap flops for scan flops before the grid is built
source $flow_root/flow/lib/scan_swap.tcl

source [file join [file dirname [info script]] pdn.tcl]

# Check macros and supplies
check_floorplan

stage_end
