# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
read_timing

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

report_setup 4_global_place
save_stage 4_global_place
