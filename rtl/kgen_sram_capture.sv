// ============================================================================
// kgen_sram_capture.sv: SRAM output capture register and input fold
// ============================================================================

module kgen_sram_capture #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             test_mode,
    input  logic             chip_enable,
    input  logic             write_enable,
    input  logic [7:0]       address,
    input  logic [WIDTH-1:0] write_data,
    input  logic [WIDTH-1:0] ram_data,
`ifdef KGEN_GRADE_1G25
    output logic [WIDTH-1:0] fold_data,
`endif
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] input_fold;
    logic             read_done;
    logic             capture_enable;
    logic             capture_clk;

    // Fold of every macro input
    kgen_xor_fold #(
        .IN_WIDTH  (WIDTH + 10),
        .OUT_WIDTH (WIDTH)
    ) u_fold (
        .data_in  ({write_data, address, write_enable, chip_enable}),
        .data_out (input_fold)
    );

    // Capture after each read
    always_ff @(posedge clk)
        read_done <= chip_enable & ~write_enable;

    assign capture_enable = read_done | test_mode;

    kgen_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // In test mode the macro output is replaced by the fold, so that scan
    // capture never sees the macro and every macro input is observed.
    always_ff @(posedge capture_clk)
        read_data <= test_mode ? input_fold : ram_data;

`ifdef KGEN_GRADE_1G25
    assign fold_data = input_fold;

`endif
endmodule
