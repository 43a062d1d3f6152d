# ============================================================================
# spare_cells.tcl: spare clusters of kgen_top after global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. spares insert.tcl]
source [file join [file dirname [info script]] .. spares sites_$level.tcl]

open_stage 5_scan_stitch

# Spare flops hang on the core clock port's net, which the tree builder then
# splits among its leaf buffers with the other registers.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set counts [insert_spares $level $spare_sites $clock_net]
puts [format "Spare clusters %d" [expr {[llength $spare_sites] / 4}]]
dict for {cell count} $counts {
    puts [format "Spare %-24s %4d" $cell $count]
}

save_stage 5_spare_cells
