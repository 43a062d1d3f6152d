// ============================================================================
// kgen_prefix_lookup.sv: prefix table addressing and way compare
// ============================================================================

module kgen_prefix_lookup (
    input  logic        clk,
    input  logic [1:0]  key_phase,
    input  logic [15:0] stage_source_prefix,
    input  logic [15:0] stage_destination_prefix,
    input  logic        prefix_write,
    input  logic [7:0]  write_index,
    input  logic [63:0] row,
    output logic        chip_enable,
    output logic        write_enable,
    output logic [7:0]  address,
    output logic [7:0]  prefix_code
);

    localparam int WAYS = 4;

    logic [7:0] lookup_tag;

    // Row index: the low byte XOR the nibble-swapped high byte
    function automatic logic [7:0] row_index(input logic [15:0] leading_word);
        return leading_word[7:0] ^ {leading_word[11:8], leading_word[15:12]};
    endfunction

`ifdef KGEN_GRADE_1G25
    logic source_read;
    logic destination_read;

    // Read selects registered beside the SRAM, so that the sequencer's
    // phase nets do not run to all three SRAMs in the address cycle. The
    // source row is read at the slot's second edge, the destination row at
    // its third.
    always_ff @(posedge clk) begin
        source_read      <= key_phase[0];
        destination_read <= key_phase[1];
    end

    // Source read, destination read or table write
    assign chip_enable  = source_read | destination_read | prefix_write;
    assign write_enable = prefix_write;

    assign address = ({8{source_read}} & row_index(stage_source_prefix))
                   | ({8{destination_read}} & row_index(stage_destination_prefix))
                   | ({8{prefix_write}} & write_index);

    // Tag of the next compare, the source row first
    always_ff @(posedge clk)
        lookup_tag <= destination_read ? stage_source_prefix[15:8] : stage_destination_prefix[15:8];

`else
    // Source read, destination read or table write
    assign chip_enable  = key_phase[0] | key_phase[1] | prefix_write;
    assign write_enable = prefix_write;

    assign address = ({8{key_phase[0]}} & row_index(stage_source_prefix))
                   | ({8{key_phase[1]}} & row_index(stage_destination_prefix))
                   | ({8{prefix_write}} & write_index);

    // Tag of the next compare, the source row first
    always_ff @(posedge clk)
        lookup_tag <= key_phase[1] ? stage_source_prefix[15:8] : stage_destination_prefix[15:8];

`endif

    // Way compare, the lowest hitting way wins
    always_comb begin
        prefix_code = '0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (row[16*way+8 +: 8] == lookup_tag && row[16*way +: 8] != '0)
                prefix_code = row[16*way +: 8];
        end
    end

endmodule
