// ============================================================================
// kgen_model_pkg.sv: reference model of tables, keys and results
// ============================================================================

`timescale 1ns/1ps

package kgen_model_pkg;

    // ========================================================================
    // Formats
    // ========================================================================

    typedef struct packed {
        logic [127:0] source_address;
        logic [127:0] destination_address;
        logic [15:0]  source_port;
        logic [15:0]  destination_port;
        logic [7:0]   next_header;
        logic [7:0]   profile;
        logic [15:0]  tag;
    } tuple_t;

    typedef logic [303:0] key_t;
    typedef logic [79:0]  result_t;

    localparam int TABLE_PREFIX           = 0;
    localparam int TABLE_EXACT            = 1;
    localparam int TABLE_RANGE            = 2;
    localparam int TABLE_SOURCE_ROOT      = 3;
    localparam int TABLE_DESTINATION_ROOT = 4;
    localparam int TABLE_NEXT_HEADER      = 5;

    localparam int SOURCE      = 0;
    localparam int DESTINATION = 1;

    // ========================================================================
    // Prefix table
    // ========================================================================

    function automatic logic [7:0] prefix_index(logic [15:0] word);
        return word[7:0] ^ {word[11:8], word[15:12]};
    endfunction

    function automatic logic [7:0] prefix_code(logic [63:0] row, logic [15:0] word);
        for (int way = 0; way < 4; way++) begin
            if (row[16*way+8 +: 8] == word[15:8] && row[16*way +: 8] != 8'd0)
                return row[16*way +: 8];
        end
        return 8'd0;
    endfunction

    function automatic logic [15:0] prefix_way(logic [7:0] tag, logic [7:0] code);
        return {tag, code};
    endfunction

    function automatic logic [63:0] prefix_row(logic [15:0] way0, logic [15:0] way1,
                                               logic [15:0] way2, logic [15:0] way3);
        return {way3, way2, way1, way0};
    endfunction

    // ========================================================================
    // Exact-match table
    // ========================================================================

    function automatic logic [6:0] exact_hash(logic [15:0] port);
        return port[6:0] ^ port[13:7] ^ {5'b0, port[15:14]};
    endfunction

    function automatic logic [7:0] exact_index(logic [15:0] port, int direction);
        return {direction == DESTINATION, exact_hash(port)};
    endfunction

    function automatic logic [8:0] exact_code(logic [127:0] row, logic [15:0] port);
        for (int way = 0; way < 5; way++) begin
            if (row[25*way+9 +: 16] == port && row[25*way +: 9] != 9'd0)
                return row[25*way +: 9];
        end
        return 9'd0;
    endfunction

    function automatic logic [24:0] exact_way(logic [15:0] port, logic [8:0] code);
        return {port, code};
    endfunction

    function automatic logic [127:0] exact_row(logic [24:0] way0, logic [24:0] way1,
                                               logic [24:0] way2, logic [24:0] way3,
                                               logic [24:0] way4, logic [2:0] spare = 3'b0);
        return {spare, way4, way3, way2, way1, way0};
    endfunction

    // ========================================================================
    // Range search
    // ========================================================================

    // Number of the first COUNT boundaries of a node or leaf that PORT reaches.
    function automatic logic [2:0] boundary_count(logic [127:0] node, logic [15:0] port,
                                                  int count);
        logic [2:0] reached = 3'd0;
        for (int i = 0; i < count; i++) begin
            if (port >= node[16*i +: 16])
                reached++;
        end
        return reached;
    endfunction

    function automatic logic [7:0] child_row(logic [127:0] node, logic [15:0] port);
        return {node[116:112], boundary_count(node, port, 7)};
    endfunction

    function automatic logic [13:0] leaf_code(logic [127:0] leaf, logic [15:0] port,
                                              int direction);
        logic [2:0] index;
        if (direction == SOURCE) begin
            index = boundary_count(leaf, port, 5);
            return {9'd0, leaf[80 + 5*index +: 5]};
        end
        index = boundary_count(leaf, port, 3);
        return leaf[48 + 14*index +: 14];
    endfunction

    function automatic logic [127:0] range_node(logic [15:0] b0, logic [15:0] b1,
                                                logic [15:0] b2, logic [15:0] b3,
                                                logic [15:0] b4, logic [15:0] b5,
                                                logic [15:0] b6, logic [4:0] block);
        return {11'd0, block, b6, b5, b4, b3, b2, b1, b0};
    endfunction

    function automatic logic [127:0] source_leaf(logic [15:0] b0, logic [15:0] b1,
                                                 logic [15:0] b2, logic [15:0] b3,
                                                 logic [15:0] b4,
                                                 logic [4:0] c0, logic [4:0] c1,
                                                 logic [4:0] c2, logic [4:0] c3,
                                                 logic [4:0] c4, logic [4:0] c5);
        return {22'd0, c5, c4, c3, c2, c1, c0, b4, b3, b2, b1, b0};
    endfunction

    function automatic logic [127:0] destination_leaf(logic [15:0] b0, logic [15:0] b1,
                                                      logic [15:0] b2,
                                                      logic [13:0] c0, logic [13:0] c1,
                                                      logic [13:0] c2, logic [13:0] c3);
        return {24'd0, c3, c2, c1, c0, b2, b1, b0};
    endfunction

    // ========================================================================
    // TCAM answer and result
    // ========================================================================

    function automatic logic [63:0] tcam_answer(logic [287:0] key);
        return key[63:0] ^ key[127:64] ^ key[191:128] ^ key[255:192] ^ {32'd0, key[287:256]};
    endfunction

    function automatic result_t result_of(key_t key);
        return {key[303:288], tcam_answer(key[287:0])};
    endfunction

    // ========================================================================
    // Spine registers
    // ========================================================================

    localparam logic [11:0] KGEN_ID    = 12'h000;
    localparam logic [11:0] TWR_STATUS = 12'h004;
    localparam logic [11:0] TWR_CMD    = 12'h008;
    localparam logic [11:0] TWR_DATA0  = 12'h010;

    localparam logic [31:0] KGEN_ID_VALUE = 32'h4B47_0101;

    function automatic bit is_twr_data(logic [11:0] address);
        return address[11:4] == TWR_DATA0[11:4];
    endfunction

    function automatic bit is_twr_command(logic [11:0] address);
        return address[11:2] == TWR_CMD[11:2];
    endfunction

    // Refused after a write to ADDRESS that ended with pslverr ERROR. On
    // TWR_CMD and the data registers an error means that busy was 1.
    function automatic bit refused_after_write(bit refused, logic [11:0] address, bit error);
        if (!is_twr_data(address) && !is_twr_command(address))
            return refused;
        if (error)
            return 1'b1;
        if (is_twr_command(address))
            return 1'b0;
        return refused;
    endfunction

    function automatic logic [31:0] status_word(int unsigned completed, bit refused, bit busy);
        return {16'(completed), 14'd0, refused, busy};
    endfunction

    // ========================================================================
    // Test boundary
    // ========================================================================

    // Input bit i of a fold list lands on capture bit i modulo the capture
    // width, and the list's first item takes its highest bits.
    function automatic logic [127:0] xor_fold(logic [319:0] inputs, int count, int width);
        logic [127:0] folded = '0;
        for (int i = 0; i < count; i++)
            folded[i % width] ^= inputs[i];
        return folded;
    endfunction

    // PHY result capture: data, source, valid
    function automatic logic [82:0] phy_result_fold(logic [303:0] key_data, logic [1:0] key_source,
                                                    logic key_valid);
        return 83'(xor_fold(320'({key_data, key_source, key_valid}), 307, 83));
    endfunction

    // PHY register-port capture: error, ready, read data
    function automatic logic [33:0] phy_register_fold(logic [31:0] wdata, logic [9:0] address,
                                                      logic write, logic enable, logic select);
        return 34'(xor_fold(320'({wdata, address, write, enable, select}), 45, 34));
    endfunction

    // SRAM capture of WIDTH bits, from the macro inputs before the test hold
    function automatic logic [127:0] sram_fold(int width, logic [127:0] write_data,
                                               logic [7:0] address, logic write_enable,
                                               logic chip_enable);
        logic [319:0] inputs = '0;
        for (int i = 0; i < width; i++)
            inputs[10 + i] = write_data[i];
        inputs[9:0] = {address, write_enable, chip_enable};
        return xor_fold(inputs, width + 10, width);
    endfunction

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // Own generator, so that every simulator draws the same tables and traffic.
    class kgen_random;
        logic [63:0] state;

        function new(longint unsigned seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
            if (state == 0)
                state = 64'd1;
            repeat (4) void'(next());
        endfunction

        function logic [63:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int unsigned below(int unsigned limit);
            logic [63:0] value = next();
            return int'(value[47:16] % limit);
        endfunction

        function int unsigned between(int unsigned low, int unsigned high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int unsigned percent);
            return below(100) < percent;
        endfunction

        function logic [127:0] wide();
            return {next(), next()};
        endfunction
    endclass

    // ========================================================================
    // Table contents
    // ========================================================================

    // Rows seen by the compares of a key in test mode
    typedef enum int {
        ROW_PREFIX_SOURCE,
        ROW_PREFIX_IDLE,
        ROW_EXACT_SOURCE,
        ROW_SOURCE_LEVEL1,
        ROW_DESTINATION_LEVEL1,
        ROW_SOURCE_LEAF,
        ROW_IDLE
    } test_row_t;

    typedef logic [127:0] test_rows_t [7];

    class kgen_tables;
        logic [63:0]  prefix       [256];
        logic [127:0] exact        [256];
        logic [127:0] range_rows   [256];
        logic [116:0] root         [2];
        logic [3:0]   next_header  [256];

        bit prefix_written      [256];
        bit exact_written       [256];
        bit range_written       [256];
        bit root_written        [2];
        bit next_header_written [256];

        function kgen_tables copy();
            kgen_tables other = new();
            other.prefix              = prefix;
            other.exact               = exact;
            other.range_rows          = range_rows;
            other.root                = root;
            other.next_header         = next_header;
            other.prefix_written      = prefix_written;
            other.exact_written       = exact_written;
            other.range_written       = range_written;
            other.root_written        = root_written;
            other.next_header_written = next_header_written;
            return other;
        endfunction

        // Table write as the partition performs it
        function void write(int table_id, logic [7:0] index, logic [127:0] data);
            case (table_id)
                TABLE_PREFIX: begin
                    prefix[index]         = data[63:0];
                    prefix_written[index] = 1'b1;
                end
                TABLE_EXACT: begin
                    exact[index]         = data;
                    exact_written[index] = 1'b1;
                end
                TABLE_RANGE: begin
                    range_rows[index]    = data;
                    range_written[index] = 1'b1;
                end
                TABLE_SOURCE_ROOT: begin
                    root[SOURCE]         = data[116:0];
                    root_written[SOURCE] = 1'b1;
                end
                TABLE_DESTINATION_ROOT: begin
                    root[DESTINATION]         = data[116:0];
                    root_written[DESTINATION] = 1'b1;
                end
                TABLE_NEXT_HEADER: begin
                    next_header[index]         = data[3:0];
                    next_header_written[index] = 1'b1;
                end
                default: ;
            endcase
        endfunction

        // Lookups
        function logic [7:0] prefix_lookup(logic [127:0] address);
            return prefix_code(prefix[prefix_index(address[127:112])], address[127:112]);
        endfunction

        function logic [7:0] level1_row(logic [15:0] port, int direction);
            return child_row({11'd0, root[direction]}, port);
        endfunction

        function logic [7:0] leaf_row(logic [15:0] port, int direction);
            return child_row(range_rows[level1_row(port, direction)], port);
        endfunction

        function logic [13:0] range_code(logic [15:0] port, int direction);
            return leaf_code(range_rows[leaf_row(port, direction)], port, direction);
        endfunction

        function logic [8:0] exact_lookup(logic [15:0] port, int direction);
            return exact_code(exact[exact_index(port, direction)], port);
        endfunction

        function logic [23:0] port_code(logic [15:0] port, int direction);
            logic [8:0]  exact_value = exact_lookup(port, direction);
            logic [13:0] range_value = range_code(port, direction);
            if (direction == SOURCE)
                return {12'd0, port >= 16'd1024, exact_value[5:0], range_value[4:0]};
            return {port >= 16'd1024, exact_value, range_value};
        endfunction

        function key_t key_of(tuple_t tuple);
            return compose_key(tuple, port_code(tuple.source_port, SOURCE),
                               port_code(tuple.destination_port, DESTINATION),
                               prefix_lookup(tuple.source_address),
                               prefix_lookup(tuple.destination_address));
        endfunction

        function key_t compose_key(tuple_t tuple, logic [23:0] source_code,
                                   logic [23:0] destination_code, logic [7:0] source_prefix,
                                   logic [7:0] destination_prefix);
            return {tuple.tag,
                    tuple.profile,
                    next_header[tuple.next_header],
                    source_code[11:0],
                    destination_code,
                    source_prefix,
                    tuple.source_address[111:0],
                    destination_prefix,
                    tuple.destination_address[111:0]};
        endfunction

        // Key of a tuple sent alone in test mode with scan_en at 0. Every
        // SRAM capture register then loads its fold at each edge, so the
        // compare after a read sees the macro inputs of the next edge. For
        // the source compares that is the destination read, and for the
        // last compare of each SRAM an edge without access, where chip
        // enable, write enable and address are 0. The write data is the
        // table-write register, which keeps WRITE_DATA from the last table
        // write. Roots and the next-header map are flops and still serve.
        function key_t test_key_of(tuple_t tuple, logic [127:0] write_data);
            logic [15:0]  source_word      = tuple.source_address[127:112];
            logic [15:0]  destination_word = tuple.destination_address[127:112];
            logic [15:0]  source_port      = tuple.source_port;
            logic [15:0]  destination_port = tuple.destination_port;
            test_rows_t   rows = test_rows(tuple, write_data);
            logic [8:0]   source_exact;
            logic [8:0]   destination_exact;
            logic [13:0]  source_range;
            logic [13:0]  destination_range;
            source_exact      = exact_code(rows[ROW_EXACT_SOURCE], source_port);
            destination_exact = exact_code(rows[ROW_IDLE], destination_port);
            source_range      = leaf_code(rows[ROW_SOURCE_LEAF], source_port, SOURCE);
            destination_range = leaf_code(rows[ROW_IDLE], destination_port, DESTINATION);
            return compose_key(tuple,
                               {12'd0, source_port >= 16'd1024, source_exact[5:0], source_range[4:0]},
                               {destination_port >= 16'd1024, destination_exact, destination_range},
                               prefix_code(64'(rows[ROW_PREFIX_SOURCE]), source_word),
                               prefix_code(64'(rows[ROW_PREFIX_IDLE]), destination_word));
        endfunction

        // Rows that the compares of such a key see, by the read they follow
        function test_rows_t test_rows(tuple_t tuple, logic [127:0] write_data);
            logic [15:0] destination_word = tuple.destination_address[127:112];
            test_rows_t  rows;
            rows[ROW_PREFIX_SOURCE] = sram_fold(64, write_data, prefix_index(destination_word), 1'b0, 1'b1);
            rows[ROW_PREFIX_IDLE]   = sram_fold(64, write_data, 8'd0, 1'b0, 1'b0);
            rows[ROW_EXACT_SOURCE]  = sram_fold(128, write_data,
                                                exact_index(tuple.destination_port, DESTINATION),
                                                1'b0, 1'b1);
            rows[ROW_IDLE]          = sram_fold(128, write_data, 8'd0, 1'b0, 1'b0);
            rows[ROW_SOURCE_LEVEL1] = sram_fold(128, write_data,
                                                level1_row(tuple.destination_port, DESTINATION),
                                                1'b0, 1'b1);
            rows[ROW_DESTINATION_LEVEL1] = sram_fold(128, write_data,
                                                     child_row(rows[ROW_SOURCE_LEVEL1], tuple.source_port),
                                                     1'b0, 1'b1);
            rows[ROW_SOURCE_LEAF]   = sram_fold(128, write_data,
                                                child_row(rows[ROW_DESTINATION_LEVEL1],
                                                          tuple.destination_port),
                                                1'b0, 1'b1);
            return rows;
        endfunction

        function result_t expected_result(tuple_t tuple);
            return result_of(key_of(tuple));
        endfunction

        // Whether every row and entry that a lookup reads has been written
        function bit word_known(logic [15:0] word);
            return prefix_written[prefix_index(word)];
        endfunction

        function bit port_known(logic [15:0] port, int direction);
            if (!exact_written[exact_index(port, direction)] || !root_written[direction])
                return 1'b0;
            if (!range_written[level1_row(port, direction)])
                return 1'b0;
            return range_written[leaf_row(port, direction)];
        endfunction

        function bit tuple_known(tuple_t tuple);
            return word_known(tuple.source_address[127:112])
                && word_known(tuple.destination_address[127:112])
                && port_known(tuple.source_port, SOURCE)
                && port_known(tuple.destination_port, DESTINATION)
                && next_header_written[tuple.next_header];
        endfunction
    endclass

    // ========================================================================
    // Range tree builder
    // ========================================================================

    // A three-level tree over the whole port range, with sorted boundaries.
    // Level 1 nodes sit in one block and each node's leaves in a block of
    // their own, so a tree takes nine blocks.
    class kgen_range_tree;
        int           direction;
        logic [4:0]   level1_block;
        logic [4:0]   leaf_block [8];
        logic [127:0] root;
        logic [127:0] level1_node [8];
        logic [127:0] leaf [8][8];
        int           near [$];

        function new(int direction, logic [4:0] first_block);
            this.direction = direction;
            level1_block   = first_block;
            for (int c = 0; c < 8; c++)
                leaf_block[c] = first_block + 5'(c) + 5'd1;
        endfunction

        // Most boundaries inside LOW to HIGH come from NEAR where it has
        // values there, the others at random.
        function void sorted_boundaries(kgen_random random, int low, int high,
                                        int count, ref logic [15:0] bound [7]);
            int value [7];
            int in_range [$] = near.find(v) with (v >= low && v <= high);
            for (int i = 0; i < count; i++) begin
                if (in_range.size() > 0 && random.chance(60))
                    value[i] = in_range[random.below(in_range.size())];
                else
                    value[i] = (high > low) ? int'(random.between(low, high)) : low;
            end
            for (int i = 0; i < count; i++)
                for (int j = i + 1; j < count; j++)
                    if (value[j] < value[i]) begin
                        int swap = value[i];
                        value[i] = value[j];
                        value[j] = swap;
                    end
            for (int i = 0; i < 7; i++)
                bound[i] = (i < count) ? 16'(value[i]) : 16'hFFFF;
        endfunction

        // Each node's boundaries fall inside the interval that leads to it.
        // Boundaries are drawn mostly on the given ports and one above them,
        // so that every compare meets a port equal to its boundary and a
        // port just below it.
        function void build_random(kgen_random random, logic [15:0] ports [$] = '{});
            logic [15:0] root_bound [7];
            near.delete();
            foreach (ports[i]) begin
                near.push_back(int'(ports[i]));
                near.push_back(int'(ports[i]) + 1);
            end
            sorted_boundaries(random, 1, 65535, 7, root_bound);
            root = range_node(root_bound[0], root_bound[1], root_bound[2], root_bound[3],
                              root_bound[4], root_bound[5], root_bound[6], level1_block);
            for (int c = 0; c < 8; c++) begin
                int low  = (c == 0) ? 0 : int'(root_bound[c-1]);
                int high = (c == 7) ? 65535 : int'(root_bound[c]) - 1;
                logic [15:0] node_bound [7];
                sorted_boundaries(random, low, high, 7, node_bound);
                level1_node[c] = range_node(node_bound[0], node_bound[1], node_bound[2],
                                            node_bound[3], node_bound[4], node_bound[5],
                                            node_bound[6], leaf_block[c]);
                for (int j = 0; j < 8; j++) begin
                    int leaf_low  = (j == 0) ? low : int'(node_bound[j-1]);
                    int leaf_high = (j == 7) ? high : int'(node_bound[j]) - 1;
                    logic [15:0] leaf_bound [7];
                    if (leaf_high < leaf_low)
                        leaf_high = leaf_low;
                    if (direction == SOURCE) begin
                        sorted_boundaries(random, leaf_low, leaf_high, 5, leaf_bound);
                        leaf[c][j] = source_leaf(leaf_bound[0], leaf_bound[1], leaf_bound[2],
                                                 leaf_bound[3], leaf_bound[4],
                                                 5'(random.next()), 5'(random.next()),
                                                 5'(random.next()), 5'(random.next()),
                                                 5'(random.next()), 5'(random.next()));
                    end
                    else begin
                        sorted_boundaries(random, leaf_low, leaf_high, 3, leaf_bound);
                        leaf[c][j] = destination_leaf(leaf_bound[0], leaf_bound[1],
                                                      leaf_bound[2],
                                                      14'(random.next()), 14'(random.next()),
                                                      14'(random.next()), 14'(random.next()));
                    end
                end
            end
        endfunction

        // Rows on the path of PORT, as the search reads them
        function int level1_index(logic [15:0] port);
            return int'(boundary_count(root, port, 7));
        endfunction

        function int leaf_index(logic [15:0] port);
            return int'(boundary_count(level1_node[level1_index(port)], port, 7));
        endfunction

        function logic [7:0] level1_row(logic [15:0] port);
            return {level1_block, 3'(level1_index(port))};
        endfunction

        function logic [7:0] leaf_row(logic [15:0] port);
            return {leaf_block[level1_index(port)], 3'(leaf_index(port))};
        endfunction

        function logic [127:0] leaf_of(logic [15:0] port);
            return leaf[level1_index(port)][leaf_index(port)];
        endfunction

        function logic [127:0] level1_of(logic [15:0] port);
            return level1_node[level1_index(port)];
        endfunction
    endclass

endpackage
