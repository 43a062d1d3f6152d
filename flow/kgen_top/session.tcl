# ============================================================================
# session.tcl: libraries and stage databases of kgen_top
# ============================================================================

set_thread_count $threads
file mkdir $build_dir/reports

proc read_technology {} {
    global platform_dir partition_lef phy_lef
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $partition_lef
    read_lef $phy_lef
}

proc read_libraries {} {
    global platform_dir vt_order corner_tag partition_lib phy_lib dont_use_cells
    foreach vt $vt_order {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
                read_liberty $library
            }
        }
    }
    read_liberty $partition_lib
    read_liberty $phy_lib
    set_dont_use $dont_use_cells
}

proc open_stage {stage} {
    global build_dir platform_dir
    read_libraries
    read_db $build_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Clocks stay ideal until the tree is built.
proc read_timing {} {
    global sdc_file signal_layers clock_layers layer_adjustment
    set ::clock_tree_built 0
    read_sdc $sdc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

proc report_setup {stage} {
    global build_dir
    estimate_parasitics -placement
    set report $build_dir/reports/$stage.setup.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $report
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "Setup at SS after %s: WNS %.1f ps, TNS %.1f ps" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
