# ============================================================================
# kgen_partition_func.sdc: partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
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

# The budgets are revised from the budget check, which compares the flat
# arrival at every partition port of the routed top with them, and each
# keeps about 50 ps or more above what the top uses, since every change of
# the partition moves the top's repair. The top's tuple budget of 450 ps
# reaches the partition pins through the port buffer, hold pads and the
# band's wire at up to 514 ps: 600 ps in (tuple, scan_in). The table-write
# bus leaves spine registers and crosses the near partition's band to the
# far one, at up to 600 ps: 700 ps in. key_ready and the synchronized rst_n
# arrive by 461 ps: 550 ps in. Every output keeps 350 ps inside the
# partition: the top's buffers take tuple_ready and scan_out to the ports by
# 572 ps, and the key and twr_done reach the spine's registers by 555 ps.

# Tuple
set_input_delay  {*}$outside -max 600 [get_ports {tuple_valid tuple_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {tuple_valid tuple_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports tuple_ready]
set_output_delay {*}$outside -min 0   [get_ports tuple_ready]

# Key
set_output_delay {*}$outside -max 650 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {key_valid key_data[*]}]
set_input_delay  {*}$outside -max 550 [get_ports key_ready]
set_input_delay  {*}$outside -min 0   [get_ports key_ready]

# Table write
set_input_delay  {*}$outside -max 700 [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports twr_done]
set_output_delay {*}$outside -min 0   [get_ports twr_done]

# Reset, already synchronized to clk in the spine
set_input_delay  {*}$outside -max 550 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
