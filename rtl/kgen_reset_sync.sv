// ============================================================================
// kgen_reset_sync.sv: reset synchronizer with two retiming flops
// ============================================================================

module kgen_reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              async_reset_n,
    output logic [COPIES-1:0] reset_n
);

    logic [1:0] release_stage;
    logic       retime_stage;

    // Asynchronous assertion, two-flop release
    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n)
            release_stage <= 2'b00;
        else
            release_stage <= {release_stage[0], 1'b1};
    end

    // The two plain flops make assertion reach the logic on a clock edge too,
    // so that no path of the domain sees the reset on two different edges.
    // The last one is copied, so that each group of loads gets a reset of
    // its own from a register of low fanout.
    always_ff @(posedge clk) begin
        retime_stage <= release_stage[1];
        reset_n      <= {COPIES{retime_stage}};
    end

endmodule
