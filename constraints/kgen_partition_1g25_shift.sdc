# ============================================================================
# kgen_partition_1g25_shift.sdc: 1.25 GHz partition constraints, scan shift and capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is held and scan_en left free, so that both the shift paths and
# the capture paths through the SRAM test boundaries are timed here.
set_case_analysis 1 [get_ports test_mode]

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

# The top's shift budget is 3 ns at every port. The top's scan_en tree
# reaches the partition pins at up to 4.3 ns, so scan_en and scan_in get
# 5 ns here. The other inputs get 4.5 ns, since the top's port buffers add
# to the tuple inputs, and outputs 3.5 ns, since the top's port buffers
# follow them. These figures come from the budget check of the routed top.

# Scan
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Tuple
set_input_delay  {*}$outside -max 4500 [get_ports {tuple_valid tuple_data[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {tuple_valid tuple_data[*]}]
set_output_delay {*}$outside -max 3500 [get_ports tuple_ready]
set_output_delay {*}$outside -min 0    [get_ports tuple_ready]

# Key
set_output_delay {*}$outside -max 3500 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$outside -min 0    [get_ports {key_valid key_data[*]}]
set_input_delay  {*}$outside -max 4500 [get_ports key_ready]
set_input_delay  {*}$outside -min 0    [get_ports key_ready]

# Table write
set_input_delay  {*}$outside -max 4500 [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {twr_valid twr_table[*] twr_index[*] twr_data[*]}]
set_output_delay {*}$outside -max 3500 [get_ports twr_done]
set_output_delay {*}$outside -min 0    [get_ports twr_done]

# Reset, already synchronized to clk in the spine
set_input_delay  {*}$outside -max 4500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0    [get_ports rst_n]
