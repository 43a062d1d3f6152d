// ============================================================================
// kgen_schedule_order.sv: one table's write order against slot history
// ============================================================================

module kgen_schedule_order #(
    parameter int               HISTORY    = 8,
    parameter logic [HISTORY:0] READ_EDGES = '0,
    parameter bit               FLOP_TABLE = 1'b0,
    parameter bit               READ_SEEN  = 1'b1,
    parameter bit               ORDER      = 1'b1
) (
    input logic               clk,
    input logic               clear,
    input logic               check,
    input logic [HISTORY-1:0] key_slot,
    input logic [HISTORY-1:0] dropped_slot,
    input logic               write_start,
    input logic               read,
    input logic               access,
    input logic               write
);

    // Ages of a key in the cycles in which it reads. The SRAM samples a read
    // at the edge that ends the cycle, and a flop table is read in the cycle
    // that starts at the edge.
    localparam logic [HISTORY-1:0] READ_AGES = FLOP_TABLE ? READ_EDGES[HISTORY-1:0]
                                                          : READ_EDGES[HISTORY:1];

    logic [HISTORY-1:0] write_pending;
    logic [HISTORY-1:0] write_slot;
    logic               read_scheduled;
    logic               read_allowed;
    logic               earlier_read_late;
    logic               later_read_early;

    // Write slots of this table whose access has not landed. An access
    // belongs to the oldest of them.
    always_comb begin
        write_slot = '0;
        for (int age = 0; age < HISTORY; age++)
            if (write_pending[age])
                write_slot = HISTORY'(1) << age;
    end

    always_ff @(posedge clk) begin
        if (clear)
            write_pending <= '0;
        else
            write_pending <= {write_pending[HISTORY-2:0] & ~(write ? write_slot[HISTORY-2:0] : '0), write_start};
    end

    // A key dropped by a reset may make one more read, but need not
    assign read_scheduled = |(key_slot & READ_AGES);
    assign read_allowed   = |((key_slot | dropped_slot) & READ_AGES);

    // Reads out of order with a write at the end of this cycle. A key older
    // than the write slot must not read later, and an SRAM read on the write
    // edge collides. A younger key must not have read yet, and a flop read in
    // this cycle would still take the old value. A key dropped by a reset
    // may still read an SRAM at the next edge, so no write may land there.
    always_comb begin
        earlier_read_late = 1'b0;
        later_read_early  = 1'b0;
        for (int age = 0; age < HISTORY; age++) begin
            if (key_slot[age]) begin
                if (|(write_slot & ((HISTORY'(1) << age) - HISTORY'(1))))
                    earlier_read_late = earlier_read_late
                                      | |(READ_AGES >> (FLOP_TABLE ? age + 1 : age));
                if (|(write_slot >> (age + 1)))
                    later_read_early = later_read_early
                                     | |(READ_AGES & ((HISTORY'(2) << age) - HISTORY'(1)));
            end
        end
    end

    // Write order
    if (ORDER) begin : g_order
        always_comb begin
            if (check)
                slot_single: assert ((write_pending & (write_pending - 1'b1)) == '0);
            if (check && write) begin
                write_in_slot: assert (write_slot != '0);
                order_earlier: assert (!earlier_read_late);
                order_later: assert (!later_read_early);
                order_dropped: assert (FLOP_TABLE || !(|(dropped_slot & READ_AGES)));
            end
        end
    end

    // Reads where the schedule puts them
    if (READ_SEEN) begin : g_read
        always_comb begin
            if (check) begin
                read_in_schedule: assert (!read || read_allowed);
                read_taken: assert (!read_scheduled || access);
            end
        end
    end

endmodule
