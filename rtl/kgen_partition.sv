// ============================================================================
// kgen_partition.sv: key encoder partition for one ingress pipeline
// ============================================================================

module kgen_partition #(
    parameter int KEY_CONTEXTS = 6    // 3 to 6; 6 comes nearest the planned size
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         tuple_valid,
    output logic         tuple_ready,
    input  logic [319:0] tuple_data,
    output logic         key_valid,
    input  logic         key_ready,
    output logic [303:0] key_data,
    input  logic         twr_valid,
    input  logic [2:0]   twr_table,
    input  logic [7:0]   twr_index,
    input  logic [127:0] twr_data,
    output logic         twr_done,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic         partition_reset;
    logic         tuple_accept;
    logic         context_free;
`ifdef KGEN_GRADE_1G25
    logic [6:0]   key_phase;
    logic [127:0] range_direct_row;
`else
    logic [5:0]   key_phase;
`endif
    logic         write_phase;
    logic [15:0]  stage_source_prefix;
    logic [15:0]  stage_destination_prefix;
    logic [15:0]  stage_source_port;
    logic [15:0]  stage_destination_port;
    logic [7:0]   stage_next_header;

    logic [7:0]   write_index;
    logic [127:0] write_data;
    logic         prefix_write;
    logic         exact_write;
    logic         range_write;
    logic         source_root_write;
    logic         destination_root_write;
    logic         next_header_write;

    logic         prefix_enable;
    logic         prefix_write_enable;
    logic [7:0]   prefix_address;
    logic [63:0]  prefix_row;
    logic [7:0]   prefix_code;

    logic         exact_enable;
    logic         exact_write_enable;
    logic [7:0]   exact_address;
    logic [127:0] exact_row;
    logic [8:0]   exact_code;
    logic         port_high;

    logic         range_enable;
    logic         range_write_enable;
    logic [7:0]   range_address;
    logic [127:0] range_row;
    logic [4:0]   source_range_code;
    logic [13:0]  destination_range_code;

    logic [3:0]   next_header_code;

    // Slot sequencing
    kgen_slot_sequencer u_sequencer (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .tuple_valid              (tuple_valid),
        .source_prefix            (tuple_data[319:304]),
        .destination_prefix       (tuple_data[191:176]),
        .source_port              (tuple_data[63:48]),
        .destination_port         (tuple_data[47:32]),
        .next_header              (tuple_data[31:24]),
        .twr_valid                (twr_valid),
        .context_free             (context_free),
        .partition_reset          (partition_reset),
        .tuple_ready              (tuple_ready),
        .tuple_accept             (tuple_accept),
        .key_phase                (key_phase),
        .write_phase              (write_phase),
        .twr_done                 (twr_done),
        .stage_source_prefix      (stage_source_prefix),
        .stage_destination_prefix (stage_destination_prefix),
        .stage_source_port        (stage_source_port),
        .stage_destination_port   (stage_destination_port),
        .stage_next_header        (stage_next_header)
    );

    // Table writes
    kgen_table_write u_table_write (
        .clk                    (clk),
        .scan_en                (scan_en),
        .twr_valid              (twr_valid),
        .twr_table              (twr_table),
        .twr_index              (twr_index),
        .twr_data               (twr_data),
        .write_phase            (write_phase),
        .write_index            (write_index),
        .write_data             (write_data),
        .prefix_write           (prefix_write),
        .exact_write            (exact_write),
        .range_write            (range_write),
        .source_root_write      (source_root_write),
        .destination_root_write (destination_root_write),
        .next_header_write      (next_header_write)
    );

    // Key contexts
    kgen_context_store #(
        .KEY_CONTEXTS (KEY_CONTEXTS)
    ) u_contexts (
        .clk                     (clk),
        .scan_en                 (scan_en),
        .partition_reset         (partition_reset),
`ifdef KGEN_GRADE_1G25
        .payload_load            (tuple_ready),
`else
        .tuple_accept            (tuple_accept),
`endif
        .tag                     (tuple_data[15:0]),
        .profile                 (tuple_data[23:16]),
        .source_address          (tuple_data[303:192]),
        .destination_address     (tuple_data[175:64]),
        .first_phase             (key_phase[0]),
`ifdef KGEN_GRADE_1G25
        .source_code_phase       (key_phase[3]),
        .destination_code_phase  (key_phase[4]),
`else
        .source_code_phase       (key_phase[2]),
        .destination_code_phase  (key_phase[3]),
`endif
`ifdef KGEN_GRADE_1G25
        .source_range_phase      (key_phase[5]),
        .destination_range_phase (key_phase[6]),
`else
        .source_range_phase      (key_phase[4]),
        .destination_range_phase (key_phase[5]),
`endif
        .next_header_code        (next_header_code),
        .port_high               (port_high),
        .exact_code              (exact_code),
        .prefix_code             (prefix_code),
        .source_range_code       (source_range_code),
        .destination_range_code  (destination_range_code),
        .key_ready               (key_ready),
        .context_free            (context_free),
        .key_valid               (key_valid),
        .key_data                (key_data)
    );

    // Next-header map
    kgen_nh_map u_next_header (
        .clk               (clk),
        .scan_en           (scan_en),
        .next_header_write (next_header_write),
        .write_index       (write_index),
        .write_code        (write_data[3:0]),
        .stage_next_header (stage_next_header),
        .next_header_code  (next_header_code)
    );

    // Prefix table
    kgen_prefix_lookup u_prefix_lookup (
        .clk                      (clk),
        .key_phase                (key_phase[1:0]),
        .stage_source_prefix      (stage_source_prefix),
        .stage_destination_prefix (stage_destination_prefix),
        .prefix_write             (prefix_write),
        .write_index              (write_index),
        .row                      (prefix_row),
        .chip_enable              (prefix_enable),
        .write_enable             (prefix_write_enable),
        .address                  (prefix_address),
        .prefix_code              (prefix_code)
    );

    kgen_sram_256x64 u_prefix (
        .clk          (clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .chip_enable  (prefix_enable),
        .write_enable (prefix_write_enable),
        .address      (prefix_address),
        .write_data   (write_data[63:0]),
        .read_data    (prefix_row)
    );

    // Exact-match table
    kgen_exact_lookup u_exact_lookup (
        .clk                    (clk),
        .key_phase              (key_phase[1:0]),
        .stage_source_port      (stage_source_port),
        .stage_destination_port (stage_destination_port),
        .exact_write            (exact_write),
        .write_index            (write_index),
        .row                    (exact_row),
        .chip_enable            (exact_enable),
        .write_enable           (exact_write_enable),
        .address                (exact_address),
        .exact_code             (exact_code),
        .port_high              (port_high)
    );

    kgen_sram_256x128 u_exact (
        .clk          (clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .chip_enable  (exact_enable),
        .write_enable (exact_write_enable),
        .address      (exact_address),
        .write_data   (write_data),
`ifdef KGEN_GRADE_1G25
        .direct_data  (),
`endif
        .read_data    (exact_row)
    );

    // Range search
    kgen_range_search u_range_search (
        .clk                    (clk),
        .scan_en                (scan_en),
        .key_phase              (key_phase[4:0]),
        .stage_source_port      (stage_source_port),
        .stage_destination_port (stage_destination_port),
        .range_write            (range_write),
        .source_root_write      (source_root_write),
        .destination_root_write (destination_root_write),
        .write_index            (write_index),
        .write_node             (write_data[116:0]),
        .row                    (range_row),
`ifdef KGEN_GRADE_1G25
        .direct_row             (range_direct_row),
`endif
        .chip_enable            (range_enable),
        .write_enable           (range_write_enable),
        .address                (range_address),
        .source_range_code      (source_range_code),
        .destination_range_code (destination_range_code)
    );

    kgen_sram_256x128 u_range (
        .clk          (clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .chip_enable  (range_enable),
        .write_enable (range_write_enable),
        .address      (range_address),
        .write_data   (write_data),
`ifdef KGEN_GRADE_1G25
        .direct_data  (range_direct_row),
`endif
        .read_data    (range_row)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
