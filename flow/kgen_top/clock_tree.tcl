# ============================================================================
# clock_tree.tcl: clock trees and timing repair of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 6_detail_place {ss ff}
read_timing

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree mostly runs, rather than
# at the platform's mean clock resistance.
set_wire_rc -clock -layer $clock_estimate_layer

# The partitions' clock pins and the PHY's carry their internal insertion
# as a clock-tree path in their views. The builder counts it, so each of
# them is clocked ahead of the spine's registers by that much.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The builder clocks each partition ahead by the latest insertion of its
# view, which puts the partition's registers before the spine's. A partition
# shares the spine's mean arrival when its pin leads by the view's midway
# insertion, so buffers are added ahead of each pin, one at a time, until
# the pin is within half a buffer of that.
read_timing 1
estimate_parasitics -placement

# Rising insertion of a view's clock-tree path at a clock slew, interpolated
proc view_insertion {file kind slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    set template [string_between $text "cell_rise(" ")" $at]
    set values [split [string_between $text "values(\"" "\"" $at] ,]
    set at [string first "lu_table_template($template)" $text]
    set slews [split [string_between $text "index_1(\"" "\"" $at] ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

proc string_between {text open close start} {
    set first [expr {[string first $open $text $start] + [string length $open]}]
    string range $text $first [expr {[string first $close $text $first] - 1}]
}

set mean [mean_clock_arrival clk ss]
foreach inst [get_cells u_part*] {
    set name [get_full_name $inst]
    set pin $name/clk
    set added 0
    while {1} {
        set slew [get_property [get_pins $pin] slew_max_rise]
        set lead [expr {([view_insertion [dict get $partition_libs ss] min $slew]
                         + [view_insertion [dict get $partition_libs ss] max $slew]) / 2}]
        set short [expr {$mean - $lead - [clock_arrival $pin clk ss]}]
        if {$added > 0 && $short < $step / 2 || $added == 0 && $short < $clock_trim_least} {
            break
        }
        if {$added == $clock_trim_most} {
            error "$pin is still $short ps early after $added trim buffers"
        }
        set before [clock_arrival $pin clk ss]
        set buffer [insert_buffer -buffer_cell $clock_trim_buffer -load_pins [get_pins $pin] \
            -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {[clock_arrival $pin clk ss] - $before}]
        incr added
    }
    puts [format "Clock trim %s: %d buffers, pin %.1f ps ahead of the mean, view insertion %.1f ps" \
        $name $added [expr {$mean - [clock_arrival $pin clk ss]}] $lead]
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival, which only the built tree
# gives, so the constraints are read again.
read_timing 1
estimate_parasitics -placement
report_clock_arrivals 7_clock_tree.before_repair
puts "PHY capture registers with the flow's hold margin: $::phy_capture_registers"
report_hold 7_clock_tree.before_repair

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

report_clock_arrivals 7_clock_tree
report_setup 7_clock_tree
report_hold 7_clock_tree
report_design_area

save_stage 7_clock_tree
