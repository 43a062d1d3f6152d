# ============================================================================
# global_place.tcl: timing-driven global placement of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 3_scan_swap
read_timing

global_placement -timing_driven -density $place_density
report_setup 4_global_place

save_stage 4_global_place
