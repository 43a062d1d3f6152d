// ============================================================================
// kgen_table_write.sv: table write register and table decode
// ============================================================================

module kgen_table_write (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         twr_valid,
    input  logic [2:0]   twr_table,
    input  logic [7:0]   twr_index,
    input  logic [127:0] twr_data,
    input  logic         write_phase,
    output logic [7:0]   write_index,
    output logic [127:0] write_data,
    output logic         prefix_write,
    output logic         exact_write,
    output logic         range_write,
    output logic         source_root_write,
    output logic         destination_root_write,
    output logic         next_header_write
);

    localparam int TABLE_PREFIX           = 0;
    localparam int TABLE_EXACT            = 1;
    localparam int TABLE_RANGE            = 2;
    localparam int TABLE_SOURCE_ROOT      = 3;
    localparam int TABLE_DESTINATION_ROOT = 4;
    localparam int TABLE_NEXT_HEADER      = 5;

    logic [5:0] write_target;
    logic       write_clk;

    // Write register
    kgen_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (twr_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // The target is held one-hot. Tables 6 and 7 shift out of range and
    // select nothing.
    always_ff @(posedge write_clk) begin
        write_target <= 6'b1 << twr_table;
        write_index  <= twr_index;
        write_data   <= twr_data;
    end

    // Table selects, live in the write phase: the first cycle of the write
    // slot in the 1.0 GHz grade, its second in the 1.25 GHz grade
    assign prefix_write           = write_phase & write_target[TABLE_PREFIX];
    assign exact_write            = write_phase & write_target[TABLE_EXACT];
    assign range_write            = write_phase & write_target[TABLE_RANGE];
    assign source_root_write      = write_phase & write_target[TABLE_SOURCE_ROOT];
    assign destination_root_write = write_phase & write_target[TABLE_DESTINATION_ROOT];
    assign next_header_write      = write_phase & write_target[TABLE_NEXT_HEADER];

endmodule
