# ============================================================================
# common.tcl: libraries, stage databases and timing set-up
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir
file delete $report_dir/$::env(STAGE).figures

source $flow_dir/$::env(LEVEL).tcl
source $flow_dir/geometry.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Setup is judged at SS (0.63 V, 100 C), so placement sees only that corner.
proc read_libraries {} {
    global platform_dir vt_flavours sram_masters

    read_lefs $platform_dir $vt_flavours $sram_masters
    set vt_names {R RVT L LVT SL SLVT}
    foreach vt $vt_flavours {
        set name [dict get $vt_names $vt]
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_2*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach sram $sram_masters {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage} {
    global build_dir dont_use_cells
    read_libraries
    read_db $build_dir/$stage.odb
    set_dont_use $dont_use_cells
}

# The netlist leaves out the cells that carry no logic, so that it can be
# proved against the RTL.
proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The clock stays ideal until the tree is built.
proc read_timing {} {
    global platform_dir signal_layers clock_layers layer_adjustments
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Figures go to the log and to the stage's own list, which make prints.
proc figure {text} {
    global report_dir
    puts $text
    set file [open $report_dir/$::env(STAGE).figures a]
    puts $file $text
    close $file
}

proc report_setup {stage} {
    global report_dir
    estimate_parasitics -placement
    set report $report_dir/$stage.setup.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    figure [format "setup at SS            WNS %.1f ps, TNS %.1f ps" \
                [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
