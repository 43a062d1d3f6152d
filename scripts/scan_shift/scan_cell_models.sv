// ============================================================================
// scan_cell_models.sv: clock gates and SRAMs for the scan checks
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

// The cell models from Liberty leave the clock gates out, since they are
// given as a state table. A gate that opens on an unknown enable is
// reported, because a flop model loads its data on such an edge where the
// cell would leave it unknown.
`define SCAN_CLOCK_GATE(NAME) \
module NAME (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enable_latch; \
    always_latch \
        if (!CLK) \
            enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
    always @(posedge CLK) \
        if ($isunknown(enable_latch)) \
            $display("SCAN clock gate %m: unknown enable"); \
endmodule

`define SCAN_CLOCK_GATES(DRIVE) \
    `SCAN_CLOCK_GATE(ICG``DRIVE``_ASAP7_75t_R) \
    `SCAN_CLOCK_GATE(ICG``DRIVE``_ASAP7_75t_L) \
    `SCAN_CLOCK_GATE(ICG``DRIVE``_ASAP7_75t_SL)

`SCAN_CLOCK_GATES(x1)
`SCAN_CLOCK_GATES(x2)
`SCAN_CLOCK_GATES(x3)
`SCAN_CLOCK_GATES(x4)
`SCAN_CLOCK_GATES(x5)
`SCAN_CLOCK_GATES(x2p67DC)
`SCAN_CLOCK_GATES(x4DC)
`SCAN_CLOCK_GATES(x5p33DC)
`SCAN_CLOCK_GATES(x6p67DC)
`SCAN_CLOCK_GATES(x8DC)

// ----------------------------------------------------------------------------
// SRAMs
// ----------------------------------------------------------------------------

// Read data is unknown at every cycle, so that a capture register which
// takes it shows X.
`define SCAN_SRAM(NAME, BITS) \
module NAME ( \
    input  logic            clk, \
    input  logic            ce_in, \
    input  logic            we_in, \
    input  logic [7:0]      addr_in, \
    input  logic [BITS-1:0] wd_in, \
    output logic [BITS-1:0] rd_out \
); \
    assign rd_out = 'x; \
endmodule

`SCAN_SRAM(fakeram_256x64, 64)
`SCAN_SRAM(fakeram_256x128, 128)
