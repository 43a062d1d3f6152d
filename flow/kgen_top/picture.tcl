# ============================================================================
# picture.tcl: picture of a kgen_top stage DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $partition_lef
read_lef $phy_lef
read_def $::env(PICTURE_DEF)

# The floorplan shows the grid; the placed and routed top show the cells
# and wires without it.
set options {}
if {$::env(PICTURE_KIND) ne "floorplan"} {
    foreach control {Nets/Power Nets/Ground} {
        lappend options -display_option [list $control false]
    }
}

# The small copy for the README is about 900 pixels wide. The band picture
# shows the port band over the west end of u_part2 and the channel beside it.
if {$::env(PICTURE_KIND) eq "band"} {
    set box [[[ord::get_db_block] findInst u_part2] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMax] / double($dbu)}]
    save_image -area [list [expr {$x - 10}] [expr {$y - 4}] [expr {$x + 20}] [expr {$y + 5}]] \
        -width 1200 {*}$options $::env(PICTURE)
} elseif {$::env(PICTURE_KIND) eq "routed_small"} {
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
    save_image -resolution [expr {$width / 900.0}] {*}$options $::env(PICTURE)
} else {
    save_image -width 2400 {*}$options $::env(PICTURE)
}
