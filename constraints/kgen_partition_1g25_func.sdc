# ============================================================================
# kgen_partition_1g25_func.sdc: 1.25 GHz partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, test boundaries transparent. The layout
# flow sets ::flow_test_paths to leave both free, so that its hold repair
# also covers the shift and capture paths that the shift mode times.
if {![info exists ::flow_test_paths] || !$::flow_test_paths} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Test boundaries are transparent in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have only a typical view, so they get twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late  -cell_delay 1.10 $typical_only
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets started at 80% of the 1.0 GHz grade's, the same shares of the
# 800 ps period, and were revised from the budget check of the grade's first
# routed top (run 45). That top used up to 432.7 ps of the tuple inputs,
# 400.1 ps of scan_in, 435.0 ps of the table-write bus, 268.6 ps of key_ready
# and 299.2 ps of rst_n, and needed up to 492.2 ps after the output pins
# (scan_out; tuple_ready 488.2, key_data 468.7, twr_done 304.9). Each budget
# keeps about 45 ps or more above that: 480 ps in (tuple, scan_in), 500 ps for
# the table-write bus, 440 ps for key_ready and the synchronized rst_n, 560 ps
# out for tuple_ready and scan_out, 520 ps for the key and twr_done.

# Tuple
set_input_delay  {*}$outside -max 480 [get_ports {tuple_valid tuple_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {tuple_valid tuple_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports tuple_ready]
set_output_delay {*}$outside -min 0   [get_ports tuple_ready]

# Key
set_output_delay {*}$outside -max 520 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {key_valid key_data[*]}]
set_input_delay  {*}$outside -max 440 [get_ports key_ready]
set_input_delay  {*}$outside -min 0   [get_ports key_ready]

# Table write
set_input_delay  {*}$outside -max 500 [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_output_delay {*}$outside -max 520 [get_ports twr_done]
set_output_delay {*}$outside -min 0   [get_ports twr_done]

# Reset, already synchronized to clk in the spine
set_input_delay  {*}$outside -max 440 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max 480 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
