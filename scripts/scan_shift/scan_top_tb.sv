// ============================================================================
// scan_top_tb.sv: scan checks of the top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

    logic               clk;
    logic               pclk;
    logic               reset_n;
    logic               scan_en;
    logic               test_mode;
    logic [39:0]        scan_in;
    logic [39:0]        scan_out;

    // Functional inputs, known and fixed
    logic [3:0]         tuple_valid;
    logic [3:0][319:0]  tuple_data;
    logic               apb_psel;
    logic               apb_penable;
    logic               apb_pwrite;
    logic [11:0]        apb_paddr;
    logic [31:0]        apb_pwdata;

    initial begin
        tuple_valid = 4'b1011;
        for (int pipeline = 0; pipeline < 4; pipeline++)
            tuple_data[pipeline] = {10{32'h5a3c_96e1 ^ (32'h1111_1111 * pipeline)}};
        apb_psel    = 1'b1;
        apb_penable = 1'b1;
        apb_pwrite  = 1'b1;
        apb_paddr   = 12'h808;
        apb_pwdata  = 32'hc3a5_0f69;
    end

    kgen_top dut (
        .clk           (clk),
        .rst_n         (reset_n),
        .pclk          (pclk),
        .presetn       (reset_n),
        .tuple0_valid  (tuple_valid[0]),
        .tuple0_ready  (),
        .tuple0_data   (tuple_data[0]),
        .tuple1_valid  (tuple_valid[1]),
        .tuple1_ready  (),
        .tuple1_data   (tuple_data[1]),
        .tuple2_valid  (tuple_valid[2]),
        .tuple2_ready  (),
        .tuple2_data   (tuple_data[2]),
        .tuple3_valid  (tuple_valid[3]),
        .tuple3_ready  (),
        .tuple3_data   (tuple_data[3]),
        .result0_valid (),
        .result0_data  (),
        .result1_valid (),
        .result1_data  (),
        .result2_valid (),
        .result2_data  (),
        .result3_valid (),
        .result3_data  (),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_sequencer #(
        .CHAINS (40)
    ) u_sequencer (
        .clk       (clk),
        .pclk      (pclk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
