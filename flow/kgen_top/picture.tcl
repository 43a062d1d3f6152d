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

# The floorplan shows the grid; the placed top shows the cells without it.
set options {}
if {$::env(PICTURE_KIND) eq "placed"} {
    foreach control {Nets/Power Nets/Ground} {
        lappend options -display_option [list $control false]
    }
}
save_image -width 2400 {*}$options $::env(PICTURE)
