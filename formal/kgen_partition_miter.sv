// ============================================================================
// kgen_partition_miter.sv: partition against a mutant copy
// ============================================================================

module kgen_partition_miter (
    input logic         next_rst_n,
    input logic         next_tuple_valid,
    input logic [319:0] next_tuple_data,
    input logic         next_key_ready,
    input logic         next_twr_valid,
    input logic [2:0]   next_twr_table,
    input logic [7:0]   next_twr_index,
    input logic [127:0] next_twr_data,
    input logic         next_scan_en,
    input logic         next_test_mode,
    input logic [7:0]   next_scan_in
);

    // Assumed at the first step, proved at every later one. The output
    // traces of the controls keep only the first-step assumption.
`ifdef OUTPUT_TRACE
`define AGREE(label, condition) begin if (initial_step) assume (condition); end
`define AGREE_EACH(condition) begin if (initial_step) assume (condition); end
`else
`define AGREE(label, condition) begin if (initial_step) assume (condition); else label: assert (condition); end
`define AGREE_EACH(condition) begin if (initial_step) assume (condition); else assert (condition); end
`endif

    localparam int KEY_CONTEXTS  = 6;
    localparam int NH_ENTRIES    = 256;
    localparam int MUTANT_ENTRY  = 88;

    logic         clk;
    logic         initial_step;

    logic         rst_n;
    logic         tuple_valid;
    logic [319:0] tuple_data;
    logic         key_ready;
    logic         twr_valid;
    logic [2:0]   twr_table;
    logic [7:0]   twr_index;
    logic [127:0] twr_data;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;

    logic         gold_tuple_ready;
    logic         gold_key_valid;
    logic [303:0] gold_key_data;
    logic         gold_twr_done;
    logic [7:0]   gold_scan_out;

    logic         mutant_tuple_ready;
    logic         mutant_key_valid;
    logic [303:0] mutant_key_data;
    logic         mutant_twr_done;
    logic [7:0]   mutant_scan_out;

    logic         rst_n_sampled;
    logic         partition_in_reset;
    logic         reset_previous;
    logic         reset_entry;
    logic [2:0]   reset_age;
    logic [2:0]   reset_cut;
`ifdef KGEN_GRADE_1G25
    logic [1:0]   reset_slot;
`endif
    logic         write_held;
    logic [2:0]   held_table;

    kgen_formal_clock u_clock (
        .clk          (clk),
        .initial_step (initial_step)
    );

    // Inputs change only after a rising edge, as from a clk register
    always_ff @(posedge clk) begin
        rst_n       <= next_rst_n;
        tuple_valid <= next_tuple_valid;
        tuple_data  <= next_tuple_data;
        key_ready   <= next_key_ready;
        twr_valid   <= next_twr_valid;
        twr_table   <= next_twr_table;
        twr_index   <= next_twr_index;
        twr_data    <= next_twr_data;
        scan_en     <= next_scan_en;
        test_mode   <= next_test_mode;
        scan_in     <= next_scan_in;
    end

    // Copies
    kgen_partition gold (
        .clk         (clk),
        .rst_n       (rst_n),
        .tuple_valid (tuple_valid),
        .tuple_ready (gold_tuple_ready),
        .tuple_data  (tuple_data),
        .key_valid   (gold_key_valid),
        .key_ready   (key_ready),
        .key_data    (gold_key_data),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (gold_twr_done),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (gold_scan_out)
    );

    mutant_kgen_partition mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .tuple_valid (tuple_valid),
        .tuple_ready (mutant_tuple_ready),
        .tuple_data  (tuple_data),
        .key_valid   (mutant_key_valid),
        .key_ready   (key_ready),
        .key_data    (mutant_key_data),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (mutant_twr_done),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (mutant_scan_out)
    );

    // ------------------------------------------------------------------------
    // Interface rules
    // ------------------------------------------------------------------------

    // Reset state as the port shows it
    always_ff @(posedge clk)
        rst_n_sampled <= rst_n;

    assign partition_in_reset = ~rst_n_sampled;

    // Edges after the reset edge R, the first that samples rst_n low. Bit n
    // of reset_age is set in the cycle that ends at edge R+n+2. reset_cut
    // marks the same cycles when a write was still waiting for its slot at
    // R, and in the 1.25 GHz grade reset_slot marks them when a write slot
    // had started at R.
    always_ff @(posedge clk) begin
        reset_previous <= partition_in_reset;
        reset_age      <= {reset_age[1:0], reset_entry};
        reset_cut      <= {reset_cut[1:0], reset_entry & gold.u_sequencer.write_waiting};
`ifdef KGEN_GRADE_1G25
        reset_slot     <= {reset_slot[0], reset_entry & gold.u_sequencer.write_delay};
`endif
    end

    assign reset_entry = partition_in_reset & ~reset_previous;

    // Write taken and not yet carried out. A reset does not drop it, and a
    // write carried out in reset gets no twr_done.
    always_ff @(posedge clk) begin
        write_held <= twr_valid | (write_held & ~gold_twr_done & ~(partition_in_reset & gold.u_sequencer.write_phase));
        if (twr_valid)
            held_table <= twr_table;
    end

`ifndef FREE_TEST_PINS
    // Falster-KGEN interface, section 9: functional behaviour is defined only
    // with scan_en and test_mode at 0
    always_comb begin
        assume (!scan_en);
        assume (!test_mode);
    end
`endif

`ifndef FREE_WRITES
    // Falster-KGEN interface, section 7.2: the partition holds one write, and
    // the spine offers the next write only after twr_done
    always_comb
        assume (!(twr_valid && write_held && !gold_twr_done));

    // Falster-KGEN interface, section 7.2: the spine offers a write only when
    // the partitions are out of reset
    always_comb
        assume (!(twr_valid && partition_in_reset));
`endif

    // ------------------------------------------------------------------------
    // Outputs and SRAM pins
    // ------------------------------------------------------------------------

    always_comb begin
        output_tuple_ready: assert (gold_tuple_ready == mutant_tuple_ready);
        output_key_valid: assert (gold_key_valid == mutant_key_valid);
        output_key_data: assert (gold_key_data == mutant_key_data);
        output_twr_done: assert (gold_twr_done == mutant_twr_done);
        output_scan_out: assert (gold_scan_out == mutant_scan_out);
    end

    // Both copies read one free data bus per SRAM, which holds only while
    // their SRAM pins agree.
    always_comb begin
        sram_prefix_enable: assert (gold.u_prefix.ram_enable == mutant.u_prefix.ram_enable);
        if (gold.u_prefix.ram_enable) begin
            sram_prefix_write: assert (gold.u_prefix.write_enable == mutant.u_prefix.write_enable);
            sram_prefix_address: assert (gold.u_prefix.address == mutant.u_prefix.address);
            if (gold.u_prefix.write_enable)
                sram_prefix_data: assert (gold.u_prefix.write_data == mutant.u_prefix.write_data);
        end

        sram_exact_enable: assert (gold.u_exact.ram_enable == mutant.u_exact.ram_enable);
        if (gold.u_exact.ram_enable) begin
            sram_exact_write: assert (gold.u_exact.write_enable == mutant.u_exact.write_enable);
            sram_exact_address: assert (gold.u_exact.address == mutant.u_exact.address);
            if (gold.u_exact.write_enable)
                sram_exact_data: assert (gold.u_exact.write_data == mutant.u_exact.write_data);
        end

`ifdef OBSERVE_RANGE
        // Each copy reads the shared range array at its own address, so only
        // the writes must agree
        sram_range_write: assert ((gold.u_range.ram_enable && gold.u_range.write_enable)
                                  == (mutant.u_range.ram_enable && mutant.u_range.write_enable));
        if (gold.u_range.ram_enable && gold.u_range.write_enable) begin
            sram_range_address: assert (gold.u_range.address == mutant.u_range.address);
            sram_range_data: assert (gold.u_range.write_data == mutant.u_range.write_data);
        end
`else
        sram_range_enable: assert (gold.u_range.ram_enable == mutant.u_range.ram_enable);
        if (gold.u_range.ram_enable) begin
            sram_range_write: assert (gold.u_range.write_enable == mutant.u_range.write_enable);
            sram_range_address: assert (gold.u_range.address == mutant.u_range.address);
            if (gold.u_range.write_enable)
                sram_range_data: assert (gold.u_range.write_data == mutant.u_range.write_data);
        end
`endif
    end

`ifdef OBSERVE_RANGE
    // ------------------------------------------------------------------------
    // Range SRAM of the observation runs
    // ------------------------------------------------------------------------

    // A mutant that moves a range address shows at the outputs only if the
    // two copies can read different rows. The array starts with any contents
    // and takes the writes at the pins. A read output holds until the next
    // read, one of the values that the kit model's unknown output can take.
    logic [127:0] range_rows [256];
    logic [127:0] gold_range_read;
    logic [127:0] mutant_range_read;

    always_ff @(posedge clk) begin
        if (gold.u_range.ram_enable && gold.u_range.write_enable)
            range_rows[gold.u_range.address] <= gold.u_range.write_data;
        if (gold.u_range.ram_enable && !gold.u_range.write_enable)
            gold_range_read <= range_rows[gold.u_range.address];
        if (mutant.u_range.ram_enable && !mutant.u_range.write_enable)
            mutant_range_read <= range_rows[mutant.u_range.address];
    end

    // The run starts in reset. The tables and roots hold any contents, as
    // after power-up, and both copies start from the same ones.
    always_comb begin
        if (initial_step) begin
            assume (partition_in_reset);
            assume (gold_range_read == mutant_range_read);
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Induction invariant
    // ------------------------------------------------------------------------

    // Every register of the two copies agrees, but for the one the mutant
    // changes, which keeps to its own rule below. The invariant is assumed at
    // the first step and proved at every later one.
    always_comb begin

        // Slot sequencer
        `AGREE(agree_sequencer_partition_reset, gold.u_sequencer.partition_reset == mutant.u_sequencer.partition_reset)
        `AGREE(agree_sequencer_tuple_ready, gold.u_sequencer.tuple_ready == mutant.u_sequencer.tuple_ready)
        `AGREE(agree_sequencer_write_waiting, gold.u_sequencer.write_waiting == mutant.u_sequencer.write_waiting)
        `AGREE(agree_sequencer_key_phase, gold.u_sequencer.key_phase == mutant.u_sequencer.key_phase)
        `AGREE(agree_sequencer_write_phase, gold.u_sequencer.write_phase == mutant.u_sequencer.write_phase)
        `AGREE(agree_sequencer_twr_done, gold.u_sequencer.twr_done == mutant.u_sequencer.twr_done)
        `AGREE(agree_sequencer_stage_source_prefix, gold.u_sequencer.stage_source_prefix == mutant.u_sequencer.stage_source_prefix)
        `AGREE(agree_sequencer_stage_destination_prefix, gold.u_sequencer.stage_destination_prefix == mutant.u_sequencer.stage_destination_prefix)
        `AGREE(agree_sequencer_stage_source_port, gold.u_sequencer.stage_source_port == mutant.u_sequencer.stage_source_port)
        `AGREE(agree_sequencer_stage_destination_port, gold.u_sequencer.stage_destination_port == mutant.u_sequencer.stage_destination_port)
        `AGREE(agree_sequencer_stage_next_header, gold.u_sequencer.stage_next_header == mutant.u_sequencer.stage_next_header)
`ifdef KGEN_GRADE_1G25
        `AGREE(agree_sequencer_grid, gold.u_sequencer.grid == mutant.u_sequencer.grid)
        `AGREE(agree_sequencer_write_delay, gold.u_sequencer.write_delay == mutant.u_sequencer.write_delay)
`endif

`ifdef MUTANT_SLOT_OPEN
        // Open only in the mutant, in the first cycle of a write slot
        `AGREE(agree_sequencer_slot_open, gold.u_sequencer.slot_open == mutant.u_sequencer.slot_open
                || (mutant.u_sequencer.slot_open
                    && gold.u_sequencer.write_phase
                    && !gold.u_sequencer.write_waiting
                    && !gold.u_sequencer.twr_done
                    && !gold.u_sequencer.partition_reset))
`else
        `AGREE(agree_sequencer_slot_open, gold.u_sequencer.slot_open == mutant.u_sequencer.slot_open)
`endif

        // Table write register
        `AGREE(agree_table_write_write_target, gold.u_table_write.write_target == mutant.u_table_write.write_target)
        `AGREE(agree_table_write_write_index, gold.u_table_write.write_index == mutant.u_table_write.write_index)
        `AGREE(agree_table_write_write_data, gold.u_table_write.write_data == mutant.u_table_write.write_data)

        // Contexts and key register
        `AGREE(agree_contexts_write_pointer, gold.u_contexts.write_pointer == mutant.u_contexts.write_pointer)
        `AGREE(agree_contexts_read_pointer, gold.u_contexts.read_pointer == mutant.u_contexts.read_pointer)
        `AGREE(agree_contexts_busy, gold.u_contexts.busy == mutant.u_contexts.busy)
        `AGREE(agree_contexts_done, gold.u_contexts.done == mutant.u_contexts.done)
        `AGREE(agree_contexts_stage_context, gold.u_contexts.stage_context == mutant.u_contexts.stage_context)
        `AGREE(agree_contexts_leaf_context, gold.u_contexts.leaf_context == mutant.u_contexts.leaf_context)
        `AGREE(agree_contexts_key_valid, gold.u_contexts.key_valid == mutant.u_contexts.key_valid)
        `AGREE(agree_contexts_key_data, gold.u_contexts.key_data == mutant.u_contexts.key_data)
        for (int index = 0; index < KEY_CONTEXTS; index++)
            `AGREE_EACH(gold.u_contexts.context_key[index] == mutant.u_contexts.context_key[index])

        // Next-header map
        for (int entry = 0; entry < NH_ENTRIES; entry++) begin
`ifdef MUTANT_NH_ENTRY
            // The mutant entry is loaded half a cycle early, at the clk
            // falling edge in the first cycle of its write slot.
            if (entry == MUTANT_ENTRY)
                `AGREE_EACH(!clk && gold.u_next_header.next_header_write
                            && gold.u_table_write.write_index == 8'(MUTANT_ENTRY)
                            ? mutant.u_next_header.map[entry] == gold.u_table_write.write_data[3:0]
                            : gold.u_next_header.map[entry] == mutant.u_next_header.map[entry])
            else
`endif
                `AGREE_EACH(gold.u_next_header.map[entry] == mutant.u_next_header.map[entry])
        end

        // Lookup compare registers
        `AGREE(agree_prefix_lookup_lookup_tag, gold.u_prefix_lookup.lookup_tag == mutant.u_prefix_lookup.lookup_tag)
        `AGREE(agree_exact_lookup_lookup_port, gold.u_exact_lookup.lookup_port == mutant.u_exact_lookup.lookup_port)
`ifdef KGEN_GRADE_1G25
        `AGREE(agree_prefix_lookup_source_read, gold.u_prefix_lookup.source_read == mutant.u_prefix_lookup.source_read)
        `AGREE(agree_prefix_lookup_destination_read, gold.u_prefix_lookup.destination_read == mutant.u_prefix_lookup.destination_read)
        `AGREE(agree_exact_lookup_source_read, gold.u_exact_lookup.source_read == mutant.u_exact_lookup.source_read)
        `AGREE(agree_exact_lookup_destination_read, gold.u_exact_lookup.destination_read == mutant.u_exact_lookup.destination_read)
`endif

        // Range search
        `AGREE(agree_range_search_source_root, gold.u_range_search.source_root == mutant.u_range_search.source_root)
        `AGREE(agree_range_search_destination_root, gold.u_range_search.destination_root == mutant.u_range_search.destination_root)
        `AGREE(agree_range_search_walk_port, gold.u_range_search.walk_port == mutant.u_range_search.walk_port)
        `AGREE(agree_range_search_held_destination_port, gold.u_range_search.held_destination_port == mutant.u_range_search.held_destination_port)
`ifdef KGEN_GRADE_1G25
        `AGREE(agree_range_search_source_root_passed, gold.u_range_search.source_root_passed == mutant.u_range_search.source_root_passed)
        `AGREE(agree_range_search_destination_root_passed, gold.u_range_search.destination_root_passed == mutant.u_range_search.destination_root_passed)
        `AGREE(agree_range_search_node_passed, gold.u_range_search.node_passed == mutant.u_range_search.node_passed)
        `AGREE(agree_range_search_read_select, gold.u_range_search.read_select == mutant.u_range_search.read_select)
`else
        `AGREE(agree_range_search_destination_root_child, gold.u_range_search.destination_root_child == mutant.u_range_search.destination_root_child)
`endif

        // SRAM capture registers
        `AGREE(agree_prefix_capture_read_done, gold.u_prefix.u_capture.read_done == mutant.u_prefix.u_capture.read_done)
        `AGREE(agree_prefix_capture_read_data, gold.u_prefix.u_capture.read_data == mutant.u_prefix.u_capture.read_data)
        `AGREE(agree_exact_capture_read_done, gold.u_exact.u_capture.read_done == mutant.u_exact.u_capture.read_done)
        `AGREE(agree_exact_capture_read_data, gold.u_exact.u_capture.read_data == mutant.u_exact.u_capture.read_data)
        `AGREE(agree_range_capture_read_done, gold.u_range.u_capture.read_done == mutant.u_range.u_capture.read_done)
`ifdef MUTANT_RANGE_CAPTURE
        // The rows may part only in a cycle in which no key phase compares
        // the range row
        `AGREE(agree_range_capture_read_data, gold.u_range.u_capture.read_data == mutant.u_range.u_capture.read_data
                || gold.u_sequencer.key_phase[5:2] == 4'b0)
`else
        `AGREE(agree_range_capture_read_data, gold.u_range.u_capture.read_data == mutant.u_range.u_capture.read_data)
`endif

        // Slot order of the original copy: a slot opens only two cycles past
        // a key slot's start, a write slot shares no cycle with a key read,
        // and every key phase that compares a range row follows a read.
        `AGREE(order_slot_open, !gold.u_sequencer.slot_open || gold.u_sequencer.key_phase[2:0] == 3'b0)
        `AGREE(order_write_slot, !gold.u_sequencer.write_phase || gold.u_sequencer.key_phase[3:0] == 4'b0)
`ifdef KGEN_GRADE_1G25
        // The grade's slots start on a grid of four edges. A key's phases,
        // the write delay, write phase and twr_done each keep to one grid
        // position, and a key and a write never start at one edge.
        `AGREE(order_grid_slot_open, !gold.u_sequencer.slot_open || gold.u_sequencer.grid == 2'd1)
        `AGREE(order_grid_tuple_ready, !gold.u_sequencer.tuple_ready || gold.u_sequencer.grid == 2'd1)
        for (int phase = 0; phase < 7; phase++)
            `AGREE_EACH(!gold.u_sequencer.key_phase[phase] || gold.u_sequencer.grid == 2'(phase + 2))
        // A reset clears the grid but not the write in flight, which keeps
        // its own edges after R.
        `AGREE(order_grid_write_delay, !gold.u_sequencer.write_delay || gold.u_sequencer.grid == 2'd2 || reset_cut[0])
        `AGREE(order_grid_write_phase, !gold.u_sequencer.write_phase || gold.u_sequencer.grid == 2'd3 || reset_slot[0]
                                       || reset_cut[1])
        `AGREE(order_grid_twr_done, !gold.u_sequencer.twr_done || gold.u_sequencer.grid == 2'd0 || reset_slot[1]
                                    || reset_cut[2])
        `AGREE(order_single_start, !(gold.u_sequencer.write_delay && gold.u_sequencer.key_phase[0]))
`else
        `AGREE(order_range_read, gold.u_sequencer.key_phase[4:1] == 4'b0 || gold.u_range.u_capture.read_done)
`endif

        // Harness state against the partition
        `AGREE(harness_reset, partition_in_reset == gold.u_sequencer.partition_reset)
`ifndef FREE_WRITES
        `AGREE(harness_write_held, !(gold.u_sequencer.write_waiting || gold.u_sequencer.write_phase || gold.u_sequencer.twr_done)
                || write_held)
`ifdef KGEN_GRADE_1G25
        `AGREE(harness_write_kept, !write_held || gold.u_sequencer.write_waiting || gold.u_sequencer.write_delay
                                   || gold.u_sequencer.write_phase || gold.u_sequencer.twr_done)
`else
        `AGREE(harness_write_kept, !write_held || gold.u_sequencer.write_waiting || gold.u_sequencer.write_phase
                                   || gold.u_sequencer.twr_done)
`endif
        `AGREE(harness_write_table, !write_held || gold.u_table_write.write_target == 6'b1 << held_table)
        `AGREE(order_twr_done, !gold.u_sequencer.twr_done || !(gold.u_sequencer.write_waiting || gold.u_sequencer.write_phase))
        `AGREE(order_write_waiting, !gold.u_sequencer.write_phase || !gold.u_sequencer.write_waiting)
`ifdef KGEN_GRADE_1G25
        `AGREE(harness_write_delay_held, !gold.u_sequencer.write_delay || write_held)
        `AGREE(order_write_delay_waiting, !gold.u_sequencer.write_delay || !gold.u_sequencer.write_waiting)
        `AGREE(order_write_delay_phase, !gold.u_sequencer.write_delay || !(gold.u_sequencer.write_phase || gold.u_sequencer.twr_done))
`endif

`ifdef KGEN_GRADE_1G25
        // Reset entry, and the registers that the reset branch clears. No
        // key starts at R+2. The 1.0 GHz proofs close without these, which
        // slowed their induction on yices from minutes to most of an hour.
        `AGREE(harness_reset_entry, !(partition_in_reset && gold.u_sequencer.write_waiting) || reset_entry)
        `AGREE(reset_clear, !(reset_age[0] || (partition_in_reset && !reset_entry))
                            || !(gold.u_sequencer.slot_open || gold.u_sequencer.tuple_ready
                                 || gold.u_sequencer.write_waiting || gold.u_sequencer.twr_done
                                 || gold.u_sequencer.key_phase != '0))
        `AGREE(reset_key_clear, !reset_age[1] || gold.u_sequencer.key_phase == '0)
        `AGREE(reset_grid, !(reset_age[0] || (partition_in_reset && !reset_entry)) || gold.u_sequencer.grid == 2'd0)
        `AGREE(reset_write_delay_clear, !reset_age[1] || !gold.u_sequencer.write_delay)
`endif

        // Write taken before a reset and still waiting at R: written at
        // R+2, or R+3 in the 1.25 GHz grade, into the held table
`ifdef KGEN_GRADE_1G25
        `AGREE(harness_reset_age, (reset_cut & ~reset_age) == 3'b0 && (reset_slot & ~reset_age[1:0]) == 2'b0)
        `AGREE(reset_write_delay, !reset_age[0] || gold.u_sequencer.write_delay == reset_cut[0])
        `AGREE(reset_write_edge, !reset_age[1] || gold.u_sequencer.write_phase == reset_cut[1])
        `AGREE(reset_write_table, !reset_cut[1] || gold.u_table_write.write_target == 6'b1 << held_table)
`else
        `AGREE(harness_reset_age, (reset_cut & ~reset_age) == 3'b0)
        `AGREE(reset_write_edge, !reset_age[0] || gold.u_sequencer.write_phase == reset_cut[0])
        `AGREE(reset_write_table, !reset_cut[0] || gold.u_table_write.write_target == 6'b1 << held_table)
`endif
`endif
    end

    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    // After a reset a table write completes and a tuple is accepted, so the
    // rules leave traffic through
    logic reset_passed = 1'b0;

    always_ff @(posedge clk)
        reset_passed <= reset_passed | partition_in_reset;

    always_comb begin
        cover (reset_passed && gold_twr_done);
        cover (reset_passed && tuple_valid && gold_tuple_ready);
    end

endmodule
