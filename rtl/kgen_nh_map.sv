// ============================================================================
// kgen_nh_map.sv: next-header map of 256 four-bit codes
// ============================================================================

module kgen_nh_map (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       next_header_write,
    input  logic [7:0] write_index,
    input  logic [3:0] write_code,
    input  logic [7:0] stage_next_header,
    output logic [3:0] next_header_code
);

    localparam int ENTRIES = 256;

    logic [3:0] map [ENTRIES];

    // Entries, each behind its own clock gate
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic       entry_clk;
        logic [3:0] code;

        kgen_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (next_header_write & (write_index == 8'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk)
            code <= write_code;

        assign map[entry] = code;
    end

    // Lookup
    assign next_header_code = map[stage_next_header];

endmodule
