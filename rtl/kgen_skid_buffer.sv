// ============================================================================
// kgen_skid_buffer.sv: two-entry key buffer with registered ready
// ============================================================================

module kgen_skid_buffer #(
    parameter int WIDTH = 304
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             ready;
    logic             in_fire;
    logic             head_open;
    logic             spare_valid_next;
    logic             head_load;
    logic             spare_load;
    logic             head_clk;
    logic             spare_clk;

    // Entry moves
    assign in_fire          = in_valid & ready;
    assign head_open        = ~head_valid | out_ready;
    assign spare_valid_next = ~head_open & (spare_valid | in_fire);
    assign head_load        = head_open & (spare_valid | in_valid);
    assign spare_load       = ~head_open & in_fire;

    // Valid bits and ready
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            ready       <= 1'b0;
        end else begin
            if (head_open)
                head_valid <= spare_valid | in_fire;
            spare_valid <= spare_valid_next;
            ready       <= ~spare_valid_next;
        end
    end

    // Head entry
    kgen_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= spare_valid ? spare_data : in_data;
    end

    // Spare entry
    kgen_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
    end

    assign in_ready  = ready;
    assign out_valid = head_valid;
    assign out_data  = head_data;

endmodule
