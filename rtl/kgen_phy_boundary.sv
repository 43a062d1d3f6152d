// ============================================================================
// kgen_phy_boundary.sv: PHY capture registers and test boundary
// ============================================================================

module kgen_phy_boundary (
    input  logic         clk,
    input  logic         core_reset_n,
    input  logic         pclk,
    input  logic         scan_en,
    input  logic         test_mode,

    // Key side, from the arbiter
    input  logic         key_valid,
    input  logic [1:0]   key_source,
    input  logic [303:0] key_data,
    output logic         credit_return,

    // Result capture
    output logic         result_valid,
    output logic [1:0]   result_source,
    output logic [79:0]  result_data,

    // Register port, from the APB bridge
    input  logic         reg_sel,
    input  logic         reg_enable,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    output logic         reg_ready,
    output logic         reg_error,

    // PHY pins
    output logic         phy_key_valid,
    output logic [1:0]   phy_key_source,
    output logic [303:0] phy_key_data,
    input  logic         phy_key_credit,
    input  logic         phy_result_valid,
    input  logic [1:0]   phy_result_source,
    input  logic [79:0]  phy_result_data,
    output logic         phy_reg_sel,
    output logic         phy_reg_enable,
    output logic         phy_reg_write,
    output logic [9:0]   phy_reg_addr,
    output logic [31:0]  phy_reg_wdata,
    input  logic [31:0]  phy_reg_rdata,
    input  logic         phy_reg_ready,
    input  logic         phy_reg_error
);

    logic [82:0] key_fold;
    logic [82:0] result_next;
    logic        result_load;
    logic        result_clk;
    logic [33:0] reg_fold;
    logic [33:0] reg_next;

    // PHY inputs, with the requests held low in test mode
    assign phy_key_valid  = key_valid & ~test_mode;
    assign phy_key_source = key_source;
    assign phy_key_data   = key_data;
    assign phy_reg_sel    = reg_sel & ~test_mode;
    assign phy_reg_enable = reg_enable;
    assign phy_reg_write  = reg_write;
    assign phy_reg_addr   = reg_addr;
    assign phy_reg_wdata  = reg_wdata;

    // ------------------------------------------------------------------------
    // Result capture and credit register
    // ------------------------------------------------------------------------

    kgen_xor_fold #(
        .IN_WIDTH  (307),
        .OUT_WIDTH (83)
    ) u_key_fold (
        .data_in  ({phy_key_data, phy_key_source, phy_key_valid}),
        .data_out (key_fold)
    );

    assign result_next = test_mode ? key_fold
                                   : {phy_result_data, phy_result_source, phy_result_valid};

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            result_valid  <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            result_valid  <= result_next[0];
            credit_return <= test_mode ? key_valid : phy_key_credit;
        end
    end

    // The enable is forced in test mode, so that every capture loads the fold
    assign result_load = phy_result_valid | test_mode;

    kgen_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_load),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        {result_data, result_source} <= result_next[82:1];
    end

    // ------------------------------------------------------------------------
    // Register port capture
    // ------------------------------------------------------------------------

    kgen_xor_fold #(
        .IN_WIDTH  (45),
        .OUT_WIDTH (34)
    ) u_reg_fold (
        .data_in  ({phy_reg_wdata, phy_reg_addr, phy_reg_write, phy_reg_enable, phy_reg_sel}),
        .data_out (reg_fold)
    );

    assign reg_next = test_mode ? reg_fold : {phy_reg_error, phy_reg_ready, phy_reg_rdata};

    always_ff @(posedge pclk) begin
        {reg_error, reg_ready, reg_rdata} <= reg_next;
    end

endmodule
