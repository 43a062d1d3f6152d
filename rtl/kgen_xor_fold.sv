// ============================================================================
// kgen_xor_fold.sv: XOR fold of a wide bus for test observation
// ============================================================================

module kgen_xor_fold #(
    parameter int IN_WIDTH  = 307,
    parameter int OUT_WIDTH = 83
) (
    input  logic [IN_WIDTH-1:0]  data_in,
    output logic [OUT_WIDTH-1:0] data_out
);

    // Input bit i lands on output bit i modulo OUT_WIDTH
    always_comb begin
        data_out = '0;
        for (int index = 0; index < IN_WIDTH; index++)
            data_out[index % OUT_WIDTH] ^= data_in[index];
    end

endmodule
