# Stage entry and exit

# Source the build configuration's settings, flow/config/$VPP_CONFIG.tcl, which make exports
proc source_config {} {
    if {![info exists ::env(VPP_CONFIG)]} {
        error "VPP_CONFIG is not set: run the stage through make, which names the build configuration"
    }
    set file [file join $::flow_root flow config $::env(VPP_CONFIG).tcl]
    if {![file exists $file]} {
        error "no settings for build configuration $::env(VPP_CONFIG): $file is missing"
    }
    uplevel #0 [list source $file]
    set ::build_config $::env(VPP_CONFIG)
}

proc stage_dir {stage} {
    return $::env(BLOCK_BUILD)/$stage
}

# Load the kit, any hardened blocks' views and the design as the previous stage left it
proc stage_begin {stage previous {block_lefs {}} {block_libs {}} {reader read_constraints}} {
    set ::stage $stage
    set ::stage_start [clock milliseconds]
    set ::stage_out [stage_dir $stage]
    file mkdir $::stage_out/reports
    puts "stage: $::block_name $stage from $previous"

    read_kit_lefs $::block_macros
    foreach lef $block_lefs { read_lef $lef }
    read_kit_libs $::block_macros $::corners $block_libs
    if {$previous eq "synth"} {
        read_verilog [stage_dir synth]/$::block_name.v
        link_design $::block_name
    } else {
        read_db [stage_dir $previous]/$::block_name.odb
    }
    kit_dont_use
    kit_parasitics
    $reader $::block_sdc
}

# Load one corner of the final layout for its timing view
# With several corners loaded, every view would take the slow corner's clock-to-output, which
# hides hold misses at the level above.
proc view_stage_begin {corner {block_lefs {}} {block_libs {}}} {
    set ::stage abstract
    set ::stage_out [stage_dir abstract]
    file mkdir $::stage_out/reports
    puts "stage: $::block_name views at the $corner corner from final"

    read_kit_lefs $::block_macros
    foreach lef $block_lefs { read_lef $lef }
    read_kit_libs $::block_macros [list $corner] $block_libs
    read_db [stage_dir final]/$::block_name.odb
    read_spef [stage_dir final]/$::block_name.spef
}

proc stage_end {} {
    set name $::stage_out/$::block_name
    write_db $name.odb
    write_def $name.def
    match_platform_via_rules $name.def $::platform_dir/lef/sg13g2_tech.lef
    write_verilog $name.v
    write_sdc $name.sdc
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set fh [open $::stage_out/runtime.txt w]
    puts $fh [format "%s %.1f s" $::stage $seconds]
    close $fh
    puts [format "stage: %s done in %.1f s" $::stage $seconds]
    end_on_failures
}

# Rename the DEF's generated vias after the sign-off platform's rules
# Sign-off reads the DEF with the ORFS platform's technology LEF, whose generate rules for the
# top vias have other names than the kit's. Each generated via in a DEF states its own cuts and
# enclosures, so only the name of the rule changes; rules pair up by their layers.
proc match_platform_via_rules {def platform_lef} {
    set fh [open $platform_lef]
    set text [read $fh]
    close $fh
    set platform_rules {}
    foreach {whole name body} [regexp -all -nocase -inline {VIARULE (\S+) GENERATE(.*?)END \1} $text] {
        set layers [lsort [regexp -all -inline {LAYER \S+} $body]]
        dict set platform_rules $layers $name
    }
    set renames {}
    foreach rule [[ord::get_db_tech] getViaGenerateRules] {
        set layers {}
        for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
            lappend layers "LAYER [[[$rule getViaLayerRule $i] getLayer] getName]"
        }
        set layers [lsort $layers]
        if {![dict exists $platform_rules $layers]} {
            flow_fail "the platform has no generate rule on the layers of [$rule getName]"
            continue
        }
        set name [dict get $platform_rules $layers]
        if {$name ne [$rule getName]} { lappend renames "+ VIARULE [$rule getName] " "+ VIARULE $name " }
    }
    set fh [open $def]
    set text [read $fh]
    close $fh
    set count 0
    foreach {from to} $renames { incr count [regsub -all -- [string map {+ \\+} $from] $text $to text] }
    set fh [open $def w]
    puts -nonewline $fh $text
    close $fh
    puts "check: $count generated vias renamed after the platform's rules ([expr {[llength $renames] / 2}] rules)"
}
