# ============================================================================
# global_place.tcl: timing-driven global placement of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 3_scan_swap
read_timing

# Every port that switches gets a buffer of its own, which placement puts
# in the rows under it: the port band above the partitions, or the spine.
# Ports under case analysis are skipped by buffer_ports, so they get theirs
# one by one.
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer
    }
}

# Every key bus and the result path meet in the band above the PHY, whose
# lower layers ran short of tracks at the first global route. Cells there
# are held to a lower density while they are spread. The blockage goes
# again afterwards, because the legalizer takes it as a hard one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy_box [[$block findInst u_phy] getBBox]
set keepout [expr {round($phy_keepout * $dbu)}]
set band [odb::dbBlockage_create $block [expr {[$phy_box xMin] - $keepout}] [$phy_box yMax] \
    [expr {[$phy_box xMax] + $keepout}] [expr {[$phy_box yMax] + round($phy_band_height * $dbu)}]]
$band setMaxDensity [expr {100 * $phy_band_density}]

global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $band
report_setup 4_global_place

save_stage 4_global_place
