# ============================================================================
# spare_cells_2x2.tcl: spare clusters of the near-square top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. spares insert.tcl]
source [file join [file dirname [info script]] .. spares mix_$level.tcl]
source [file join [file dirname [info script]] .. spares sites_$level.tcl]

open_stage 5_scan_stitch

# The level's clusters take its own mix. Spare flops hang on the core clock
# port's net, which the tree builder splits among its leaf buffers.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set counts [insert_spares $level $spare_sites $clock_net]
puts [format "Spare clusters %d" [expr {[llength $spare_sites] / 4}]]
dict for {cell count} $counts {
    puts [format "Spare %-24s %4d" $cell $count]
}

save_stage 5_spare_cells
