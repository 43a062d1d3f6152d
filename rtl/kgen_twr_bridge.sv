// ============================================================================
// kgen_twr_bridge.sv: table-write handshake and broadcast on clk
// ============================================================================

module kgen_twr_bridge (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         pclk,
    input  logic         scan_en,

    // Handshake with the APB registers
    input  logic         request,
    input  logic [2:0]   launch_table,
    input  logic [7:0]   launch_index,
    input  logic [127:0] launch_data,
    output logic         acknowledge_synced,

    // Broadcast to the partitions
    output logic         twr_valid,
    output logic [2:0]   twr_table,
    output logic [7:0]   twr_index,
    output logic [127:0] twr_data,
    input  logic [3:0]   twr_done
);

    logic       request_synced;
    logic       acknowledge;
    logic       collecting;
    logic [3:0] done_seen;
    logic       launch;
    logic       complete;
    logic       capture_clk;

    // Crossings
    kgen_sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    kgen_sync_bit u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    // Handshake state
    assign launch   = request_synced & ~acknowledge & ~collecting;
    assign complete = collecting & (&(done_seen | twr_done));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            twr_valid   <= 1'b0;
            collecting  <= 1'b0;
            acknowledge <= 1'b0;
            done_seen   <= 4'b0000;
        end else begin
            twr_valid <= launch;
            done_seen <= launch ? 4'b0000 : done_seen | twr_done;
            if (launch)
                collecting <= 1'b1;
            else if (complete)
                collecting <= 1'b0;
            if (complete)
                acknowledge <= 1'b1;
            else if (!request_synced)
                acknowledge <= 1'b0;
        end
    end

    // The launch copy holds still while the request is high and for a pclk
    // cycle after it falls, longer than the synchronized request lags it, so
    // the copy is taken here on the synchronized request without a
    // synchronizer.
    kgen_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        twr_table <= launch_table;
        twr_index <= launch_index;
        twr_data  <= launch_data;
    end

endmodule
