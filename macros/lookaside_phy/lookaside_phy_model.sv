// ============================================================================
// lookaside_phy_model.sv: behavioral model of the lookaside PHY macro
// ============================================================================

`timescale 1ns/1ps

module lookaside_phy (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         key_valid,
    input  logic [1:0]   key_source,
    input  logic [303:0] key_data,
    output logic         key_credit,
    output logic         result_valid,
    output logic [1:0]   result_source,
    output logic [79:0]  result_data,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         reg_sel,
    input  logic         reg_enable,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    output logic         reg_ready,
    output logic         reg_error
);

    import lookaside_phy_bench_pkg::*;

    localparam int QUEUE_DEPTH = 8;
    localparam int TCAM_STAGES = 8;

    localparam logic [7:0]  PHY_ID_WORD      = 8'h00;
    localparam logic [7:0]  PHY_SCRATCH_WORD = 8'h01;
    localparam logic [31:0] PHY_ID_VALUE     = 32'h4C50_4859;

    typedef struct packed {
        logic        valid;
        logic [1:0]  source;
        logic [15:0] tag;
        logic [63:0] answer;
    } lookup_t;

    // ------------------------------------------------------------------------
    // Key queue
    // ------------------------------------------------------------------------

    logic [305:0] queue_entry [QUEUE_DEPTH];
    logic [2:0]   queue_head;
    logic [2:0]   queue_tail;
    logic [3:0]   queue_count;
    logic         forward;
    logic         accept;
    logic         refuse;

    assign forward = rst_n && queue_count != 0 && !hold_queue;
    assign accept  = rst_n && key_valid && (queue_count < 4'(QUEUE_DEPTH) || forward);
    assign refuse  = rst_n && key_valid && !accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (accept) begin
                queue_entry[queue_tail] <= {key_source, key_data};
                queue_tail <= queue_tail + 3'd1;
            end
            if (forward)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, accept} - {3'd0, forward};
        end
    end

    // The spine's credits make this impossible, so a refused key is a fault
    // of the design under test and is reported as an error.
    always @(posedge clk) begin
        if (refuse)
            $error("lookaside_phy: key offered while the queue is full");
    end

    // ------------------------------------------------------------------------
    // TCAM lookup
    // ------------------------------------------------------------------------

    logic [305:0] head_entry;
    logic [287:0] head_key;
    lookup_t      head_lookup;
    lookup_t      lookup [TCAM_STAGES];

    assign head_entry = queue_entry[queue_head];
    assign head_key   = head_entry[287:0];

    always_comb begin
        head_lookup = '0;
        if (forward) begin
            head_lookup.valid  = 1'b1;
            head_lookup.source = head_entry[305:304];
            head_lookup.tag    = head_entry[303:288];
            head_lookup.answer = head_key[63:0] ^ head_key[127:64]
                               ^ head_key[191:128] ^ head_key[255:192]
                               ^ {32'd0, head_key[287:256]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < TCAM_STAGES; i++)
                lookup[i] <= '0;
            key_credit    <= 1'b0;
            result_valid  <= 1'b0;
            result_source <= '0;
            result_data   <= '0;
        end else begin
            lookup[0] <= head_lookup;
            for (int i = 1; i < TCAM_STAGES; i++)
                lookup[i] <= lookup[i - 1];
            key_credit    <= lookup[0].valid;
            result_valid  <= lookup[TCAM_STAGES - 1].valid;
            result_source <= lookup[TCAM_STAGES - 1].source;
            result_data   <= {lookup[TCAM_STAGES - 1].tag,
                              lookup[TCAM_STAGES - 1].answer};
        end
    end

    // ------------------------------------------------------------------------
    // Testbench record
    // ------------------------------------------------------------------------

    // The record index wraps at 65536 keys, so a long workload keeps the
    // latest keys.
    always @(posedge clk) begin
        if (accept) begin
            accept_key[accept_count[15:0]]  <= {key_source, key_data[303:288]};
            accept_time[accept_count[15:0]] <= $realtime;
            accept_count <= accept_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic [31:0] scratch;
    logic        access;
    logic [7:0]  word;

    assign access = reg_sel && reg_enable && !reg_ready;
    assign word   = reg_addr[9:2];

    always_ff @(posedge pclk) begin
        if (!presetn) begin
            scratch   <= '0;
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ready <= access;
            reg_error <= 1'b0;
            reg_rdata <= '0;
            if (access) begin
                case (word)
                    PHY_ID_WORD:
                        if (reg_write)
                            reg_error <= 1'b1;
                        else
                            reg_rdata <= PHY_ID_VALUE;
                    PHY_SCRATCH_WORD:
                        if (reg_write)
                            scratch <= reg_wdata;
                        else
                            reg_rdata <= scratch;
                    default:
                        reg_error <= 1'b1;
                endcase
            end
        end
    end

endmodule
