# ============================================================================
# global_place_2x2.tcl: global placement of the near-square top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 3_scan_swap
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every port that switches gets a buffer of its own. Ports under case
# analysis are skipped by buffer_ports, so they get theirs one by one.
buffer_ports -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer
    }
}

# ----------------------------------------------------------------------------
# Crossing drivers
# ----------------------------------------------------------------------------

# A port buffer whose other side reaches a south partition alone drives, or
# is driven over, the crossing. It becomes the strong driver, under its port
# for an input and one row into the channel above the partition pin for an
# output. Timing-driven placement would buffer these nets again, so they and
# their drivers are left untouched until the drivers stand in their places.
# The nets stay so for the rest of the flow, since a repair buffer could
# stand only in the band or the channel and would split the crossing; the
# drivers are then free to be resized.
proc other_side {buffer pin} {
    set far {}
    foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend far $iterm
        }
    }
    return $far
}

set south_row {}
foreach {instance row column orientation} $partition_places {
    if {$row eq "south"} {
        lappend south_row $instance
    }
}
set strong [[ord::get_db] findMaster $crossing_buffer]
set crossings {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $buffers] != 1 || [[[lindex $buffers 0] getMaster] getName] ne $port_buffer} {
        continue
    }
    set buffer [lindex $buffers 0]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set far [other_side $buffer [expr {$input ? "Y" : "A"}]]
    if {[llength $far] != 1 || [[[lindex $far 0] getInst] getName] ni $south_row} {
        continue
    }
    $buffer swapMaster $strong
    set_dont_touch [list [get_cells [$buffer getName]] [get_nets [$net getName]] \
        [get_nets [[[lindex $far 0] getNet] getName]]]
    lappend crossings [list [$buffer getName] [$bterm getName] $input [[lindex $far 0] getName]]
}
puts "Crossing drivers: [llength $crossings] $crossing_buffer"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every key bus and the result path meet in the band above the PHY, whose
# lower layers ran short of tracks in the strip's first global route. Cells
# there are held to a lower density while they are spread. The blockage goes
# again afterwards, because the legalizer takes it as a hard one.
set phy_box [[$block findInst u_phy] getBBox]
set keepout [expr {round($phy_keepout * $dbu)}]
set band [odb::dbBlockage_create $block [expr {[$phy_box xMin] - $keepout}] [$phy_box yMax] \
    [expr {[$phy_box xMax] + $keepout}] [expr {[$phy_box yMax] + round($phy_band_height * $dbu)}]]
$band setMaxDensity [expr {100 * $phy_band_density}]

global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $band

set core_top [[$block getCoreArea] yMax]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set band_y [expr {$core_top - ($port_rows / 2) * $row}]
foreach crossing $crossings {
    lassign $crossing name port input pin
    set buffer [$block findInst $name]
    if {$input} {
        set box [[$block findBTerm $port] getBBox]
        set y $band_y
    } else {
        set iterm [$block findITerm $pin]
        set box [$iterm getBBox]
        set y [expr {[[[$iterm getInst] getBBox] yMax] + round($row_halo * $dbu) + $row}]
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$strong getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    unset_dont_touch [get_cells $name]
}

report_setup 4_global_place

save_stage 4_global_place
