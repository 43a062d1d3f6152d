// ============================================================================
// lookaside_phy_bench_pkg.sv: testbench controls of the PHY model
// ============================================================================

`timescale 1ns/1ps

package lookaside_phy_bench_pkg;

    bit          hold_queue = 1'b0;
    int unsigned accept_count = 0;
    logic [17:0] accept_key [65536];
    realtime     accept_time [65536];

endpackage
