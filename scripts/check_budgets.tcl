# ============================================================================
# check_budgets.tcl: partition port budgets against the flat timing
# ============================================================================

# Run by tclsh or sta from the project's root, after the flat timing
# sessions of both modes at SS, FF and TT. Exit status 1 means a port used
# beyond its budget, 2 a check that could not run whole.

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "FAIL $message"
    exit 2
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "$path can't be read"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Inputs, each of which the environment may name
foreach {variable name default} [list \
        figures_dir BUDGET_FIGURES_DIR $root/build/flat \
        out_dir     BUDGET_OUT_DIR     $root/build/budgets \
        sdc(func)   BUDGET_FUNC_SDC    $root/constraints/kgen_partition_func.sdc \
        sdc(shift)  BUDGET_SHIFT_SDC   $root/constraints/kgen_partition_shift.sdc] {
    set $variable [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set modes {func shift}

# Setup is judged at SS and FF, hold at every corner that the flat timing
# runs.
set judged {max ss max ff min ss min ff min tt}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Every line that sets a port delay must have the form below, which counts
# from the mean clock arrival; any other line that names ports fails the
# check, since it could change what a budget means.
set delay_form {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(\{[^\{\}$]*\}|[^\s\{\}$\[]+(?:\[\*\])?)\]$}

# SDC names match bus bits with literal brackets.
proc port_patterns {words} {
    set names [expr {[string index $words 0] eq "\{" ? [lindex $words 0] : [list $words]}]
    lmap name $names { string map {\\ \\\\ [ \\[ ] \\]} $name }
}

proc read_budgets {path} {
    global delay_form
    set number 0
    set budgets {}
    set held {}
    set clocks {}
    set uncertainty {}
    foreach raw [read_lines $path] {
        incr number
        set line [string trim $raw]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^set_(input|output)_delay\M} $line]} {
            if {![regexp $delay_form $line -> direction side value ports]
                || ![string is double -strict $value]} {
                fail "$path:$number can't be parsed as a budget: $line"
            }
            lappend budgets [dict create direction $direction side $side value $value \
                                 patterns [port_patterns $ports] line $number used 0]
        } elseif {[regexp {^set_case_analysis\s+[01]\s+\[get_ports\s+([^\s\[\]\{\}$]+)\]$} $line -> port]} {
            lappend held $port
        } elseif {[regexp {^create_clock\s.*\[get_ports\s+([^\s\[\]\{\}$]+)\]$} $line -> port]} {
            lappend clocks $port
        } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+clk\]$} $line -> side value]} {
            if {![string is double -strict $value]} {
                fail "$path:$number can't be parsed: $line"
            }
            dict set uncertainty $side $value
        } elseif {[string match "*get_ports*" $line] || [string match "*clock_uncertainty*" $line]} {
            fail "$path:$number is no budget form that this check reads: $line"
        }
    }
    if {![llength $budgets]} {
        fail "$path has no port budgets"
    }
    foreach side {setup hold} {
        if {![dict exists $uncertainty $side]} {
            fail "$path sets no $side uncertainty on clk"
        }
    }
    dict create budgets $budgets held $held clocks $clocks uncertainty $uncertainty
}

# The budget of a port is the last line that names it, as in the SDC.
proc budget_of {mode direction side port} {
    global constraints
    set found {}
    set budgets [dict get $constraints($mode) budgets]
    for {set index 0} {$index < [llength $budgets]} {incr index} {
        set budget [lindex $budgets $index]
        if {[dict get $budget direction] ne $direction || [dict get $budget side] ne $side} {
            continue
        }
        foreach pattern [dict get $budget patterns] {
            if {[string match $pattern $port]} {
                set found $index
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

# Each session's file holds the clk period, each partition's mean early and
# late clock arrival at its registers, and for each port the early and late
# arrival (inputs) or hold and setup required time (outputs), all in ps.
proc read_figures {mode corner} {
    global figures_dir
    set path $figures_dir/${mode}_$corner.ports.tsv
    set figures [dict create path $path ports {} order {}]
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            period {
                dict set figures period [lindex $fields 1]
            }
            mean {
                lassign $fields - partition count early late
                dict set figures mean $partition [list $early $late]
            }
            input - output {
                lassign $fields direction partition port early late
                if {$early in {untimed unconnected} && $late eq ""} {
                    set times $early
                } elseif {[string is double -strict $early] && [string is double -strict $late]} {
                    set times [list $early $late]
                } else {
                    fail "$path:$number can't be parsed: $line"
                }
                dict set figures ports $partition $port [list $direction $times]
            }
            default {
                fail "$path:$number can't be parsed: $line"
            }
        }
    }
    if {![dict exists $figures period] || ![dict size [dict get $figures ports]]} {
        fail "$path holds no period or no ports"
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# One hardened partition stands for all four copies, whose clocks the top
# delivers at arrivals that spread by several ps. Every copy's port is
# therefore judged against the copy whose clock is worst for that check:
# the latest early arrival for input hold and output setup, the earliest
# late arrival for input setup and output hold.
proc charged_mean {figures partitions} {
    set early {}
    set late {}
    foreach partition $partitions {
        lassign [dict get $figures mean $partition] mean_early mean_late
        lappend early $mean_early
        lappend late $mean_late
    }
    list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] \
         [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
         [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
}

# Figures in ps, each against the port's last budget line. An input's late
# arrival less the mean late clock arrival is held to -max, its early
# arrival less the mean early one to -min. An output leaves the top the
# rest of the period: the period less the partition's setup uncertainty,
# plus the mean early arrival, less the setup required time is held to
# -max; the mean late arrival plus the hold uncertainty, less the hold
# required time, to -min. OpenSTA reads a delay with a reference pin alike:
# a -max input from the pin's late arrival, a -max output to its early one,
# and the reverse for -min.
proc figure_of {direction side times mean period uncertainty} {
    lassign $times early late
    lassign $mean mean_early mean_late
    if {$direction eq "input"} {
        return [expr {$side eq "max" ? $late - $mean_late : $early - $mean_early}]
    }
    if {$side eq "max"} {
        return [expr {$period - [dict get $uncertainty setup] + $mean_early - $late}]
    }
    expr {$mean_late + [dict get $uncertainty hold] - $early}
}

file mkdir $out_dir
set report_path $out_dir/budget_check.rpt
set report [open $report_path w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

set beyond 0
set misses {}
set untimed {}
set partitions {}
foreach mode $modes {
    set constraints($mode) [read_budgets $sdc($mode)]
    set uncertainty [dict get $constraints($mode) uncertainty]
    say "Budgets of $mode from $sdc($mode)"

    foreach {side corner} $judged {
        set figures [read_figures $mode $corner]
        set ports [dict get $figures ports]
        if {![llength $partitions]} {
            set partitions [lsort [dict keys $ports]]
        }
        if {[lsort [dict keys $ports]] ne $partitions} {
            fail "[dict get $figures path] covers [lsort [dict keys $ports]], not $partitions"
        }
        if {![info exists port_names]} {
            set port_names [lsort [dict keys [dict get $ports [lindex $partitions 0]]]]
        }
        foreach partition $partitions {
            if {[lsort [dict keys [dict get $ports $partition]]] ne $port_names} {
                fail "[dict get $figures path] lists other ports for $partition than for [lindex $partitions 0]"
            }
        }
        set tag [string toupper $corner]
        set count 0
        set over 0
        set spread_only 0
        set worst {}
        foreach partition $partitions {
            if {![dict exists $figures mean $partition]} {
                fail "[dict get $figures path] has no mean clock arrival of $partition"
            }
        }
        lassign [charged_mean $figures $partitions] charged_early charged_late spread_early spread_late
        set charged [list $charged_early $charged_late]
        foreach partition $partitions {
            set mean [dict get $figures mean $partition]
            dict for {port entry} [dict get $ports $partition] {
                lassign $entry direction times
                if {$port in [dict get $constraints($mode) clocks] || $port in [dict get $constraints($mode) held]} {
                    continue
                }
                set index [budget_of $mode $direction $side $port]
                if {$index eq ""} {
                    lappend misses "$mode: $direction $port has no -$side budget"
                    continue
                }
                set budget [lindex [dict get $constraints($mode) budgets] $index]
                dict set constraints($mode) budgets [lreplace [dict get $constraints($mode) budgets] $index $index \
                                                      [dict set budget used 1]]
                if {[llength $times] != 2} {
                    lappend untimed "$mode $tag: $partition/$port is $times at the top"
                    continue
                }
                incr count
                set value [dict get $budget value]
                set own [figure_of $direction $side $times $mean [dict get $figures period] $uncertainty]
                set figure [figure_of $direction $side $times $charged [dict get $figures period] $uncertainty]
                set excess [expr {$side eq "max" ? $figure - $value : $value - $figure}]
                set own_excess [expr {$side eq "max" ? $own - $value : $value - $own}]
                set key "$direction [dict get $budget line]"
                if {![dict exists $worst $key] || $excess > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $excess $partition $port $figure $value]
                }
                if {$excess > 0} {
                    incr over
                    set cause [expr {$own_excess > 0 ? "" : ", within on its own clock ([format %.1f $own] ps)"}]
                    if {$own_excess <= 0} {
                        incr spread_only
                    }
                    lappend lines($mode,$side,$corner) [format "    %-5s -%s %s  %-8s %-22s %-6s %8.1f ps against %6.1f ps, %+.1f ps%s" \
                                                            $mode $side $tag $partition $port $direction $figure $value $excess $cause]
                }
            }
        }
        if {!$count} {
            fail "$mode at $tag: no port of the partition was compared"
        }
        say [format "  -%s at %s: %d of %d port figures beyond budget, %d of them by the clock spread alone (spread %.1f ps early, %.1f ps late)" \
                 $side $tag $over $count $spread_only $spread_early $spread_late]
        foreach key [lsort -dictionary [dict keys $worst]] {
            lassign [dict get $worst $key] excess partition port figure value
            lassign $key direction line
            say [format "    worst on line %3d (%s -%s %g): %-8s %-22s %8.1f ps" \
                     $line $direction $side $value $partition $port $figure]
        }
        incr beyond $over
    }

    foreach budget [dict get $constraints($mode) budgets] {
        if {![dict get $budget used]} {
            lappend misses "$sdc($mode):[dict get $budget line] names no port of the partition"
        }
    }
}

# ----------------------------------------------------------------------------
# Ports beyond budget
# ----------------------------------------------------------------------------

foreach mode $modes {
    foreach {side corner} $judged {
        if {[info exists lines($mode,$side,$corner)]} {
            say "Beyond the -$side budget in $mode at [string toupper $corner]"
            foreach line [lsort -dictionary $lines($mode,$side,$corner)] {
                say $line
            }
        }
    }
}
foreach line [lsort -unique $untimed] {
    say "Untimed: $line"
}
close $report

if {[llength $misses]} {
    foreach line [lsort -unique $misses] {
        puts "MISS $line"
    }
    fail "[llength [lsort -unique $misses]] ports or budget lines are not covered, report in $report_path"
}
if {$beyond} {
    puts "FAIL $beyond port figures beyond their budgets, report in $report_path"
    exit 1
}
puts "PASS every partition port within its budgets, report in $report_path"
