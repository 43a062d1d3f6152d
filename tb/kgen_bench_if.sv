// ============================================================================
// kgen_bench_if.sv: testbench signals of the top-level ports
// ============================================================================

`timescale 1ns/1ps

interface kgen_bench_if;

    // Clocks, resets and sampling points
    logic            clk;
    logic            pclk;
    logic            rst_n;
    logic            presetn;
    logic            clk_strobe;
    logic            pclk_strobe;
    longint          clk_edges;
    longint          pclk_edges;
    realtime         clk_period;
    realtime         pclk_period;

    // Tuple and result ports, pipeline N at index N
    logic [3:0]           tuple_valid;
    logic [3:0]           tuple_ready;
    logic [3:0][319:0]    tuple_data;
    logic [3:0]           result_valid;
    logic [3:0][79:0]     result_data;

    // APB
    logic            apb_psel;
    logic            apb_penable;
    logic            apb_pwrite;
    logic [11:0]     apb_paddr;
    logic [31:0]     apb_pwdata;
    logic [31:0]     apb_prdata;
    logic            apb_pready;
    logic            apb_pslverr;

    // Test
    logic            scan_en;
    logic            test_mode;
    logic [39:0]     scan_in;
    logic [39:0]     scan_out;

endinterface
