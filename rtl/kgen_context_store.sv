// ============================================================================
// kgen_context_store.sv: key contexts, in-order retire and key register
// ============================================================================

module kgen_context_store #(
    parameter int KEY_CONTEXTS = 6
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         partition_reset,
`ifdef KGEN_GRADE_1G25
    input  logic         payload_load,
`else
    input  logic         tuple_accept,
`endif
    input  logic [15:0]  tag,
    input  logic [7:0]   profile,
    input  logic [111:0] source_address,
    input  logic [111:0] destination_address,
    input  logic         first_phase,
    input  logic         source_code_phase,
    input  logic         destination_code_phase,
    input  logic         source_range_phase,
    input  logic         destination_range_phase,
    input  logic [3:0]   next_header_code,
    input  logic         port_high,
    input  logic [8:0]   exact_code,
    input  logic [7:0]   prefix_code,
    input  logic [4:0]   source_range_code,
    input  logic [13:0]  destination_range_code,
    input  logic         key_ready,
    output logic         context_free,
    output logic         key_valid,
    output logic [303:0] key_data
);

    logic [KEY_CONTEXTS-1:0] write_pointer;
    logic [KEY_CONTEXTS-1:0] read_pointer;
    logic [KEY_CONTEXTS-1:0] busy;
    logic [KEY_CONTEXTS-1:0] done;
    logic [KEY_CONTEXTS-1:0] stage_context;
    logic [KEY_CONTEXTS-1:0] leaf_context;
    logic [KEY_CONTEXTS-1:0] allocate;
    logic [KEY_CONTEXTS-1:0] claim;
    logic [KEY_CONTEXTS-1:0] retire;
    logic [KEY_CONTEXTS-1:0] finish;
    logic [KEY_CONTEXTS-1:0] busy_next;
    logic [KEY_CONTEXTS-1:0] write_pointer_next;
    logic [KEY_CONTEXTS-1:0] read_pointer_next;
    logic [303:0]            context_key [KEY_CONTEXTS];
    logic [303:0]            key_next;
    logic                    key_retire;
    logic                    key_load;
    logic                    key_clk;

    // Context bookkeeping
    assign key_retire = key_valid & key_ready;
    assign key_load   = ~key_valid & |(done & read_pointer);

`ifdef KGEN_GRADE_1G25
    // The free context at the write pointer takes the payload at every edge
    // that could accept a tuple, which keeps tuple_valid off its clock gates.
    // Without a tuple the context stays free and is loaded again.
    assign allocate = {KEY_CONTEXTS{payload_load}} & write_pointer;
`else
    assign allocate = {KEY_CONTEXTS{tuple_accept}} & write_pointer;
`endif
    assign retire   = {KEY_CONTEXTS{key_retire}} & read_pointer;
    assign finish   = {KEY_CONTEXTS{destination_range_phase}} & leaf_context;

    // The write pointer and busy bit move in the first cycle of the slot,
    // a cycle after acceptance, which keeps tuple_valid off their paths. No
    // slot can start in that cycle, so tuple_ready does not see the delay.
    assign claim = {KEY_CONTEXTS{first_phase}} & write_pointer;

    assign write_pointer_next = first_phase ? {write_pointer[KEY_CONTEXTS-2:0], write_pointer[KEY_CONTEXTS-1]} : write_pointer;
    assign read_pointer_next  = key_retire ? {read_pointer[KEY_CONTEXTS-2:0], read_pointer[KEY_CONTEXTS-1]} : read_pointer;
    assign busy_next          = (busy | claim) & ~retire;

    // Free at the next edge, in a cycle in which a slot can start
    assign context_free = ~|(busy & ~retire & write_pointer);

    always_ff @(posedge clk) begin
        if (partition_reset) begin
            write_pointer <= KEY_CONTEXTS'(1);
            read_pointer  <= KEY_CONTEXTS'(1);
            busy          <= '0;
            done          <= '0;
            key_valid     <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            read_pointer  <= read_pointer_next;
            busy          <= busy_next;
            done          <= (done | finish) & ~retire;
            key_valid     <= key_load | (key_valid & ~key_ready);
        end
    end

    // Slot context, one-hot
    always_ff @(posedge clk) begin
        if (first_phase)
            stage_context <= write_pointer;
        if (destination_code_phase)
            leaf_context <= stage_context;
    end

    // Contexts
    for (genvar i = 0; i < KEY_CONTEXTS; i++) begin : g_context
        logic [15:0]  context_tag;
        logic [7:0]   context_profile;
        logic [111:0] context_source_address;
        logic [111:0] context_destination_address;
        logic [3:0]   context_next_header;
        logic         context_source_high;
        logic [5:0]   context_source_exact;
        logic [7:0]   context_source_prefix;
        logic         context_destination_high;
        logic [8:0]   context_destination_exact;
        logic [7:0]   context_destination_prefix;
        logic [4:0]   context_source_range;
        logic [13:0]  context_destination_range;
        logic         payload_clk;
        logic         next_header_clk;
        logic         source_code_clk;
        logic         destination_code_clk;
        logic         source_range_clk;
        logic         destination_range_clk;

        // Payload at acceptance
        kgen_clock_gate u_payload_gate (
            .clk       (clk),
            .enable    (allocate[i]),
            .scan_en   (scan_en),
            .gated_clk (payload_clk)
        );

        always_ff @(posedge payload_clk) begin
            context_tag                 <= tag;
            context_profile             <= profile;
            context_source_address      <= source_address;
            context_destination_address <= destination_address;
        end

        // Codes as the slot produces them
        kgen_clock_gate u_next_header_gate (
            .clk       (clk),
            .enable    (claim[i]),
            .scan_en   (scan_en),
            .gated_clk (next_header_clk)
        );

        always_ff @(posedge next_header_clk)
            context_next_header <= next_header_code;

        kgen_clock_gate u_source_code_gate (
            .clk       (clk),
            .enable    (source_code_phase & stage_context[i]),
            .scan_en   (scan_en),
            .gated_clk (source_code_clk)
        );

        always_ff @(posedge source_code_clk) begin
            context_source_high   <= port_high;
            context_source_exact  <= exact_code[5:0];
            context_source_prefix <= prefix_code;
        end

        kgen_clock_gate u_destination_code_gate (
            .clk       (clk),
            .enable    (destination_code_phase & stage_context[i]),
            .scan_en   (scan_en),
            .gated_clk (destination_code_clk)
        );

        always_ff @(posedge destination_code_clk) begin
            context_destination_high   <= port_high;
            context_destination_exact  <= exact_code;
            context_destination_prefix <= prefix_code;
        end

        kgen_clock_gate u_source_range_gate (
            .clk       (clk),
            .enable    (source_range_phase & leaf_context[i]),
            .scan_en   (scan_en),
            .gated_clk (source_range_clk)
        );

        always_ff @(posedge source_range_clk)
            context_source_range <= source_range_code;

        kgen_clock_gate u_destination_range_gate (
            .clk       (clk),
            .enable    (finish[i]),
            .scan_en   (scan_en),
            .gated_clk (destination_range_clk)
        );

        always_ff @(posedge destination_range_clk)
            context_destination_range <= destination_range_code;

        // Key layout
        assign context_key[i] = {context_tag,
                                 context_profile,
                                 context_next_header,
                                 context_source_high,
                                 context_source_exact,
                                 context_source_range,
                                 context_destination_high,
                                 context_destination_exact,
                                 context_destination_range,
                                 context_source_prefix,
                                 context_source_address,
                                 context_destination_prefix,
                                 context_destination_address};
    end

    // Key register, loaded from the oldest context
    always_comb begin
        key_next = '0;
        for (int i = 0; i < KEY_CONTEXTS; i++)
            key_next = key_next | ({304{read_pointer[i]}} & context_key[i]);
    end

    // The reset is part of the gate enable, so that reset reaches the key
    kgen_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (key_load | partition_reset),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
        if (partition_reset)
            key_data <= '0;
        else
            key_data <= key_next;
    end

endmodule
