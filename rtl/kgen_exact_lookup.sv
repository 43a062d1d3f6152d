// ============================================================================
// kgen_exact_lookup.sv: exact-match hashing and way compare
// ============================================================================

module kgen_exact_lookup (
    input  logic         clk,
    input  logic [1:0]   key_phase,
    input  logic [15:0]  stage_source_port,
    input  logic [15:0]  stage_destination_port,
    input  logic         exact_write,
    input  logic [7:0]   write_index,
    input  logic [127:0] row,
    output logic         chip_enable,
    output logic         write_enable,
    output logic [7:0]   address,
    output logic [8:0]   exact_code,
    output logic         port_high
);

    localparam int WAYS = 5;

    logic [15:0] lookup_port;

    function automatic logic [6:0] port_hash(input logic [15:0] port);
        return port[6:0] ^ port[13:7] ^ {5'b0, port[15:14]};
    endfunction

`ifdef KGEN_GRADE_1G25
    logic source_read;
    logic destination_read;

    // Read selects registered beside the SRAM, as in the prefix lookup. The
    // source row is read at the slot's second edge, the destination row at
    // its third.
    always_ff @(posedge clk) begin
        source_read      <= key_phase[0];
        destination_read <= key_phase[1];
    end

    // Source rows 0 to 127, destination rows 128 to 255
    assign chip_enable  = source_read | destination_read | exact_write;
    assign write_enable = exact_write;

    assign address = ({8{source_read}} & {1'b0, port_hash(stage_source_port)})
                   | ({8{destination_read}} & {1'b1, port_hash(stage_destination_port)})
                   | ({8{exact_write}} & write_index);

    // Port of the next compare, the source row first
    always_ff @(posedge clk)
        lookup_port <= destination_read ? stage_source_port : stage_destination_port;

`else
    // Source rows 0 to 127, destination rows 128 to 255
    assign chip_enable  = key_phase[0] | key_phase[1] | exact_write;
    assign write_enable = exact_write;

    assign address = ({8{key_phase[0]}} & {1'b0, port_hash(stage_source_port)})
                   | ({8{key_phase[1]}} & {1'b1, port_hash(stage_destination_port)})
                   | ({8{exact_write}} & write_index);

    // Port of the next compare, the source row first
    always_ff @(posedge clk)
        lookup_port <= key_phase[1] ? stage_source_port : stage_destination_port;

`endif
    assign port_high = |lookup_port[15:10];

    // Way compare, the lowest hitting way wins
    always_comb begin
        exact_code = '0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (row[25*way+9 +: 16] == lookup_port && row[25*way +: 9] != '0)
                exact_code = row[25*way +: 9];
        end
    end

endmodule
