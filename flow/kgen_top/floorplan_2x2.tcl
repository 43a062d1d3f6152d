# ============================================================================
# floorplan_2x2.tcl: die, macros, rows and pins of the near-square top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

read_technology
read_libraries
read_verilog $netlist
link_design kgen_top
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partition_master [[ord::get_db] findMaster kgen_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# West to east: a partition column, the spine, a partition column, with a
# channel between neighbours. South to north: a partition row, the channel
# between the rows, a partition row and the port band.
set core_width [expr {2 * $partition_width + $spine_width + 2 * $channel}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set partition_rows [expr {int(ceil($partition_height / $row_height - 1e-6))}]
set north_row_y [expr {($partition_rows + $row_channel_rows) * $row_height}]
set core_height [expr {(2 * $partition_rows + $row_channel_rows + $port_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + $edge_margin}]

# The core reaches the south edge, so that no wire can squeeze between the
# macros and the edge; the north margin holds the pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $core_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um (%.2f:1), %.0f um2, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_width $core_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set column_x(west) $edge_margin
set spine_x [expr {$edge_margin + $partition_width + $channel}]
set column_x(east) [expr {$spine_x + $spine_width + $channel}]
set row_y(south) 0
set row_y(north) $north_row_y
foreach {instance row column orientation} $partition_places {
    place_macro -macro_name $instance -location [list $column_x($column) $row_y($row)] -orientation $orientation
}

# The PHY stands centred at the spine's south end.
set phy_master [[ord::get_db] findMaster lookaside_phy]
set phy_width [expr {[$phy_master getWidth] / double($dbu)}]
set phy_x [expr {$spine_x + ($spine_width - $phy_width) / 2}]
place_macro -macro_name u_phy -location [list $phy_x 0] -orientation R0

foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-8s %-4s at %8.3f %8.3f, %7.3f x %7.3f um" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}

# Placing a macro snaps it to the tracks, so the channels are measured again
# between the columns and the spine, and between the rows.
proc partition_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}
}
set channels {}
foreach {west east} {u_part1 spine spine u_part2 u_part0 spine spine u_part3} {
    set west_edge [expr {$west eq "spine" ? $spine_x + $spine_width : [lindex [partition_box $west] 2]}]
    set east_edge [expr {$east eq "spine" ? $spine_x : [lindex [partition_box $east] 0]}]
    lappend channels [format %.3f [expr {$east_edge - $west_edge}]]
}
foreach {south north} {u_part0 u_part1 u_part3 u_part2} {
    lappend channels [format %.3f [expr {[lindex [partition_box $north] 1] - [lindex [partition_box $south] 3]}]]
}
puts "Channels: $channels um"
foreach width $channels {
    if {$width > $channel_max} {
        error "A channel of $width um is over $channel_max um"
    }
}
puts [format "Band: %.3f um above the north row" \
    [expr {$core_height - [lindex [partition_box u_part1] 3]}]]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Cells keep 4 um from the PHY. Its halo cuts the rows there, which a
# placement blockage would not, so no tap lands inside the keep-out.
set phy [$block findInst u_phy]
set keepout [expr {round($phy_keepout * $dbu)}]
odb::dbBox_create $phy $keepout 0 $keepout $keepout

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal port goes on the north edge in the strip's west-to-east
# order, which the strip's pin list gives. The ports of each partition form
# one group, and the spine's ports another.
source $strip_pin_list
set strip_order {}
foreach {name layer x y width height status} $pin_places {
    lappend strip_order [list $x $name]
}
set strip_order [lmap entry [lsort -real -index 0 $strip_order] {lindex $entry 1}]

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
if {[lsort $ports] ne [lsort $strip_order]} {
    error "The strip's pin list and the netlist name different ports"
}

# The group of a port is the partition that its net alone reaches, else the
# spine. Each group must stand in one run of the strip's order.
proc port_group {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "kgen_partition"} {
        return [[[lindex $iterms 0] getInst] getName]
    }
    return spine
}
set groups {}
foreach port $strip_order {
    set group [port_group $port]
    if {![llength $groups] || [lindex $groups end 0] ne $group} {
        lappend groups [list $group {}]
    }
    lset groups end 1 [concat [lindex $groups end 1] [list $port]]
}
if {[lmap group $groups {lindex $group 0}] ne {u_part0 u_part1 spine u_part2 u_part3}} {
    error "The strip's order does not give one run for each group: [lmap group $groups {lindex $group 0}]"
}
foreach group $groups {
    puts [format "Pins of %-8s %4d" {*}[lreplace $group 1 1 [llength [lindex $group 1]]]]
}

# Placed ports snap to the edge and to a track, which needs no notice.
suppress_message PPL 70

# The ports stand at an even pitch along the edge, alternately on each pin
# layer, every one on the nearest free track of its layer.
set edge_x0 [expr {$edge_margin + $pin_edge_margin}]
set edge_x1 [expr {$die_width - $edge_margin - $pin_edge_margin}]
set pitch [expr {($edge_x1 - $edge_x0) / ([llength $strip_order] - 1)}]
foreach layer $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set track_origin($layer) [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set track_pitch($layer) [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    set last_track($layer) -1
}
set index 0
foreach port $strip_order {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [expr {$edge_x0 + $index * $pitch}]
    set track [expr {max(round(($x - $track_origin($layer)) / $track_pitch($layer)), $last_track($layer) + 2)}]
    set last_track($layer) $track
    set x [expr {$track_origin($layer) + $track * $track_pitch($layer)}]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}
puts [format "Pins: %d on %s, pitch %.4f um (%.2f a um) from %.3f to %.3f um" \
    [llength $strip_order] $pin_layers $pitch [expr {1 / $pitch}] $edge_x0 $edge_x1]

# The order is read back from the database, so that a snap that swapped two
# ports is found.
set placed {}
foreach port $strip_order {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
}
if {[lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}] ne $strip_order} {
    error "The placed pins are not in the strip's order"
}

save_stage 1_floorplan
