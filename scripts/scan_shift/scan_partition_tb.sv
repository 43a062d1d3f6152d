// ============================================================================
// scan_partition_tb.sv: scan checks of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_partition_tb;

    logic         clk;
    logic         unused_clk;
    logic         rst_n;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    // Functional inputs, known and fixed
    logic         tuple_valid;
    logic [319:0] tuple_data;
    logic         key_ready;
    logic         twr_valid;
    logic [2:0]   twr_table;
    logic [7:0]   twr_index;
    logic [127:0] twr_data;

    initial begin
        tuple_valid = 1'b1;
        tuple_data  = {10{32'h5a3c_96e1}};
        key_ready   = 1'b1;
        twr_valid   = 1'b1;
        twr_table   = 3'd2;
        twr_index   = 8'h93;
        twr_data    = {4{32'hc3a5_0f69}};
    end

    kgen_partition dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tuple_valid (tuple_valid),
        .tuple_ready (),
        .tuple_data  (tuple_data),
        .key_valid   (),
        .key_ready   (key_ready),
        .key_data    (),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_sequencer #(
        .CHAINS (8)
    ) u_sequencer (
        .clk       (clk),
        .pclk      (unused_clk),
        .reset_n   (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
