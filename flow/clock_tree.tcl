# ============================================================================
# clock_tree.tcl: register clock tree, timing repair at all corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place $repair_corners
read_timing 0 1

# The delay cells, barred from placement for their weak drive, pad hold
# paths at half the area of buffers.
unset_dont_use $hold_cells
keep_scan_enable_tree

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. They are taken off the clock for the build and join
# the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable {*}$::env(PNR_OPTIONS)

# A leaf of the register tree is a buffer that drives register clock pins
# and reaches the clock root through buffers alone.
proc ungated {net root} {
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}

# Each SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so
# it gets a buffer of its own beside a leaf buffer of the register tree, fed
# from the same net.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers} { lappend leaves $inst $net }
}

foreach {sram root} $sram_clocks {
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set best ""
    foreach {driver net} $leaves {
        if {![ungated $net $root]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf_driver $driver
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree for [$sram getName]"
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set name   "sram_clock_[lindex [split [$sram getName] .] 0]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    figure [format "%-30s from %s beside %s, %.1f um off" [$sram getName] [$parent getName] \
                [$leaf_driver getName] [um $best]]
}
global_connect

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
figure "behind the tree, before repair"
report_corners 7_clock_tree_built

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
figure "after repair"
report_corners 7_clock_tree
report_clock_skew -digits 1 > $report_dir/7_clock_tree.skew.rpt

# Spread of the register clock arrivals about their mean, and the slowest
# clock pin edge
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set spread [tcl::mathfunc::max {*}[lmap time [dict values $pins] {expr {abs($time - $mean)}}]]
    figure [format "%-7s clock mean arrival %.1f ps, registers within %.1f ps" $corner $mean $spread]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
figure [format "slowest register clock edge %.1f ps (worst corner)" $slew]

lassign [utilization] cells free ratio
figure [format "utilization            %.1f um2 over %.1f um2, %.1f %%" $cells $free [expr {100 * $ratio}]]

save_stage 7_clock_tree
