# ============================================================================
# dump_layout.tcl: cells, rows, macros and route demand for spare planning
# ============================================================================

# One session reads one database: the placed layout or the global route.
set database $::env(PLAN_DB)
set part     $::env(PLAN_PART)
set out_dir  $::env(PLAN_OUT_DIR)
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "expected 1000 database units per micron"
}

proc um {value} {
    format %.3f [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Cells, rows and macros of the placed layout
# ----------------------------------------------------------------------------

if {$part eq "layout"} {
    set channel [open $out_dir/layout.tsv w]
    set die [$block getDieArea]
    puts $channel "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $channel "row\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set kind [expr {[$blockage isSoft] ? "soft" : [$blockage getMaxDensity] > 0 ? "partial" : "hard"}]
        puts $channel "blockage\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t$kind"
    }
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            puts $channel "macro\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t[$inst getName]\t[$master getName]"
            continue
        }
        if {![string match CORE* [$master getType]] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
        puts $channel "cell\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]\t[$inst getName]\t[$master getName]"
        incr cells
    }
    close $channel
    puts "Cells $cells"
    exit
}

# ----------------------------------------------------------------------------
# Route demand of the global route
# ----------------------------------------------------------------------------

# Each guide adds one track of demand to every gcell that it covers on its
# layer. The planner sets that against the layer's tracks in a gcell.
set tech [$block getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]

set demand [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step} {
                dict incr demand "$layer [expr {$x / $step}] [expr {$y / $step}]"
            }
        }
    }
}

set channel [open $out_dir/demand.tsv w]
puts $channel "gcell\t[um $step]"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $channel "layer\t[$layer getName]\t[um [$layer getPitch]]\t[string tolower [$layer getDirection]]"
}
dict for {key count} $demand {
    puts $channel "demand\t[join $key \t]\t$count"
}
close $channel
puts "Demand gcells [dict size $demand]"
