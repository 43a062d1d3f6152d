# ============================================================================
# eco.tcl: repair round of kgen_top on its routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set threads 4
source [file join [file dirname [info script]] session.tcl]

open_stage 9_detail_route {ss ff}
read_timing 1

# The round is the partition's, run in this session.
set eco_session 1
source [file join [file dirname [info script]] .. eco.tcl]
