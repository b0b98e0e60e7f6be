# Top pins

# Side edges take a horizontal layer, the south edge a vertical one
set side_layer Metal3
set south_layer Metal4
set side_pitch [expr {$side_pitch_tracks * 0.42}]
set south_pitch [expr {$south_pitch_tracks * 0.48}]
set die [$db_block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]

proc place_row {names layer x y dx dy} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Ingress on the west edge, centred on the strip
set ingress [concat [port_bits in_valid] [port_bits in_head*] [port_bits in_data*] [port_bits in_ready*]]
set y [on_track [expr {$strip_height / 2 - [llength $ingress] * $side_pitch / 2}] 0.42]
place_row $ingress $side_layer 0 $y 0 $side_pitch

# Egress on the east edge, head by head within the strip
set egress {}
for {set head 0} {$head < 4} {incr head} {
    lappend egress {*}[port_bits eg${head}_valid] {*}[port_bits eg${head}_ready] {*}[port_bits eg${head}_data*]
}
set y [on_track [expr {$strip_height / 2 - [llength $egress] * $side_pitch / 2}] 0.42]
place_row $egress $side_layer $die_x1 $y 0 $side_pitch
puts [format "pins: egress from %.2f to %.2f um" $y [expr {$y + [llength $egress] * $side_pitch}]]

# Clock at the south-west corner
place_pin -pin_name clk -layer $south_layer -location [list [on_track 20.0 0.48] $die_y0] \
    -force_to_die_boundary

# APB in the middle of the south edge, reset and line lock west of it, test east of it
set apb [concat [port_bits pclk] [port_bits presetn] [port_bits psel] [port_bits penable] \
    [port_bits pwrite] [port_bits paddr*] [port_bits pwdata*] [port_bits prdata*] \
    [port_bits pready] [port_bits pslverr] [port_bits irq]]
set control [concat [port_bits rst_n] [port_bits line_lock]]
set test [concat [port_bits test_mode] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set x [on_track [expr {$die_x1 / 2 - [llength $apb] * $south_pitch / 2}] 0.48]
place_row $apb $south_layer $x $die_y0 $south_pitch 0
place_row [lreverse $control] $south_layer [expr {$x - 4 * $south_pitch}] $die_y0 [expr {-$south_pitch}] 0
place_row $test $south_layer [expr {$x + ([llength $apb] + 3) * $south_pitch}] $die_y0 $south_pitch 0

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
