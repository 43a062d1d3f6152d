// ============================================================================
// kgen_schedule_check.sv: slot schedule of the 1.25 GHz grade
// ============================================================================

module kgen_schedule_check (
    input logic         next_rst_n,
    input logic         next_tuple_valid,
    input logic [319:0] next_tuple_data,
    input logic         next_key_ready,
    input logic         next_twr_valid,
    input logic [2:0]   next_twr_table,
    input logic [7:0]   next_twr_index,
    input logic [127:0] next_twr_data
);

    localparam int HISTORY = 8;

    // Read edges of a key slot, counted from its acceptance edge. An SRAM
    // samples the read at the edge, and a flop table is read in the cycle
    // that starts at the edge.
    localparam logic [HISTORY:0] PREFIX_READS           = (1 << 2) | (1 << 3);
    localparam logic [HISTORY:0] EXACT_READS            = (1 << 2) | (1 << 3);
    localparam logic [HISTORY:0] RANGE_READS            = (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5);
    localparam logic [HISTORY:0] NEXT_HEADER_READS      = (1 << 0);
    localparam logic [HISTORY:0] SOURCE_ROOT_READS      = (1 << 0);
    localparam logic [HISTORY:0] DESTINATION_ROOT_READS = (1 << 1);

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

    logic         tuple_ready;
    logic         key_valid;
    logic [303:0] key_data;
    logic         twr_done;
    logic [7:0]   scan_out;

    logic         rst_n_sampled;
    logic         partition_in_reset;
    logic         write_held;
    logic         reset_previous = 1'b0;
    logic         reset_older = 1'b0;
    logic         reset_passed = 1'b0;
    logic         reset_entry;
    logic         check;

    logic               key_start;
    logic [HISTORY-1:0] key_slot;
    logic [HISTORY-1:0] dropped_slot;
    logic [2:0]         held_table;
    logic [2:0]         slot_table;
    logic [5:0]         write_start;
    logic [5:0]         table_write;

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
    end

    // Functional mode only
    kgen_partition u_partition (
        .clk         (clk),
        .rst_n       (rst_n),
        .tuple_valid (tuple_valid),
        .tuple_ready (tuple_ready),
        .tuple_data  (tuple_data),
        .key_valid   (key_valid),
        .key_ready   (key_ready),
        .key_data    (key_data),
        .twr_valid   (twr_valid),
        .twr_table   (twr_table),
        .twr_index   (twr_index),
        .twr_data    (twr_data),
        .twr_done    (twr_done),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'b0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Interface rules
    // ------------------------------------------------------------------------

    always_ff @(posedge clk)
        rst_n_sampled <= rst_n;

    assign partition_in_reset = ~rst_n_sampled;

    // Write taken and not yet carried out. A reset does not drop it, and a
    // write carried out in reset gets no twr_done.
    always_ff @(posedge clk) begin
        if (!reset_passed)
            write_held <= 1'b0;
        else
            write_held <= twr_valid | (write_held & ~twr_done & ~(partition_in_reset & u_partition.u_sequencer.write_phase));
    end

    // Falster-KGEN interface, section 7.2: the partition holds one write, and
    // the spine offers the next write only after twr_done, or in its cycle
    always_comb
        assume (!(twr_valid && write_held && !twr_done));

    // Falster-KGEN interface, section 7.2: no write while the partitions are
    // in reset
    always_comb
        assume (!(twr_valid && partition_in_reset));

    // The harness reset state starts with the partition's own
    always_comb begin
        if (initial_step)
            assume (partition_in_reset == u_partition.u_sequencer.partition_reset);
        else
            harness_reset: assert (partition_in_reset == u_partition.u_sequencer.partition_reset);
    end

    // Checks start once the partition has been in reset at three edges in a
    // row. A state at power-up need not keep the schedule, the SRAM read
    // selects clear an edge after the slot state, and a write left waiting
    // at power-up lands at the third edge. The harness keeps no write until
    // then.
    always_ff @(posedge clk) begin
        reset_previous <= partition_in_reset;
        reset_older    <= reset_previous;
        reset_passed   <= reset_passed | (partition_in_reset & reset_previous & reset_older);
    end

    assign check       = reset_passed & ~initial_step;
    assign reset_entry = partition_in_reset & ~reset_previous;

    // ------------------------------------------------------------------------
    // Slot history
    // ------------------------------------------------------------------------

    // Bit n is set in the cycle that ends n + 1 edges after the slot start. A
    // key slot starts at its acceptance edge, as the port shows it. A reset
    // drops every key in flight, but the SRAM read selects are registered
    // without reset, so a key dropped at a reset edge may still make the
    // read that its schedule puts on the next edge.
    assign key_start = tuple_valid & tuple_ready;

    always_ff @(posedge clk) begin
        if (partition_in_reset) begin
            key_slot     <= '0;
            dropped_slot <= {key_slot[HISTORY-2:0], key_start};
        end else begin
            key_slot     <= {key_slot[HISTORY-2:0], key_start};
            dropped_slot <= '0;
        end
    end

    // A write slot serves the write offered in its cycle, or else the one
    // held, and its kind is that write's table (0 to 5 as the interface
    // numbers them; 6 and 7 write nothing).
    always_ff @(posedge clk) begin
        if (twr_valid)
            held_table <= twr_table;
    end

    assign slot_table  = twr_valid ? twr_table : held_table;
    assign write_start = {6{u_partition.u_sequencer.write_start}} & (6'b1 << slot_table);

    // Table writes as the SRAM pins and flop table selects show them
    assign table_write = {u_partition.u_next_header.next_header_write,
                          u_partition.u_range_search.destination_root_write,
                          u_partition.u_range_search.source_root_write,
                          u_partition.u_range.chip_enable & u_partition.u_range.write_enable,
                          u_partition.u_exact.chip_enable & u_partition.u_exact.write_enable,
                          u_partition.u_prefix.chip_enable & u_partition.u_prefix.write_enable};

`ifdef CHECK_RANGE_ACCESS
    // ------------------------------------------------------------------------
    // Range SRAM accesses
    // ------------------------------------------------------------------------

    // Accesses that the schedule puts on the edge that ends this cycle: the
    // reads of every key in flight and a write seen at the pins. The pins
    // show the reads only where the schedule has them.
    localparam logic [HISTORY-1:0] RANGE_READ_AGES = RANGE_READS[HISTORY:1];

    logic               range_write;
    logic [2*HISTORY:0] range_access;

    assign range_write  = u_partition.u_range.chip_enable & u_partition.u_range.write_enable;
    assign range_access = {key_slot & RANGE_READ_AGES, dropped_slot & RANGE_READ_AGES, range_write};

    always_comb begin
        if (check)
            range_single_access: assert ((range_access & (range_access - 1'b1)) == '0);
    end

    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (RANGE_READS),
        .ORDER      (1'b0)
    ) u_range_reads (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (write_start[2]),
        .read         (u_partition.u_range.chip_enable & ~u_partition.u_range.write_enable),
        .access       (u_partition.u_range.chip_enable),
        .write        (range_write)
    );
`endif

`ifdef CHECK_TABLE_ORDER
    // ------------------------------------------------------------------------
    // Table write order
    // ------------------------------------------------------------------------

    // A write still waiting for its slot at the reset edge R gets a slot of
    // its own at R+1, which writes at R+3 like any other. Slots that started
    // before R keep their edges.
    logic [1:0] writes_in_flight;
    logic       reset_write_start;
    logic [1:0] reset_write_age;
    logic [5:0] slot_start;

    assign reset_write_start = reset_entry & write_held & writes_in_flight == 2'd0;
    assign slot_start        = write_start | ({6{reset_write_start}} & (6'b1 << held_table));

    // A key accepted at the write slot's start would be neither earlier nor
    // later than the write
    always_comb begin
        if (check)
            slot_single_start: assert (!(key_start && (u_partition.u_sequencer.write_start || reset_write_start)));
    end

    // The partition holds one write at most, the one that the harness holds,
    // from its slot start to twr_done, or to its write if that lands in
    // reset. These keep the induction from starting with writes that the
    // harness does not know of.
    always_ff @(posedge clk) begin
        if (!reset_passed) begin
            writes_in_flight <= 2'd0;
            reset_write_age  <= 2'b0;
        end else begin
            writes_in_flight <= writes_in_flight
                              + 2'(u_partition.u_sequencer.write_start | reset_write_start)
                              - 2'(twr_done)
                              - 2'(partition_in_reset & u_partition.u_sequencer.write_phase);
            reset_write_age  <= {reset_write_age[0], reset_write_start};
        end
    end

    always_comb begin
        if (check) begin
            harness_single_write: assert (writes_in_flight + 2'(u_partition.u_sequencer.write_waiting) <= 2'd1);
            harness_write_held: assert (write_held || (writes_in_flight == 2'd0 && !u_partition.u_sequencer.write_waiting));
            harness_write_kept: assert (!write_held || writes_in_flight == 2'd1 || u_partition.u_sequencer.write_waiting);
            harness_write_slot: assert (writes_in_flight == 2'd1 || !(u_partition.u_sequencer.write_phase || twr_done));
            harness_slot_kept: assert (writes_in_flight == 2'd0 || u_partition.u_sequencer.write_delay
                                       || u_partition.u_sequencer.write_phase || twr_done);
            harness_write_table: assert (!write_held || u_partition.u_table_write.write_target == 6'b1 << held_table);
        end
    end

    // Open write slots in the order checks belong to that write alone.
    // Without a reset to clear them, this keeps stale slots out of the
    // induction.
    logic [5:0] slots_open;

    assign slots_open = {|u_next_header_order.write_pending,
                         |u_destination_root_order.write_pending,
                         |u_source_root_order.write_pending,
                         |u_range_order.write_pending,
                         |u_exact_order.write_pending,
                         |u_prefix_order.write_pending};

    always_comb begin
        if (check)
            harness_slot_open: assert (slots_open == 6'b0 || (writes_in_flight == 2'd1 && slots_open == 6'b1 << held_table));
    end

    // Falster-KGEN interface, section 7.2: the write lands at R+3 in the
    // held table
    always_comb begin
        if (check && reset_write_age[1])
            reset_write_edge: assert (u_partition.u_sequencer.write_phase && table_write == 6'b1 << held_table);
    end

    // SRAMs, seen at their wrapper pins
    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (PREFIX_READS)
    ) u_prefix_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[0]),
        .read         (u_partition.u_prefix.chip_enable & ~u_partition.u_prefix.write_enable),
        .access       (u_partition.u_prefix.chip_enable),
        .write        (u_partition.u_prefix.chip_enable & u_partition.u_prefix.write_enable)
    );

    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (EXACT_READS)
    ) u_exact_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[1]),
        .read         (u_partition.u_exact.chip_enable & ~u_partition.u_exact.write_enable),
        .access       (u_partition.u_exact.chip_enable),
        .write        (u_partition.u_exact.chip_enable & u_partition.u_exact.write_enable)
    );

    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (RANGE_READS)
    ) u_range_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[2]),
        .read         (u_partition.u_range.chip_enable & ~u_partition.u_range.write_enable),
        .access       (u_partition.u_range.chip_enable),
        .write        (u_partition.u_range.chip_enable & u_partition.u_range.write_enable)
    );

    // Flop tables, seen at their clock gate enables. The next-header code is
    // registered into a context at the end of the key's first cycle. The
    // roots are compared at every edge, and the range address takes the
    // compare a cycle later, so their read cycles follow from the level 1
    // reads at edges 2 and 3.
    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (NEXT_HEADER_READS),
        .FLOP_TABLE (1'b1)
    ) u_next_header_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[5]),
        .read         (u_partition.u_contexts.first_phase),
        .access       (u_partition.u_contexts.first_phase),
        .write        (u_partition.u_next_header.next_header_write)
    );

    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (SOURCE_ROOT_READS),
        .FLOP_TABLE (1'b1),
        .READ_SEEN  (1'b0)
    ) u_source_root_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[3]),
        .read         (1'b0),
        .access       (1'b0),
        .write        (u_partition.u_range_search.source_root_write)
    );

    kgen_schedule_order #(
        .HISTORY    (HISTORY),
        .READ_EDGES (DESTINATION_ROOT_READS),
        .FLOP_TABLE (1'b1),
        .READ_SEEN  (1'b0)
    ) u_destination_root_order (
        .clk          (clk),
        .clear        (~reset_passed),
        .check        (check),
        .key_slot     (key_slot),
        .dropped_slot (dropped_slot),
        .write_start  (slot_start[4]),
        .read         (1'b0),
        .access       (1'b0),
        .write        (u_partition.u_range_search.destination_root_write)
    );
`endif

`ifdef CHECK_REACH
    // ------------------------------------------------------------------------
    // Reach
    // ------------------------------------------------------------------------

    // The closest order that the grid allows: a table write with a key
    // accepted four edges before its slot still in flight. The write edge
    // is the RTL's and serves these covers only.
    localparam int WRITE_EDGE = 2;

    always_comb begin
        if (check) begin
            reach_range_write: cover (u_partition.u_range.chip_enable && u_partition.u_range.write_enable
                                      && key_slot[WRITE_EDGE + 3]);
            reach_next_header_write: cover (u_partition.u_next_header.next_header_write
                                            && key_slot[WRITE_EDGE + 3]);
        end
    end
`endif

endmodule
