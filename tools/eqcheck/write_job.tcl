# ============================================================================
# write_job.tcl: reference, inputs and eqcheck job of one level
# ============================================================================

# Synthesis folder of the level, netlist to prove, work folder, clocks
lassign $argv synth_dir netlist work_dir
set clocks [lrange $argv 3 end]
set here [file dirname [file normalize [info script]]]

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job goes into the resolved work folder and every input one
# folder below it.
set work_dir [file normalize $work_dir]
set inputs $work_dir/in
file delete -force $work_dir
file mkdir $inputs

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set channel [open $synth_dir/reference.args]
set words [split [string trim [read $channel]] \n]
close $channel
set top [lindex $words [expr {[lsearch -exact $words --top] + 1}]]

# Scan chains are stitched after placement, so their outputs are compared in
# neither design.
exec gatesyn ref {*}$words --remove-port scan_out --threads 4 \
    --findings $inputs/reference.findings -o $inputs/reference.v 2>@stderr

# An x that the RTL writes or leaves undriven must be taken as free.
set golden_x free
set channel [open $inputs/reference.findings]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set channel [open $netlist]
set text [read $channel]
close $channel

# Drop scan_out from the top's port list and keep it as a plain wire.
set header "module\\s+\\\\?${top}\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header $text -> list]} {
    error "no module $top in $netlist"
}
lassign $list first last
set ports {}
foreach port [split [string range $text $first $last] ,] {
    if {[string trim $port] ne "scan_out"} {
        lappend ports [string trim $port]
    }
}
set text [string replace $text $first $last [join $ports ", "]]
regsub -line {^(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text

set channel [open $inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

file copy $synth_dir/stages $inputs/stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set libraries {}
foreach {flag value} $words {
    if {$flag eq "--lib"} {
        lappend libraries '$value'
    }
}

# With two asynchronous clocks the control rule gives no answer, so it is off
# there and the crossings are left to the sign-off crossings check.
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

set channel [open $here/job.yaml.in]
set template [read $channel]
close $channel
set job [string map [list \
    @TOP@          $top \
    @LIBERTY@      [join $libraries ", "] \
    @GOLDEN_X@     $golden_x \
    @CLOCKS@       [join [lmap clock $clocks {format '%s' $clock}] ", "] \
    @CONTROL_RULE@ $control_rule \
    @BUDGET@       3600 \
] $template]

set channel [open $work_dir/job.yaml w]
puts -nonewline $channel $job
close $channel
puts $work_dir
