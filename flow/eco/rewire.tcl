# Metal-only rewiring

# Output pin that drives a net, or empty
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

# Source of a net through buffers, delay cells and inverters: {port NAME inversions} or {cell INST inversions}
proc eco_source {net} {
    set inversions 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver [eco_driver $net]
        if {$driver eq {}} { return [list none [$net getName] $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} { return [list cell $inst $inversions] }
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
}

# The OR that forms every clock gate's test enable, with its test_mode and scan_en inputs
# Each gate's SCE pin must trace back, through repeaters and an even count of inverters, to one
# two-input OR whose inputs come from the ports test_mode and scan_en.
proc eco_test_enable_or {} {
    set gates 0
    set sources {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        incr gates
        lassign [eco_source [[$inst findITerm SCE] getNet]] kind source inversions
        if {$kind ne "cell" || $inversions % 2} {
            error "eco: the test enable of [$inst getName] does not come from one gate without inversion"
        }
        dict incr sources [$source getName]
    }
    if {[dict size $sources] != 1} { error "eco: $gates gates take their test enable from [dict keys $sources]" }
    set or_inst [[ord::get_db_block] findInst [lindex [dict keys $sources] 0]]
    if {![string match sg13g2_or2_* [[$or_inst getMaster] getName]]} {
        error "eco: the test enable comes from [$or_inst getName], a [[$or_inst getMaster] getName]"
    }
    set inputs {}
    foreach pin {A B} {
        set iterm [$or_inst findITerm $pin]
        lassign [eco_source [$iterm getNet]] kind source inversions
        if {$kind ne "port" || $inversions % 2} {
            error "eco: [$or_inst getName]/$pin comes from $kind $source with $inversions inversions"
        }
        dict set inputs $source $iterm
    }
    if {[lsort [dict keys $inputs]] ne {scan_en test_mode}} {
        error "eco: [$or_inst getName] takes [dict keys $inputs], not scan_en and test_mode"
    }
    puts "eco: $gates clock gates take their test enable from [$or_inst getName]"
    return [list $or_inst [dict get $inputs test_mode] [dict get $inputs scan_en] $gates]
}

# Decode a wire into paths of {layer type items}
# The router writes every segment, via and patch as a path of its own, so junctions,
# shorts and virtual wires are refused rather than taken apart.
proc eco_wire_paths {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path {}
    while 1 {
        set opcode [$decoder next]
        switch -- $opcode {
            0 {
                if {[llength $path]} { lappend paths $path }
                set path [list [$decoder getLayer] [$decoder getWireType] {}]
                continue
            }
            4 { set item [list point {*}[$decoder getPoint]] }
            5 { set item [list point_ext {*}[$decoder getPoint_ext]] }
            6 { set item [list via [$decoder getVia]] }
            7 { set item [list tech_via [$decoder getTechVia]] }
            8 { set item [list rect {*}[$decoder getRect]] }
            9 { set item [list iterm [$decoder getITerm]] }
            10 { set item [list bterm [$decoder getBTerm]] }
            12 break
            default { error "eco: [$net getName] has wire opcode $opcode, which the trim does not take apart" }
        }
        lset path 2 [concat [lindex $path 2] [list $item]]
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# Write a net's wire again from paths
proc eco_write_wire {net paths} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer type items
        $encoder newPath $layer $type
        foreach item $items {
            set values [lrange $item 1 end]
            switch -- [lindex $item 0] {
                point - point_ext { $encoder addPoint {*}$values }
                via { $encoder addVia {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
    }
    $encoder end
}

# Cut a net's wiring off one pin, and return the shapes removed
# Only the vias and patches on Metal1 and Metal2 above the pin go. The rest of the branch
# stays as a dead end, so that no upper mask changes.
proc eco_cut_pin_access {net iterm} {
    set box [$iterm getBBox]
    set paths [eco_wire_paths $net]

    # Find the vias from Metal1 that land on the pin
    set points {}
    foreach path $paths {
        lassign $path layer type items
        if {[$layer getName] ne "Metal1" || [lindex $items end 0] ne "tech_via"} continue
        lassign [lindex $items 0] - x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend points [list $x $y]
        }
    }
    if {![llength $points]} { error "eco: no via of [$net getName] lands on [[$iterm getInst] getName]" }

    # Find the Metal2 wires that end there
    # Such a wire may go only to a via up to Metal3 at its far end, where nothing else meets it,
    # so that taking both away cuts no other pin off. The via alone would break Metal2's
    # minimum area.
    set segments {}
    set ends {}
    set vias {}
    foreach path $paths {
        lassign $path layer type items
        if {[$layer getName] ne "Metal2"} continue
        set corners [lmap item [lsearch -all -inline -regexp $items {^point}] { lrange $item 1 2 }]
        if {[llength $corners] == 2} {
            lappend segments $corners
            lappend ends {*}$corners
        } elseif {[lindex $items end 0] eq "tech_via"} {
            lappend vias [lindex $corners 0]
        }
    }
    set hanging {}
    set far_vias {}
    foreach corners $segments {
        lassign $corners first last
        if {$first in $points} { set far $last } elseif {$last in $points} { set far $first } else continue
        if {$far ni $vias || [llength [lsearch -all -exact $ends $far]] != 1 || $far in $points} {
            error "eco: a Metal2 wire of [$net getName] leads from the pin to other wires"
        }
        lappend hanging $corners
        lappend far_vias $far
    }

    # Drop the vias from Metal1 there, the Metal2 patches and vias above them, and those wires
    set kept {}
    set removed {}
    foreach path $paths {
        lassign $path layer type items
        set corners [lmap item [lsearch -all -inline -regexp $items {^point}] { lrange $item 1 2 }]
        set name [$layer getName]
        set shape [lindex $items end 0]
        set single [expr {[llength $corners] == 1 && $shape in {tech_via rect}}]
        set stacked [expr {$single && [lindex $corners 0] in $points && $name in {Metal1 Metal2}}]
        set far [expr {$single && $shape eq "tech_via" && [lindex $corners 0] in $far_vias && $name eq "Metal2"}]
        if {$stacked || $far || ($name eq "Metal2" && $corners in $hanging)} {
            lappend removed "$name [expr {[llength $corners] == 2 ? "wire" : $shape}] at [join $corners { to }]"
            continue
        }
        lappend kept $path
    }
    eco_write_wire $net $kept
    return $removed
}

# Move the OR's test_mode input onto its scan_en net, and wire the pin there
# The net that gains the pin keeps its wires, and the router adds only the branch to the pin.
proc eco_gate_test_enable_from_scan_en {report} {
    lassign [eco_test_enable_or] or_inst test_mode_pin scan_en_pin gates
    set test_mode_net [$test_mode_pin getNet]
    set scan_en_net [$scan_en_pin getNet]
    set pin "[$or_inst getName]/[[$test_mode_pin getMTerm] getName]"

    $test_mode_pin disconnect
    $test_mode_pin connect $scan_en_net
    set removed [eco_cut_pin_access $test_mode_net $test_mode_pin]
    puts "eco: $pin moved from [$test_mode_net getName] to [$scan_en_net getName]"
    foreach shape $removed { puts "eco: removed [$test_mode_net getName] $shape" }

    # Route the new branch, then put back the cut net's wires as they stand
    # The router takes dead ends off a net whose pins changed, which would change the upper
    # masks for nothing.
    set cut_paths [eco_wire_paths $test_mode_net]
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $::stage_out/reports/route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    eco_write_wire $test_mode_net $cut_paths

    set fh [open $report w]
    puts $fh "gates $gates"
    puts $fh "or [$or_inst getName] [[$or_inst getMaster] getName]"
    puts $fh "pin $pin"
    puts $fh "cut [$test_mode_net getName]"
    puts $fh "joined [$scan_en_net getName]"
    foreach shape $removed { puts $fh "removed [$test_mode_net getName] $shape" }
    close $fh
    return [list [$test_mode_net getName] [$scan_en_net getName]]
}

# Check routes and antennas, where the cut net may keep its dead ends and nothing else may fail
proc eco_check_routes {cut_net} {
    set report $::stage_out/reports/route_drc.rpt
    detailed_route -check_only -output_drc $report
    set fh [open $report]
    set text [read $fh]
    close $fh
    set markers 0
    set dead_ends 0
    foreach marker [regexp -all -inline -indices -line {^\s*violation type.*$} $text] {
        set body [string range $text [lindex $marker 0] [expr {[lindex $marker 0] + 200}]]
        if {[regexp "^\\s*violation type: DeadEnd\\s+srcs: net:$cut_net\\s" $body]} {
            incr dead_ends
        } else {
            incr markers
        }
    }
    if {!$markers && !$dead_ends && [string trim $text] ne ""} { set markers 1 }
    if {$markers} { flow_fail "$markers routing markers, see reports/route_drc.rpt" }
    set antennas [check_antennas -report_file $::stage_out/reports/antenna.rpt]
    if {$antennas} { flow_fail "$antennas antenna violations, see reports/antenna.rpt" }
    puts "check: $markers routing markers, $dead_ends dead ends kept on $cut_net, $antennas antenna violations"
    return [list routing_markers $markers eco_dead_ends $dead_ends antenna_violations $antennas]
}
