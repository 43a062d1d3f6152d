// ============================================================================
// kgen_top.sv: Falster-KGEN top level
// ============================================================================

module kgen_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // Tuples
    input  logic         tuple0_valid,
    output logic         tuple0_ready,
    input  logic [319:0] tuple0_data,
    input  logic         tuple1_valid,
    output logic         tuple1_ready,
    input  logic [319:0] tuple1_data,
    input  logic         tuple2_valid,
    output logic         tuple2_ready,
    input  logic [319:0] tuple2_data,
    input  logic         tuple3_valid,
    output logic         tuple3_ready,
    input  logic [319:0] tuple3_data,

    // Results
    output logic         result0_valid,
    output logic [79:0]  result0_data,
    output logic         result1_valid,
    output logic [79:0]  result1_data,
    output logic         result2_valid,
    output logic [79:0]  result2_data,
    output logic         result3_valid,
    output logic [79:0]  result3_data,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [39:0]  scan_in,
    output logic [39:0]  scan_out
);

    logic                core_reset_n;
    logic                apb_reset_n;
    logic [3:0]          key_valid;
    logic [3:0]          key_ready;
    logic [3:0][303:0]   key_data;
    logic                twr_valid;
    logic [2:0]          twr_table;
    logic [7:0]          twr_index;
    logic [127:0]        twr_data;
    logic [3:0]          twr_done;

    logic                phy_key_valid;
    logic [1:0]          phy_key_source;
    logic [303:0]        phy_key_data;
    logic                phy_key_credit;
    logic                phy_result_valid;
    logic [1:0]          phy_result_source;
    logic [79:0]         phy_result_data;
    logic                phy_reg_sel;
    logic                phy_reg_enable;
    logic                phy_reg_write;
    logic [9:0]          phy_reg_addr;
    logic [31:0]         phy_reg_wdata;
    logic [31:0]         phy_reg_rdata;
    logic                phy_reg_ready;
    logic                phy_reg_error;

    // ------------------------------------------------------------------------
    // Partitions, west to east
    // ------------------------------------------------------------------------

    kgen_partition u_part0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .tuple_valid (tuple0_valid),
        .tuple_ready (tuple0_ready),
        .tuple_data  (tuple0_data),
        .key_valid   (key_valid[0]),
        .key_ready   (key_ready[0]),
        .key_data    (key_data[0]),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (twr_done[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:0]),
        .scan_out    (scan_out[7:0])
    );

    kgen_partition u_part1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .tuple_valid (tuple1_valid),
        .tuple_ready (tuple1_ready),
        .tuple_data  (tuple1_data),
        .key_valid   (key_valid[1]),
        .key_ready   (key_ready[1]),
        .key_data    (key_data[1]),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (twr_done[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:8]),
        .scan_out    (scan_out[15:8])
    );

    kgen_partition u_part2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .tuple_valid (tuple2_valid),
        .tuple_ready (tuple2_ready),
        .tuple_data  (tuple2_data),
        .key_valid   (key_valid[2]),
        .key_ready   (key_ready[2]),
        .key_data    (key_data[2]),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (twr_done[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[23:16]),
        .scan_out    (scan_out[23:16])
    );

    kgen_partition u_part3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .tuple_valid (tuple3_valid),
        .tuple_ready (tuple3_ready),
        .tuple_data  (tuple3_data),
        .key_valid   (key_valid[3]),
        .key_ready   (key_ready[3]),
        .key_data    (key_data[3]),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (twr_done[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[31:24]),
        .scan_out    (scan_out[31:24])
    );

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------

    kgen_spine u_spine (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .core_reset_n      (core_reset_n),
        .apb_reset_n       (apb_reset_n),
        .key_valid         (key_valid),
        .key_ready         (key_ready),
        .key_data          (key_data),
        .twr_valid         (twr_valid),
        .twr_table         (twr_table),
        .twr_index         (twr_index),
        .twr_data          (twr_data),
        .twr_done          (twr_done),
        .result_valid      ({result3_valid, result2_valid, result1_valid, result0_valid}),
        .result_data       ({result3_data, result2_data, result1_data, result0_data}),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .phy_key_valid     (phy_key_valid),
        .phy_key_source    (phy_key_source),
        .phy_key_data      (phy_key_data),
        .phy_key_credit    (phy_key_credit),
        .phy_result_valid  (phy_result_valid),
        .phy_result_source (phy_result_source),
        .phy_result_data   (phy_result_data),
        .phy_reg_sel       (phy_reg_sel),
        .phy_reg_enable    (phy_reg_enable),
        .phy_reg_write     (phy_reg_write),
        .phy_reg_addr      (phy_reg_addr),
        .phy_reg_wdata     (phy_reg_wdata),
        .phy_reg_rdata     (phy_reg_rdata),
        .phy_reg_ready     (phy_reg_ready),
        .phy_reg_error     (phy_reg_error),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[39:32]),
        .scan_out          (scan_out[39:32])
    );

    // ------------------------------------------------------------------------
    // PHY macro
    // ------------------------------------------------------------------------

    lookaside_phy u_phy (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .key_valid     (phy_key_valid),
        .key_source    (phy_key_source),
        .key_data      (phy_key_data),
        .key_credit    (phy_key_credit),
        .result_valid  (phy_result_valid),
        .result_source (phy_result_source),
        .result_data   (phy_result_data),
        .pclk          (pclk),
        .presetn       (apb_reset_n),
        .reg_sel       (phy_reg_sel),
        .reg_enable    (phy_reg_enable),
        .reg_write     (phy_reg_write),
        .reg_addr      (phy_reg_addr),
        .reg_wdata     (phy_reg_wdata),
        .reg_rdata     (phy_reg_rdata),
        .reg_ready     (phy_reg_ready),
        .reg_error     (phy_reg_error)
    );

endmodule
