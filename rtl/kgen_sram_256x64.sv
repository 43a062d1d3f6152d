// ============================================================================
// kgen_sram_256x64.sv: 256x64 SRAM wrapper with test boundary
// ============================================================================

module kgen_sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        ram_enable;
    logic [63:0] ram_data;

    // Macro, held off in test mode
    assign ram_enable = chip_enable & ~test_mode;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (ram_data)
    );

    // Output capture
    kgen_sram_capture #(
        .WIDTH (64)
    ) u_capture (
        .clk          (clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .ram_data     (ram_data),
        .read_data    (read_data)
    );

endmodule
