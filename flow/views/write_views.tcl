# ============================================================================
# write_views.tcl: abstract and timing view of the partition
# ============================================================================

# One session writes one view: the abstract, or the timing view of one
# corner. A session with several corners loaded gives every view the slow
# clock-to-output, which hides hold misses at the top.

set platform_dir  $::env(PLATFORM_DIR)
set database      $::env(PARTITION_DB)
set view          $::env(VIEW)
set view_dir      $::env(VIEW_DIR)
set sdc_file      $::env(PARTITION_SDC)
file mkdir $view_dir

set_thread_count 8

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$view ne "lef"} {
    set corner [string toupper $view]
    # The kit's releases that sign-off reads; a newer SIMPLE RVT FF file
    # differs in delay.
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                                 AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach sram {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
}
read_db $database

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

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

proc prepend {file text} {
    set channel [open $file]
    set body [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel $text$body
    close $channel
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The partition routes to M5, so M1 to M5 are closed over its whole area and
# M6 upwards stay free for the top. Its pins are the M4 and M5 edge pins and
# the M5 supply straps.
if {$view eq "lef"} {
    set raw $view_dir/kgen_partition.raw.lef
    set lef $view_dir/kgen_partition.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
    set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    set channel [open $raw]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -start $start -exact $lines "  END"]
    set obstructions {}
    foreach layer {M1 M2 M3 M4 M5} {
        lappend obstructions "    LAYER $layer ;" [format "      RECT 0 0 %.3f %.3f ;" $width $height]
    }
    set lines [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]]
    set lines [lsearch -all -inline -not -glob $lines "# generated-by*"]
    set channel [open $lef w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file delete $raw
    set header [concat [list "Abstract of kgen_partition, written by flow/views/write_views.tcl"] $origin]
    prepend $lef "# [join $header "\n# "]\n"
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view is written without the SDC's driving cells, which would add the
# clock port's driver delay to every arc and make hold at the top look
# better than it is in flat timing.
set constraints $view_dir/kgen_partition_views.sdc
set channel [open $sdc_file]
set text [read $channel]
close $channel
set channel [open $constraints w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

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
