# Stage entry and exit

proc stage_dir {stage} {
    return $::env(BLOCK_BUILD)/$stage
}

# Load the kit and the design as the previous stage left it
proc stage_begin {stage previous} {
    set ::stage $stage
    set ::stage_start [clock milliseconds]
    set ::stage_out [stage_dir $stage]
    file mkdir $::stage_out/reports
    puts "stage: $::block_name $stage from $previous"

    read_kit_lefs $::block_macros
    read_kit_libs $::block_macros
    if {$previous eq "synth"} {
        read_verilog [stage_dir synth]/$::block_name.v
        link_design $::block_name
    } else {
        read_db [stage_dir $previous]/$::block_name.odb
    }
    kit_dont_use
    kit_parasitics
    read_constraints $::block_sdc
}

proc stage_end {} {
    set name $::stage_out/$::block_name
    write_db $name.odb
    write_def $name.def
    write_verilog $name.v
    write_sdc $name.sdc
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set fh [open $::stage_out/runtime.txt w]
    puts $fh [format "%s %.1f s" $::stage $seconds]
    close $fh
    puts [format "stage: %s done in %.1f s" $::stage $seconds]
    end_on_failures
}
