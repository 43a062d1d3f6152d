# ============================================================================
# spare_cells.tcl: spare clusters after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares insert.tcl]
source [file join [file dirname [info script]] spares sites_$::env(LEVEL).tcl]

load_stage 5_scan_stitch

# Spare flops hang on the clock port's net, which the tree builder then
# splits among its leaf buffers with the other registers.
set clock_net [[[ord::get_db_block] findBTerm $scan_clock] getNet]
lassign [utilization] before free ratio
figure [format "utilization            %.1f um2 over %.1f um2, %.1f %% without spares" $before $free [expr {100 * $ratio}]]
set counts [insert_spares $::env(LEVEL) $spare_sites $clock_net]
lassign [utilization] after free ratio
figure [format "utilization            %.1f um2 over %.1f um2, %.1f %% with spares" $after $free [expr {100 * $ratio}]]
figure [format "spare clusters         %d, %.1f um2 with their ties" [expr {[llength $spare_sites] / 4}] [expr {$after - $before}]]
dict for {cell count} $counts {
    figure [format "spare %-24s %4d" $cell $count]
}

save_stage 5_spare_cells
