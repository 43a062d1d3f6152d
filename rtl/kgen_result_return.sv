// ============================================================================
// kgen_result_return.sv: result steering to the four pipelines
// ============================================================================

module kgen_result_return (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              port_reset_n,
    input  logic              scan_en,
    input  logic              capture_valid,
    input  logic [1:0]        capture_source,
    input  logic [79:0]       capture_data,
    output logic [3:0]        result_valid,
    output logic [3:0][79:0]  result_data
);

    logic [3:0] steer;
    logic [3:0] valid;

    for (genvar pipeline = 0; pipeline < 4; pipeline++) begin : g_pipeline
        logic        pipeline_clk;
        logic [79:0] data;

        assign steer[pipeline] = capture_valid & (capture_source == 2'(pipeline));

        kgen_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (steer[pipeline]),
            .scan_en   (scan_en),
            .gated_clk (pipeline_clk)
        );

        always_ff @(posedge pipeline_clk) begin
            data <= capture_data;
        end

        assign result_data[pipeline] = data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            valid <= 4'b0000;
        else
            valid <= steer;
    end

    // A result loaded on the edge that asserts the reset is masked, so that
    // no result leaves while the spine is in reset. The mask has its own copy
    // of the reset register to keep the output path short.
    assign result_valid = valid & {4{port_reset_n}};

endmodule
