// ============================================================================
// sram_boxes.v: port shells of the kit SRAMs for the proofs
// ============================================================================

// Both shells are cut out after elaboration. The harness gives the two
// copies of a partition one free read data bus per SRAM.
(* blackbox *)
module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);
endmodule
