# ============================================================================
# grid.tcl: M1 and M2 rails, M5 straps and SRAM supply
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The straps are the partition's supply pins. The top level reaches them from
# its own M6 straps, so nothing here goes above M5.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro, and the straps
# cross them.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Wiring band
# ----------------------------------------------------------------------------

# The band above the exact-match SRAM holds no cells, so its rails need the
# straps only in its two edge rows of each side, one rail of each net, which
# join the straps over that SRAM to the grid. The via stacks of the other rows would take M3 and M4 tracks from
# the wires that cross the band.
lassign [wiring_band] band_x0 band_y0 band_x1 band_y1
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [um [$site getHeight]]
set removed 0
foreach net [list $power_net $ground_net] {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
            } elseif {[[$box getTechLayer] getName] ne "M3"} {
                continue
            }
            set x [um [$box xCenter]]
            set y [um [$box yCenter]]
            if {$x > $band_x0 && $x < $band_x1
                    && $y > $band_y0 + 2 * $row_height && $y < $band_y1 - 2 * $row_height} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
figure "via stacks and pads removed in the wiring band: $removed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 2_grid
