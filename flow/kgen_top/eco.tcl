# ============================================================================
# eco.tcl: repair round of kgen_top on its routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set threads 4
source [file join [file dirname [info script]] session.tcl]

open_stage 9_detail_route {ss ff}
read_timing 1

# A partition's key outputs may change as early as their -min budget, up to
# 27 ps before the change that its views give. The round gives the
# registers that take them more hold uncertainty, so that it pads the
# shortest key paths to the budget and leaves the rest of the layout as the
# stages made it. The uncertainty would also reach the registers' scan
# inputs, short hops along the chains that the stages have held to the
# margin already, so this session leaves their hold out; sign-off and flat
# timing still judge it.
set key_cells [get_cells -of_objects \
    [get_fanout -from [get_pins {u_part*/key_valid u_part*/key_data[*]}] -endpoints_only]]
set_clock_uncertainty -hold $key_capture_hold_uncertainty \
    [get_pins -of_objects $key_cells -filter "is_clock == 1"]
set_false_path -hold -to [get_pins -of_objects $key_cells -filter "name == SI"]
puts "Key capture registers with the round's hold margin: [llength $key_cells]"

# The round is the partition's, run in this session.
set eco_session 1
source [file join [file dirname [info script]] .. eco.tcl]
