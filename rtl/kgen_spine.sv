// ============================================================================
// kgen_spine.sv: key merge, result return, APB and table writes
// ============================================================================

module kgen_spine (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                pclk,
    input  logic                presetn,

    // Synchronized resets for the partitions and the PHY
    output logic                core_reset_n,
    output logic                apb_reset_n,

    // Partition keys
    input  logic [3:0]          key_valid,
    output logic [3:0]          key_ready,
    input  logic [3:0][303:0]   key_data,

    // Table-write broadcast
    output logic                twr_valid,
    output logic [2:0]          twr_table,
    output logic [7:0]          twr_index,
    output logic [127:0]        twr_data,
    input  logic [3:0]          twr_done,

    // Results
    output logic [3:0]          result_valid,
    output logic [3:0][79:0]    result_data,

    // APB
    input  logic                apb_psel,
    input  logic                apb_penable,
    input  logic                apb_pwrite,
    input  logic [11:0]         apb_paddr,
    input  logic [31:0]         apb_pwdata,
    output logic [31:0]         apb_prdata,
    output logic                apb_pready,
    output logic                apb_pslverr,

    // PHY pins
    output logic                phy_key_valid,
    output logic [1:0]          phy_key_source,
    output logic [303:0]        phy_key_data,
    input  logic                phy_key_credit,
    input  logic                phy_result_valid,
    input  logic [1:0]          phy_result_source,
    input  logic [79:0]         phy_result_data,
    output logic                phy_reg_sel,
    output logic                phy_reg_enable,
    output logic                phy_reg_write,
    output logic [9:0]          phy_reg_addr,
    output logic [31:0]         phy_reg_wdata,
    input  logic [31:0]         phy_reg_rdata,
    input  logic                phy_reg_ready,
    input  logic                phy_reg_error,

    // Test, with chains stitched after placement
    input  logic                scan_en,
    input  logic                test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]          scan_out
);

    logic [2:0]          core_resets_n;
    logic                spine_reset_n;
    logic                port_reset_n;
    logic [3:0]          merge_valid;
    logic [3:0]          merge_ready;
    logic [3:0][303:0]   merge_data;
    logic                key_register_valid;
    logic [1:0]          key_register_source;
    logic [303:0]        key_register_data;
    logic                credit_return;
    logic                capture_valid;
    logic [1:0]          capture_source;
    logic [79:0]         capture_data;
    logic                request;
    logic [2:0]          launch_table;
    logic [7:0]          launch_index;
    logic [127:0]        launch_data;
    logic                acknowledge_synced;
    logic                reg_sel;
    logic                reg_enable;
    logic                reg_write;
    logic [9:0]          reg_addr;
    logic [31:0]         reg_wdata;
    logic [31:0]         reg_rdata;
    logic                reg_ready;
    logic                reg_error;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    kgen_reset_sync #(
        .COPIES (3)
    ) u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (core_resets_n)
    );

    // Spine registers, then partitions and PHY, then the result port mask
    assign spine_reset_n = core_resets_n[0];
    assign core_reset_n  = core_resets_n[1];
    assign port_reset_n  = core_resets_n[2];

    kgen_reset_sync u_apb_reset (
        .clk           (pclk),
        .async_reset_n (presetn),
        .reset_n       (apb_reset_n)
    );

    // ------------------------------------------------------------------------
    // Key merge
    // ------------------------------------------------------------------------

    for (genvar source = 0; source < 4; source++) begin : g_source
        kgen_skid_buffer #(
            .WIDTH (304)
        ) u_skid (
            .clk       (clk),
            .reset_n   (spine_reset_n),
            .scan_en   (scan_en),
            .in_valid  (key_valid[source]),
            .in_ready  (key_ready[source]),
            .in_data   (key_data[source]),
            .out_valid (merge_valid[source]),
            .out_ready (merge_ready[source]),
            .out_data  (merge_data[source])
        );
    end

    kgen_key_arbiter u_arbiter (
        .clk           (clk),
        .reset_n       (spine_reset_n),
        .scan_en       (scan_en),
        .request_valid (merge_valid),
        .request_data  (merge_data),
        .request_ready (merge_ready),
        .credit_return (credit_return),
        .key_valid     (key_register_valid),
        .key_source    (key_register_source),
        .key_data      (key_register_data)
    );

    // ------------------------------------------------------------------------
    // PHY boundary and results
    // ------------------------------------------------------------------------

    kgen_phy_boundary u_boundary (
        .clk               (clk),
        .core_reset_n      (spine_reset_n),
        .pclk              (pclk),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .key_valid         (key_register_valid),
        .key_source        (key_register_source),
        .key_data          (key_register_data),
        .credit_return     (credit_return),
        .result_valid      (capture_valid),
        .result_source     (capture_source),
        .result_data       (capture_data),
        .reg_sel           (reg_sel),
        .reg_enable        (reg_enable),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_ready         (reg_ready),
        .reg_error         (reg_error),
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
        .phy_reg_error     (phy_reg_error)
    );

    kgen_result_return u_results (
        .clk            (clk),
        .reset_n        (spine_reset_n),
        .port_reset_n   (port_reset_n),
        .scan_en        (scan_en),
        .capture_valid  (capture_valid),
        .capture_source (capture_source),
        .capture_data   (capture_data),
        .result_valid   (result_valid),
        .result_data    (result_data)
    );

    // ------------------------------------------------------------------------
    // APB and table writes
    // ------------------------------------------------------------------------

    kgen_apb_regs u_apb (
        .pclk               (pclk),
        .reset_n            (apb_reset_n),
        .scan_en            (scan_en),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request            (request),
        .launch_table       (launch_table),
        .launch_index       (launch_index),
        .launch_data        (launch_data),
        .acknowledge_synced (acknowledge_synced),
        .reg_sel            (reg_sel),
        .reg_enable         (reg_enable),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_ready          (reg_ready),
        .reg_error          (reg_error)
    );

    kgen_twr_bridge u_twr (
        .clk                (clk),
        .reset_n            (spine_reset_n),
        .pclk               (pclk),
        .scan_en            (scan_en),
        .request            (request),
        .launch_table       (launch_table),
        .launch_index       (launch_index),
        .launch_data        (launch_data),
        .acknowledge_synced (acknowledge_synced),
        .twr_valid          (twr_valid),
        .twr_table          (twr_table),
        .twr_index          (twr_index),
        .twr_data           (twr_data),
        .twr_done           (twr_done)
    );

    assign scan_out = 8'h00;

endmodule
