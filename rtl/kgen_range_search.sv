// ============================================================================
// kgen_range_search.sv: port range search over roots and two SRAM levels
// ============================================================================

module kgen_range_search (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [4:0]   key_phase,
    input  logic [15:0]  stage_source_port,
    input  logic [15:0]  stage_destination_port,
    input  logic         range_write,
    input  logic         source_root_write,
    input  logic         destination_root_write,
    input  logic [7:0]   write_index,
    input  logic [116:0] write_node,
    input  logic [127:0] row,
`ifdef KGEN_GRADE_1G25
    input  logic [127:0] direct_row,
`endif
    output logic         chip_enable,
    output logic         write_enable,
    output logic [7:0]   address,
    output logic [4:0]   source_range_code,
    output logic [13:0]  destination_range_code
);

    localparam int BOUNDARIES = 7;

    logic [116:0] source_root;
    logic [116:0] destination_root;
    logic [15:0]  walk_port;
    logic [15:0]  held_destination_port;
    logic [6:0]   row_passed;
`ifndef KGEN_GRADE_1G25
    logic [7:0]   source_root_child;
    logic [7:0]   destination_root_child;
    logic [7:0]   node_child;
`endif
    logic [2:0]   source_leaf_index;
    logic [1:0]   destination_leaf_index;
    logic         source_root_clk;
    logic         destination_root_clk;

    // Boundaries at or below the port, for any node contents
    function automatic logic [6:0] boundaries_passed(input logic [15:0]  port,
                                                     input logic [111:0] boundaries);
        for (int i = 0; i < BOUNDARIES; i++)
            boundaries_passed[i] = port >= boundaries[16*i +: 16];
    endfunction

    function automatic logic [2:0] count_ones(input logic [6:0] passed);
        count_ones = '0;
        for (int i = 0; i < BOUNDARIES; i++)
            count_ones = count_ones + 3'(passed[i]);
    endfunction

    // Roots
    kgen_clock_gate u_source_root_gate (
        .clk       (clk),
        .enable    (source_root_write),
        .scan_en   (scan_en),
        .gated_clk (source_root_clk)
    );

    always_ff @(posedge source_root_clk)
        source_root <= write_node;

    kgen_clock_gate u_destination_root_gate (
        .clk       (clk),
        .enable    (destination_root_write),
        .scan_en   (scan_en),
        .gated_clk (destination_root_clk)
    );

    always_ff @(posedge destination_root_clk)
        destination_root <= write_node;

    // Port of the next compare on the SRAM row: source level 1, destination
    // level 1, source leaf, destination leaf. The destination port is held
    // because the next slot reloads the stage registers before its leaf.
    always_ff @(posedge clk) begin
        walk_port <= ({16{key_phase[1] | key_phase[3]}} & stage_source_port)
                   | ({16{key_phase[2]}} & stage_destination_port)
                   | ({16{key_phase[4]}} & held_destination_port);
        if (key_phase[3])
            held_destination_port <= stage_destination_port;
    end

`ifdef KGEN_GRADE_1G25
    logic [11:0]  source_root_passed;
    logic [11:0]  destination_root_passed;
    logic [11:0]  node_passed;
    logic [11:0]  read_passed;
    logic [3:0]   read_select;

    // Root compares, registered ahead of their reads with the block number.
    // The boundaries passed are registered rather than their count, which
    // splits the compare from the count. Both compare the stage registers,
    // and the level 1 nodes that they select are read at the slot's second
    // edge (source) and third edge (destination).
    always_ff @(posedge clk) begin
        source_root_passed      <= {source_root[116:112],
                                    boundaries_passed(stage_source_port, source_root[111:0])};
        destination_root_passed <= {destination_root[116:112],
                                    boundaries_passed(stage_destination_port, destination_root[111:0])};
    end

    // Level 1 and leaf compares on the row as it leaves the SRAM, which the
    // wrapper passes straight through outside test mode. The boundaries
    // passed are registered with the block, so a dependent read comes two
    // edges after the one it depends on, as in the 1.0 GHz grade, with the
    // compare and the count in different cycles.
    assign row_passed = boundaries_passed(walk_port, direct_row[111:0]);

    always_ff @(posedge clk)
        node_passed <= {direct_row[116:112], row_passed};

    // Leaf codes, a cycle after the compare, from the row in the wrapper's
    // capture register
    assign source_leaf_index      = count_ones({2'b0, node_passed[4:0]});
    assign destination_leaf_index = 2'(count_ones({4'b0, node_passed[2:0]}));

    assign source_range_code      = row[80 + 5*source_leaf_index +: 5];
    assign destination_range_code = row[48 + 14*destination_leaf_index +: 14];

    // SRAM port: source level 1 at the slot's second edge, destination
    // level 1 at the third, source leaf at the fourth and destination leaf at
    // the fifth. A table write takes the second edge of its own slot. The
    // read selects are registered here, beside the SRAM, a cycle after the
    // phases they follow.
    always_ff @(posedge clk)
        read_select <= key_phase[3:0];

    assign read_passed = ({12{read_select[0]}} & source_root_passed)
                       | ({12{read_select[1]}} & destination_root_passed)
                       | ({12{read_select[2] | read_select[3]}} & node_passed);

    assign chip_enable  = |read_select | range_write;
    assign write_enable = range_write;
    assign address      = {read_passed[11:7], count_ones(read_passed[6:0])}
                        | ({8{range_write}} & write_index);

`else
    // Root compare, children in aligned blocks of eight rows. The
    // destination child is read a cycle after the source one, so it is
    // registered to keep its compare off the SRAM address path.
    assign source_root_child = {source_root[116:112],
                                count_ones(boundaries_passed(stage_source_port, source_root[111:0]))};

    always_ff @(posedge clk)
        destination_root_child <= {destination_root[116:112],
                                   count_ones(boundaries_passed(stage_destination_port, destination_root[111:0]))};

    // Level 1 and leaf compare
    assign row_passed = boundaries_passed(walk_port, row[111:0]);
    assign node_child = {row[116:112], count_ones(row_passed)};

    assign source_leaf_index      = count_ones({2'b0, row_passed[4:0]});
    assign destination_leaf_index = 2'(count_ones({4'b0, row_passed[2:0]}));

    assign source_range_code      = row[80 + 5*source_leaf_index +: 5];
    assign destination_range_code = row[48 + 14*destination_leaf_index +: 14];

    // SRAM port: four reads per slot, one per phase, or the table write
    assign chip_enable  = |key_phase[3:0] | range_write;
    assign write_enable = range_write;

    assign address = ({8{key_phase[0]}} & source_root_child)
                   | ({8{key_phase[1]}} & destination_root_child)
                   | ({8{key_phase[2] | key_phase[3]}} & node_child)
                   | ({8{range_write}} & write_index);

`endif

endmodule
