// ============================================================================
// kgen_formal_clock.sv: clk toggled at every solver step
// ============================================================================

module kgen_formal_clock (
    output reg clk,
    output reg initial_step
);

    initial clk          = 1'b0;
    initial initial_step = 1'b1;

    always @($global_clock) begin
        clk          <= !clk;
        initial_step <= 1'b0;
    end

endmodule
