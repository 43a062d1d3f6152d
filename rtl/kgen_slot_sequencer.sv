// ============================================================================
// kgen_slot_sequencer.sv: slot timing, tuple_ready and stage registers
// ============================================================================

module kgen_slot_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        tuple_valid,
    input  logic [15:0] source_prefix,
    input  logic [15:0] destination_prefix,
    input  logic [15:0] source_port,
    input  logic [15:0] destination_port,
    input  logic [7:0]  next_header,
    input  logic        twr_valid,
    input  logic        context_free,
    output logic        partition_reset,
    output logic        tuple_ready,
    output logic        tuple_accept,
`ifdef KGEN_GRADE_1G25
    output logic [6:0]  key_phase,
`else
    output logic [5:0]  key_phase,
`endif
    output logic        write_phase,
    output logic        twr_done,
    output logic [15:0] stage_source_prefix,
    output logic [15:0] stage_destination_prefix,
    output logic [15:0] stage_source_port,
    output logic [15:0] stage_destination_port,
    output logic [7:0]  stage_next_header
);

`ifdef KGEN_GRADE_1G25
    logic       write_waiting;
    logic       write_request;
    logic       write_start;
    logic       slot_open;
    logic [1:0] grid;
    logic       write_delay;
    logic       stage_clk;

    // Reset sample
    always_ff @(posedge clk)
        partition_reset <= ~rst_n;

    // Slot start, the tuple first
    assign tuple_accept  = tuple_valid & tuple_ready;
    assign write_request = twr_valid | write_waiting;
    assign write_start   = write_request & slot_open & ~tuple_accept;

    // Slots start only on a free-running grid of four edges that reset
    // clears, so that the reads and writes of different slots keep to
    // their own edges modulo 4. The edge that ends a cycle with grid 1 is a
    // slot edge, which puts the first slot after reset where the 1.0 GHz
    // grade has it. The raw rst_n also closes the next slot, as there. A
    // write slot writes its table at its second edge.
    //
    // A write taken before the reset is still carried out in it, a cycle
    // after the reads of the last slot have stopped, because the other
    // partitions may already have written it.
    always_ff @(posedge clk) begin
        if (partition_reset) begin
            grid          <= 2'd0;
            slot_open     <= 1'b0;
            tuple_ready   <= 1'b0;
            write_waiting <= 1'b0;
            key_phase     <= '0;
            write_delay   <= write_waiting;
            write_phase   <= write_delay;
            twr_done      <= 1'b0;
        end else begin
            grid          <= grid + 2'd1;
            slot_open     <= (grid == 2'd0) & rst_n;
            tuple_ready   <= (grid == 2'd0) & rst_n & ~write_request & context_free;
            write_waiting <= write_request & ~write_start;
            key_phase     <= {key_phase[5:0], tuple_accept};
            write_delay   <= write_start;
            write_phase   <= write_delay;
            twr_done      <= write_phase;
        end
    end

    // Stage registers. They load at every edge that could accept a tuple,
    // which keeps tuple_valid off the clock gate's enable. A slot reads them
    // up to its fourth edge, the next slot edge, so a load without a tuple
    // overwrites nothing in use.
    kgen_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (tuple_ready),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );
`else
    logic write_waiting;
    logic write_request;
    logic write_start;
    logic slot_open;
    logic slot_recent;
    logic slot_free;
    logic stage_clk;

    // Reset sample
    always_ff @(posedge clk)
        partition_reset <= ~rst_n;

    // Slot start, the tuple first
    assign tuple_accept  = tuple_valid & tuple_ready;
    assign write_request = twr_valid | write_waiting;
    assign write_start   = write_request & slot_open & ~tuple_accept;

    // Slot spacing. The raw rst_n also closes the next slot, so that
    // tuple_ready is low from the cycle after the edge that samples the reset.
    assign slot_recent = key_phase[0] | key_phase[1] | write_phase | twr_done;
    assign slot_free   = rst_n & ~slot_recent;

    // Slot state. tuple_accept enters the next-slot terms last, which keeps
    // the tuple_valid input path short. A write taken before the reset is
    // still carried out in it, once the reads have stopped, because the
    // other partitions may already have written it.
    always_ff @(posedge clk) begin
        if (partition_reset) begin
            slot_open     <= 1'b0;
            tuple_ready   <= 1'b0;
            write_waiting <= 1'b0;
            key_phase     <= '0;
            write_phase   <= write_waiting;
            twr_done      <= 1'b0;
        end else begin
            slot_open     <= slot_free & ~(write_request & slot_open) & ~tuple_accept;
            tuple_ready   <= slot_free & ~write_request & context_free & ~tuple_accept;
            write_waiting <= write_request & ~write_start;
            key_phase     <= {key_phase[4:0], tuple_accept};
            write_phase   <= write_start;
            twr_done      <= write_phase;
        end
    end

    // Stage registers
    kgen_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (tuple_accept),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );
`endif

    always_ff @(posedge stage_clk) begin
        stage_source_prefix      <= source_prefix;
        stage_destination_prefix <= destination_prefix;
        stage_source_port        <= source_port;
        stage_destination_port   <= destination_port;
        stage_next_header        <= next_header;
    end

endmodule
