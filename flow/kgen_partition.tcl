# ============================================================================
# kgen_partition.tcl: partition floorplan, grid, scan and placement settings
# ============================================================================

set design             kgen_partition
set threads            8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_flavours        {R L SL}
set sram_masters       {fakeram_256x64 fakeram_256x128}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Starting utilization is the scan netlist's cell area over the core less
# the macros and their halos.
set utilization        0.53
set utilization_margin 0.01
set placed_utilization_max 0.60

set core_margin        1.08
set rail_clearance     0.108

# The core of the outline frozen at RTL freeze
set frozen_core        {81.270 95.040}

# The top lines up four partitions, the spine and a channel between each pair
# of neighbours. Partitions of die area A and height H make that strip
# 4 A / H + s wide, with s the spine and four channels, so a strip ratio r
# needs r H^2 - s H - 4 A = 0.
set strip_ratio        4.5
set strip_ratio_margin 0.1
set spine_width        72.0
set channel_max        12.0
set channel_planned    8.0

proc strip_height {die_area} {
    global strip_ratio spine_width channel_planned
    set fixed [expr {$spine_width + 4 * $channel_planned}]
    expr {($fixed + sqrt($fixed ** 2 + 16 * $strip_ratio * $die_area)) / (2 * $strip_ratio)}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# name     master            wrapper   orientation
set srams {
    range  fakeram_256x128   u_range   R0
    exact  fakeram_256x128   u_exact   MY
    prefix fakeram_256x64    u_prefix  R0
}
set sram_channel       12.0

# The halo covers both sides and the top. The pins need only one side, but
# the tools differ in which side of a mirrored SRAM they take for it.
set sram_halo_pin      2.16
set sram_halo_top      1.08

# The band in front of the prefix SRAM's pin edge stays at most this full,
# which leaves room for the hold cells of the SRAM inputs.
set pin_band_width     3.24
set pin_band_density   70

# Every wire between the channel's SRAM pins and the west half runs up the
# channel on its few vertical tracks, so the channel's cells stay sparser.
set channel_density    45

# All wiring between the west half and the channel crosses the band above
# the exact-match SRAM, which therefore holds no cells. The wires turn into
# it at both ends, where cells stay at about a third of full density.
set mouth_density      35
set mouth_depth        6.0

# A gap between macros narrower than this gets a hard blockage.
set sliver_max         8.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# edge   layer  from   to     pins, in order along the edge (south to north,
#                             west to east), as glob patterns or bit ranges;
#                             buses by index
# The table-write pins lie highest, next to the band above the SRAMs that
# their data crosses to the channel. The tuple's port fields (bits 63:32)
# lie above the channel, whose compare logic reads them, so that they need
# not cross the band.
set pin_groups {
    west   M4   0.28   0.76   {key_data[*] key_valid key_ready}
    west   M4   0.78   0.81   {rst_n clk}
    west   M4   0.83   0.99   {twr_done twr_valid twr_table[*] twr_index[*] twr_data[*]}
    north  M5   0.02   0.62   {tuple_valid tuple_ready tuple_data[0:31] tuple_data[64:319]}
    north  M5   0.63   0.65   {test_mode scan_en}
    north  M5   0.66   0.79   {tuple_data[32:63]}
}
set pin_min_distance   2

# The floorplan then puts every pin where release 1.2 has it, so that every
# variant drops into the same top. The pin placer alone would move them
# with the netlist.
set pin_list           [file join [file dirname [info script]] pins kgen_partition.tcl]

# Chain i takes the i-th pair of slots from the west in this span.
set scan_pins          {scan_in scan_out}
set scan_pin_edge      north
set scan_pin_span      {0.81 0.99}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set supply_voltage     0.63
set rail_width         0.018
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        2.16
set strap_offset       0.54

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance       25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_chain_max     600
set scan_enable_port   scan_en
set scan_clock         clk
set scan_enable_fanout 32

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# corner  library corner
set repair_corners {
    slow    SS
    typical TT
    fast    FF
}

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set clock_wire_layer   M5

# Flat timing reads hold inside the partition up to 6 ps worse than the
# partition alone, so hold is repaired to that margin.
set setup_margin       10
set hold_margin        6

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers      M2-M5
set clock_layers       M4-M5
set top_layer          M5
set place_density      0.60

# Share of each layer's tracks kept from global routing for pin access, as
# placement reckons it and as global routing uses it. Global routing keeps
# less on the vertical layers, since the crowded tops of the channel and of
# the west half hold few pins.
set layer_adjustments  {M2 0.20 M3 0.25 M4 0.05 M5 0.15}
set route_adjustments  {M2 0.20 M3 0.10 M4 0.05 M5 0.10}

set route_iterations   100
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
