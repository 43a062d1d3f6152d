# ============================================================================
# detail_place.tcl: design repair and legal placement of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 5_spare_cells
read_timing

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

report_setup 6_detail_place
report_design_area

save_stage 6_detail_place

# Global routing runs here only for its overflow figures, after the database
# is saved.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/6_detail_place.congestion.rpt
