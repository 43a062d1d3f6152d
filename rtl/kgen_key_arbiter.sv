// ============================================================================
// kgen_key_arbiter.sv: round-robin key merge under PHY credits
// ============================================================================

module kgen_key_arbiter (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_en,
    input  logic [3:0]          request_valid,
    input  logic [3:0][303:0]   request_data,
    output logic [3:0]          request_ready,
    input  logic                credit_return,
    output logic                key_valid,
    output logic [1:0]          key_source,
    output logic [303:0]        key_data
);

    localparam int         SOURCES = 4;
    localparam logic [3:0] CREDITS = 4'd8;

    logic [1:0]   last_source;
    logic [3:0]   credit_count;
    logic [3:0]   credit_returned;
    logic [3:0]   credit_spent;
    logic [3:0]   after_last;
    logic [3:0]   first_after_last;
    logic [3:0]   first_overall;
    logic [3:0]   grant;
    logic         send;
    logic [1:0]   send_source;
    logic [303:0] send_data;
    logic         key_clk;

    // Round-robin grant: the first source after the last one sent, else the
    // first overall. Both lowest-bit picks run in parallel to keep the path
    // to the key multiplexer short.
    assign after_last       = request_valid & (4'b1110 << last_source);
    assign first_after_last = after_last & -after_last;
    assign first_overall    = request_valid & -request_valid;
    assign grant            = (after_last != 4'b0000) ? first_after_last : first_overall;

    assign send          = (credit_count != 4'd0) & (request_valid != 4'b0000);
    assign request_ready = grant & {SOURCES{send}};
    assign send_source   = {grant[3] | grant[2], grant[3] | grant[1]};

    always_comb begin
        send_data = '0;
        for (int source = 0; source < SOURCES; source++)
            send_data |= request_data[source] & {304{grant[source]}};
    end

    // Both counts are ready before the grant settles, so the late send only
    // selects between them.
    assign credit_returned = credit_count + 4'(credit_return);
    assign credit_spent    = credit_returned - 4'd1;

    // Credits and arbiter state
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            key_valid    <= 1'b0;
            last_source  <= 2'(SOURCES - 1);
            credit_count <= CREDITS;
        end else begin
            key_valid    <= send;
            credit_count <= send ? credit_spent : credit_returned;
            if (send)
                last_source <= send_source;
        end
    end

    // PHY key register
    kgen_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
        key_source <= send_source;
        key_data   <= send_data;
    end

endmodule
