// ============================================================================
// lookaside_phy_stub.sv: black box of the PHY macro for synthesis
// ============================================================================

`timescale 1ns/1ps

module lookaside_phy (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         key_valid,
    input  logic [1:0]   key_source,
    input  logic [303:0] key_data,
    output logic         key_credit,
    output logic         result_valid,
    output logic [1:0]   result_source,
    output logic [79:0]  result_data,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         reg_sel,
    input  logic         reg_enable,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    output logic         reg_ready,
    output logic         reg_error
);
endmodule
