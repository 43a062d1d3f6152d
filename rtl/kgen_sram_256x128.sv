// ============================================================================
// kgen_sram_256x128.sv: 256x128 SRAM wrapper with test boundary
// ============================================================================

module kgen_sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
`ifdef KGEN_GRADE_1G25
    output logic [127:0] direct_data,
`endif
    output logic [127:0] read_data
);

    logic         ram_enable;
    logic [127:0] ram_data;
`ifdef KGEN_GRADE_1G25
    logic [127:0] fold_data;
`endif

    // Macro, held off in test mode
    assign ram_enable = chip_enable & ~test_mode;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (ram_data)
    );

    // Output capture
    kgen_sram_capture #(
        .WIDTH (128)
    ) u_capture (
        .clk          (clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .ram_data     (ram_data),
`ifdef KGEN_GRADE_1G25
        .fold_data    (fold_data),
`endif
        .read_data    (read_data)
    );

`ifdef KGEN_GRADE_1G25
    // The macro's output as it leaves it, for a compare that is registered
    // behind it. In test mode the fold of the macro's inputs takes its place
    // in the same cycle, so that the compare sees what the capture register
    // takes at the next edge, as a compare behind that register does.
    assign direct_data = test_mode ? fold_data : ram_data;

`endif
endmodule
