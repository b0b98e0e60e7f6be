# Slice pins

# Vertical edges take a horizontal layer, the south edge a vertical one
set lane_layer Metal3
set south_layer Metal4
set lane_pitch [expr {$lane_pitch_tracks * 0.42}]
set south_pitch [expr {$south_pitch_tracks * 0.48}]
set die [$db_block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]

# Lanes in the south band
# Lane j bit k sits at the same height on both edges, so the hop between slices runs straight.
set lane_y [on_track [expr {$core_y0 + 40.0}] 0.42]
for {set lane 0} {$lane < 4} {incr lane} {
    set names [list valid ready]
    for {set bit 0} {$bit < 32} {incr bit} { lappend names [expr {32 * $lane + $bit}] }
    foreach name $names {
        switch -- $name {
            valid { set west "ftw_valid\[$lane\]"; set east "fte_valid\[$lane\]" }
            ready { set west "ftw_ready\[$lane\]"; set east "fte_ready\[$lane\]" }
            default { set west "ftw_data\[$name\]"; set east "fte_data\[$name\]" }
        }
        if {$lane < 3} {
            place_pin -pin_name $west -layer $lane_layer -location [list 0 $lane_y] -force_to_die_boundary
        }
        place_pin -pin_name $east -layer $lane_layer -location [list $die_x1 $lane_y] -force_to_die_boundary
        set lane_y [expr {$lane_y + $lane_pitch}]
    }
}
puts [format "pins: lanes from %.2f to %.2f um" [expr {$core_y0 + 40.0}] $lane_y]
if {$lane_y > $core_y0 + $south_band} { flow_fail "lane pins run out of the south band" }

# Source, configuration, status, memory test and scan on the south edge, clk in the middle
set west_of_clk [concat [port_bits src_*] [port_bits line_start] [port_bits frame_start] \
    [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set east_of_clk [concat [port_bits cfg_*] [port_bits status_error] [port_bits mbist_*]]
set middle [on_track [expr {$die_x1 / 2}] 0.48]
place_pin -pin_name clk -layer $south_layer -location [list $middle $die_y0] -force_to_die_boundary
set x [expr {$middle - 4 * $south_pitch}]
foreach name [lreverse $west_of_clk] {
    place_pin -pin_name $name -layer $south_layer -location [list $x $die_y0] -force_to_die_boundary
    set west_x $x
    set x [expr {$x - $south_pitch}]
}
set x [expr {$middle + 4 * $south_pitch}]
foreach name $east_of_clk {
    place_pin -pin_name $name -layer $south_layer -location [list $x $die_y0] -force_to_die_boundary
    set east_x $x
    set x [expr {$x + $south_pitch}]
}
puts [format "pins: south edge from %.2f to %.2f um, %d west and %d east of clk" \
    $west_x $east_x [llength $west_of_clk] [llength $east_of_clk]]
if {$west_x < $core_x0 || $east_x > $core_x1} { flow_fail "south pins run past the core's width" }

# Every port placed
set loose 0
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "  pin [$bterm getName] not placed"
        incr loose
    }
}
if {$loose} { flow_fail "$loose ports have no pin" } else { puts "pins: every port placed" }
