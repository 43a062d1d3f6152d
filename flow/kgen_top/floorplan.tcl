# ============================================================================
# floorplan.tcl: die, macros, rows and pins of kgen_top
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

# West to east: two partitions, the spine, two partitions, with a channel
# between every pair of neighbours.
set core_width [expr {4 * $partition_width + $spine_width + 4 * $channel}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
# Rows above the partitions hold the buffers and hold pads of the ports
# that stand over them.
set core_height [expr {(ceil($partition_height / $row_height - 1e-6) + $port_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + $edge_margin}]

# The core reaches the south edge, so that no wire can squeeze between the
# macros and the edge; the north margin holds the pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $core_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set x $edge_margin
foreach {instance orientation} {u_part0 MY u_part1 MY spine {} u_part2 R0 u_part3 R0} {
    if {$instance eq "spine"} {
        set spine_x $x
        set x [expr {$x + $spine_width + $channel}]
        continue
    }
    place_macro -macro_name $instance -location [list $x 0] -orientation $orientation
    set x [expr {$x + $partition_width + $channel}]
}

# The PHY stands centred at the spine's south end.
set phy_master [[ord::get_db] findMaster lookaside_phy]
set phy_width [expr {[$phy_master getWidth] / double($dbu)}]
set phy_height [expr {[$phy_master getHeight] / double($dbu)}]
set phy_x [expr {$spine_x + ($spine_width - $phy_width) / 2}]
place_macro -macro_name u_phy -location [list $phy_x 0] -orientation R0

set edges {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-8s %-4s at %8.3f %8.3f, %7.3f x %7.3f um" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    if {[$inst getName] ne "u_phy"} {
        lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}

# Placing a macro snaps it to the tracks, so the channels are measured again.
set edges [lsort -real [concat {*}$edges $spine_x [expr {$spine_x + $spine_width}]]]
set channels {}
foreach {west east} [lrange $edges 1 end-1] {
    lappend channels [format %.3f [expr {$east - $west}]]
}
puts "Channels: $channels um"
foreach width $channels {
    if {$width > $channel_max} {
        error "A channel of $width um is over $channel_max um"
    }
}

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

# Placed ports snap to the edge and to a track, which needs no notice.
suppress_message PPL 70

# A port that only feeds or reads one partition pin on that partition's
# north edge stands straight above it, so the wire is a single drop on M5.
set spine_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set target ""
    if {[llength $iterms] == 1} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "kgen_partition"
            && [[$iterm getBBox] yMax] == [[$inst getBBox] yMax]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        lappend spine_ports [$bterm getName]
        continue
    }
    set pin_x [expr {([[$target getBBox] xMin] + [[$target getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer \
        -location [list $pin_x $die_height] -force_to_die_boundary
}

# The other ports line the spine's north edge in the order of the data flow:
# results of the west pipelines, clocks, resets and test, APB, results of the
# east pipelines.
set spine_order {
    result0_* result1_*
    rst_n clk scan_en test_mode scan_in* scan_out*
    pclk presetn apb_*
    result2_* result3_*
}
set ordered {}
foreach pattern $spine_order {
    foreach port [lsort -dictionary $spine_ports] {
        if {[string match $pattern $port] && $port ni $ordered} {
            lappend ordered $port
        }
    }
}
foreach port $spine_ports {
    if {$port ni $ordered} {
        error "Port $port has no place in the spine's pin order"
    }
}
set spine_x0 [format %.3f $spine_x]
set spine_x1 [format %.3f [expr {$spine_x + $spine_width}]]
set_io_pin_constraint -pin_names $ordered -region top:$spine_x0-$spine_x1 -group -order
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks

# A grade that keeps the pins of the release it derives from names their
# list in its settings, and every signal pin goes where that list has it.
if {[info exists pin_list]} {
    source $pin_list
    set listed {}
    foreach {name layer x y width height status} $pin_places {
        set option [expr {$status eq "placed" ? {-placed_status} : {}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$option
        lappend listed $name
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
            error "pin [$bterm getName] is not in $pin_list"
        }
    }
}

save_stage 1_floorplan
