# ============================================================================
# write_views.tcl: abstract and timing view of the partition
# ============================================================================

# One session writes one view: the abstract, or the timing view of one
# corner. A session with several corners loaded gives every view the slow
# clock-to-output, which hides hold misses at the top.

set database  $::env(PARTITION_DB)
set sdc_file  $::env(PARTITION_SDC)

set_thread_count 8
source [file join [file dirname [info script]] view_session.tcl]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$view ne "lef"} {
    foreach sram {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
}
read_db $database

set block [ord::get_db_block]
set routed [is_routed $block]

# A tree stands once the clock port drives buffers alone. The view then
# carries the partition's insertion as its clock-tree path, which the top's
# tree balances.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 0
    }
}

if {$routed} {
    set origin [list "from the routed database [file tail $database]."]
} elseif {$tree_built} {
    set origin [list "from the database [file tail $database], whose clock tree stands. The" \
        "partition is not routed yet, so its timing rests on estimated wires."]
} else {
    set origin [list "from the placed database [file tail $database]. The partition is" \
        "not routed yet, so its timing rests on estimated wires and ideal clocks."]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The partition routes to M5, so M1 to M5 are closed over its whole area and
# M6 upwards stay free for the top. Its pins are the M4 and M5 edge pins and
# the M5 supply straps.
if {$view eq "lef"} {
    set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    set obstructions {}
    foreach layer {M1 M2 M3 M4 M5} {
        lappend obstructions "    LAYER $layer ;" [format "      RECT 0 0 %.3f %.3f ;" $width $height]
    }
    set lef $view_dir/kgen_partition.lef
    write_abstract $lef $obstructions
    set header [concat [list "Abstract of kgen_partition, written by flow/views/write_views.tcl"] $origin]
    prepend $lef "# [join $header "\n# "]\n"
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

set constraints $view_dir/kgen_partition_views.sdc
copy_without_driving_cells $sdc_file $constraints
set ::clock_tree_built $tree_built
read_sdc $constraints
source $platform_dir/setRC.tcl
if {$routed} {
    # The timer sees the extracted wires only once they are read back.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/kgen_partition_$view.spef
    read_spef $view_dir/kgen_partition_$view.spef
} else {
    estimate_parasitics -placement
}

set lib $view_dir/kgen_partition_$view.lib
write_timing_model -library_name kgen_partition_$view -cell_name kgen_partition $lib
set header [concat [list "Timing view of kgen_partition at $corner, written by flow/views/write_views.tcl"] $origin]
prepend $lib "/* [join $header "\n   "] */\n"
