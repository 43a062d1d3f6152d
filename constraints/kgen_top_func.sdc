# ============================================================================
# kgen_top_func.sdc: top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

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

# The partitions' SRAMs have only a typical view, and the PHY's three views
# carry one set of figures, so both get twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */lookaside_phy}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late  -cell_delay 1.10 $typical_only
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

# Tuple
set_input_delay  {*}$core_outside -max 450 [get_ports {tuple*_valid tuple*_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {tuple*_valid tuple*_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {tuple*_ready}]
set_output_delay {*}$core_outside -min 0   [get_ports {tuple*_ready}]

# Result
set_output_delay {*}$core_outside -max 500 [get_ports {result*_valid result*_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {result*_valid result*_data[*]}]

# Scan chains 0 to 38, with the tuple and result budgets
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 450 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Port budgets on pclk
# ----------------------------------------------------------------------------

# APB
set_input_delay  {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 39, with the APB budget
set_input_delay  {*}$apb_outside -max 5000 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[39]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The raw resets have no budget of their own. A delay of 0 ties each to its
# clock, so that every input has one, and the bounds below time them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]

# rst_n is asserted at any time and reaches only the core reset
# synchronizer, whose release is two flops deep. Bound the raw net to one clk
# period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# Assertion has no clock edge to hold to.
set_false_path -hold -from [get_ports rst_n]

# presetn likewise reaches only the APB reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 1000
# Assertion has no clock edge to hold to.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Table-write crossing between pclk and clk
# ----------------------------------------------------------------------------

set request_launch [get_pins {u_spine.u_apb.request$*/CLK}]
set request_capture [get_pins {u_spine.u_twr.u_request_sync.stage[0]*/D}]
set acknowledge_launch [get_pins {u_spine.u_twr.acknowledge$*/CLK}]
set acknowledge_capture [get_pins {u_spine.u_twr.u_acknowledge_sync.stage[0]*/D}]
set staged_launch [get_pins {
    u_spine.u_apb.launch_table*/CLK
    u_spine.u_apb.launch_index*/CLK
    u_spine.u_apb.launch_data*/CLK
}]
set staged_capture [get_pins {
    u_spine.u_twr.twr_table*/D
    u_spine.u_twr.twr_index*/D
    u_spine.u_twr.twr_data*/D
}]

# The handshake request enters the clk domain through a two-flop
# synchronizer. Bound the wire to its first stage to one clk period, so that
# the synchronizer keeps nearly all of its settling time.
set_max_delay -ignore_clock_latency -from $request_launch -to $request_capture 1000
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from $request_launch -to $request_capture

# The acknowledge returns to pclk through its own two-flop synchronizer,
# bounded the same way.
set_max_delay -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_capture 1000
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from $acknowledge_launch -to $acknowledge_capture

# The launch copy of the staged write loads only as the request rises, and
# holds still while the request is high and for a pclk cycle after it falls,
# which outlasts the synchronized request. clk takes it only on the
# synchronized request, two or more clk cycles after it settles. One clk
# period bounds its skew against the request.
set_max_delay -ignore_clock_latency -from $staged_launch -to $staged_capture 1000
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from $staged_launch -to $staged_capture
