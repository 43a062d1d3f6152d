# ============================================================================
# picture.tcl: layout picture of a stage DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] $::env(LEVEL).tcl]
source [file join [file dirname [info script]] geometry.tcl]
set_thread_count $threads

read_lefs $platform_dir $vt_flavours $sram_masters
read_def $::env(PICTURE_DEF)

# The supply straps hide the cells of a placed picture.
set options {}
if {!$::env(PICTURE_SUPPLY)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
