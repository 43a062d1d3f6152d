# ============================================================================
# floorplan.tcl: outline, SRAMs, halos, blockages, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------

# Every plain D flop becomes its SDFH twin after the floorplan, so the outline
# is sized for the twins' area.
set netlist_area 0.0
set scan_area    0.0
set flops        0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area $master]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] - drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [master_area $twin]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set row_height  [um [$site getHeight]]
set site_width  [um [$site getWidth]]

foreach {name master wrapper orient} $srams {
    set inst [find_sram $master $wrapper]
    dict set sram $name inst   $inst
    dict set sram $name orient $orient
    dict set sram $name width  [um [[$inst getMaster] getWidth]]
    dict set sram $name height [um [[$inst getMaster] getHeight]]
    dict set sram $name halo [list $sram_halo_pin 0.0 $sram_halo_pin $sram_halo_top]
}

# Lower-left corners in core coordinates for a core width. The range SRAM
# stands flush with the east edge, the exact-match SRAM mirrored one channel
# west of it, and the prefix SRAM in the west half, at most back to back with
# the exact-match SRAM.
proc sram_corners {core_width} {
    global sram sram_channel rail_clearance
    set range_x  [expr {$core_width + $rail_clearance - [dict get $sram range width]}]
    set exact_x  [expr {$range_x - $sram_channel - [dict get $sram exact width]}]
    set prefix_x [expr {min($core_width / 2.0, $exact_x) - [dict get $sram prefix width]}]
    return [dict create range $range_x exact $exact_x prefix $prefix_x]
}

# Halo box of an SRAM, clipped to the core.
proc halo_box {name x core_width} {
    global sram core_height
    lassign [dict get $sram $name halo] left bottom right top
    list [expr {max(0.0, $x - $left)}] 0.0 \
         [expr {min($core_width, $x + [dict get $sram $name width] + $right)}] \
         [expr {min($core_height, [dict get $sram $name height] + $top)}]
}

proc blocked_area {core_width} {
    set boxes {}
    dict for {name x} [sram_corners $core_width] {
        lappend boxes [halo_box $name $x $core_width]
    }
    union_area $boxes
}

# The height follows from the die area through the top strip, and the width
# from the height through the utilization, with the prefix SRAM moving with
# the width. Both are found by iteration from the bare SRAM area.
set sram_area 0.0
dict for {name entry} $sram {
    set sram_area [expr {$sram_area + [dict get $entry width] * [dict get $entry height]}]
}
set free_area  [expr {$scan_area / $utilization}]
set die_height [strip_height [expr {$free_area + $sram_area}]]
for {set pass 0} {$pass < 20} {incr pass} {
    set rows        [expr {int(($die_height - $core_margin) / $row_height)}]
    set core_height [expr {$rows * $row_height}]
    set core_width  [expr {$free_area / $core_height}]
    for {set step 0} {$step < 20} {incr step} {
        set wanted [expr {($free_area + [blocked_area $core_width]) / $core_height}]
        if {abs($wanted - $core_width) < $site_width / 2} break
        set core_width $wanted
    }
    set core_width [expr {round($wanted / $site_width) * $site_width}]
    set die_width  [expr {$core_margin + $core_width + $rail_clearance}]
    set height [strip_height [expr {$die_width * ($core_height + $core_margin)}]]
    if {int(($height - $core_margin) / $row_height) == $rows} break
    set die_height $height
}
# Once the outline is frozen, the netlist's own figures above are only
# reported, and the frozen core stands.
if {[info exists frozen_core]} {
    puts [format "derived core              %.3f x %.3f um" $core_width $core_height]
    lassign $frozen_core core_width core_height
    set die_width [expr {$core_margin + $core_width + $rail_clearance}]
}
set die_height [expr {$core_height + $core_margin}]
set blocked    [blocked_area $core_width]
set start_utilization [expr {$scan_area / ($core_width * $core_height - $blocked)}]

# The SRAMs stand on the south and east die edges, so no wire can pass under
# them. The margin on the pin edges keeps the straps clear of the pins, and
# the rails stop short of the east edge, where they would become pins.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin 0 [expr {$die_width - $rail_clearance}] \
                     [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set corners [sram_corners $core_width]
dict for {name x} $corners {
    set inst [dict get $sram $name inst]
    $inst setOrient [dict get $sram $name orient]
    $inst setLocation [dbu [expr {$core_margin + $x}]] 0
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}[lmap side [dict get $sram $name halo] {dbu $side}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Each halo has a top and no bottom, so the rows are cut here rather than
# by the tap placer.
proc cut_rows_under {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1
            || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
        set site   [$row getSite]
        set step   [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_x0 [$row_box xMin]
        set row_y  [$row_box yMin]
        set west_sites [expr {($x0 - $row_x0) / $step}]
        set east_x     [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {([$row_box xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

dict for {name x} $corners {
    set inst [dict get $sram $name inst]
    set box  [$inst getBBox]
    lassign [dict get $sram $name halo] left bottom right top
    cut_rows_under [list [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $bottom]}] \
                         [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $top]}]]
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Pin band of the prefix SRAM
set prefix_box [[dict get $sram prefix inst] getBBox]
set band_x1 [expr {[um [$prefix_box xMin]] - $sram_halo_pin}]
set band_x0 [expr {max($core_margin, $band_x1 - $pin_band_width)}]
if {$band_x1 - $band_x0 > $site_width} {
    create_blockage -max_density $pin_band_density \
        -region [list $band_x0 [um [$prefix_box yMin]] $band_x1 [expr {[um [$prefix_box yMax]] + $sram_halo_top}]]
}

# Wiring band. Its rows stay, so that the rails join the channel's grid to
# the west half's, but it holds no cells, taps included.
set band [wiring_band]
lassign [lmap edge $band {dbu $edge}] band_x0 band_y0 band_x1 band_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $band_x0 && [$box xMax] <= $band_x1
            && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        odb::dbInst_destroy $inst
    }
}
create_blockage -region $band

# Mouths of the band, west of it and at the top of the channel
set range_box [[dict get $sram range inst] getBBox]
lassign $band band_west band_south band_east band_north
create_blockage -max_density $mouth_density \
    -region [list [expr {$band_west - $mouth_depth}] [expr {$band_south - $mouth_depth}] \
                  $band_west $band_north]
create_blockage -max_density $mouth_density \
    -region [list $band_east [expr {$band_south - $mouth_depth}] [um [$range_box xMin]] $band_north]

# Channel, below its mouth
create_blockage -max_density $channel_density \
    -region [list $band_east 0 [expr {[um [$range_box xMin]] - $sram_halo_pin}] \
                  [expr {$band_south - $mouth_depth}]]

# A narrow gap between the prefix and exact-match SRAMs has no pin on either
# side and would strand the cells that the placer puts there.
set exact_box  [[dict get $sram exact inst] getBBox]
set gap_x0 [um [$prefix_box xMax]]
set gap_x1 [um [$exact_box xMin]]
if {$gap_x1 - $gap_x0 > $site_width && $gap_x1 - $gap_x0 < $sliver_max} {
    create_blockage -region [list $gap_x0 [um [$exact_box yMin]] \
                                  $gap_x1 [expr {[um [$exact_box yMax]] + $sram_halo_top}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set edge_names {west left east right north top south bottom}
foreach {edge layer from to patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $pattern]
    }
    if {$edge in {west east}} {
        set length $die_height
    } else {
        set length $die_width
    }
    set region [format "%s:%.3f-%.3f" [dict get $edge_names $edge] \
                    [expr {$from * $length}] [expr {$to * $length}]]
    set_io_pin_constraint -pin_names $names -region $region -group -order
}

# Each chain's input and output share a slot, in the order in which the
# chains are stitched from west to east.
lassign $scan_pins scan_in scan_out
lassign $scan_pin_span span_from span_to
set slot [expr {($span_to - $span_from) * $die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slot_x [expr {$span_from * $die_width + $chain * $slot}]
    set region [format "%s:%.3f-%.3f" [dict get $edge_names $scan_pin_edge] \
                    $slot_x [expr {$slot_x + $slot}]]
    set_io_pin_constraint -pin_names [list "$scan_in\[$chain\]" "$scan_out\[$chain\]"] \
        -region $region -group -order
}

place_pins -hor_layers M4 -ver_layers M5 \
    -min_distance $pin_min_distance -min_distance_in_tracks \
    -exclude right:* -exclude bottom:*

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

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} { incr taps }
}
# Four partitions and the spine in a row, with planned and widest channels
set strip_low  [expr {4 * $die_width + $spine_width + 4 * $channel_planned}]
set strip_high [expr {4 * $die_width + $spine_width + 4 * $channel_max}]

figure [format "netlist cell area      %9.1f um2" $netlist_area]
figure [format "with %5d SDFH flops   %9.1f um2" $flops $scan_area]
figure [format "core                   %9.3f x %.3f um" $core_width $core_height]
figure [format "die                    %9.3f x %.3f um" $die_width $die_height]
figure [format "macros and halos       %9.1f um2" $blocked]
figure [format "free area              %9.1f um2" [expr {$core_width * $core_height - $blocked}]]
figure [format "starting utilization   %9.1f %%" [expr {100 * $start_utilization}]]
figure [format "taps and endcaps       %9d" $taps]
figure [format "die strip              %9.1f to %.1f um, %.2f to %.2f : 1" \
          $strip_low $strip_high [expr {$strip_low / $die_height}] [expr {$strip_high / $die_height}]]

save_stage 1_floorplan
