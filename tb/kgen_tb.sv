// ============================================================================
// kgen_tb.sv: self-checking top-level testbench of Falster-KGEN
// ============================================================================

`timescale 1ns/1ps

module kgen_tb;

    import kgen_model_pkg::*;
    import kgen_env_pkg::*;
    import kgen_test_pkg::*;

    kgen_bench_if bus ();

    // ========================================================================
    // Design
    // ========================================================================

    kgen_top dut (
        .clk           (bus.clk),
        .rst_n         (bus.rst_n),
        .pclk          (bus.pclk),
        .presetn       (bus.presetn),
        .tuple0_valid  (bus.tuple_valid[0]),
        .tuple0_ready  (bus.tuple_ready[0]),
        .tuple0_data   (bus.tuple_data[0]),
        .tuple1_valid  (bus.tuple_valid[1]),
        .tuple1_ready  (bus.tuple_ready[1]),
        .tuple1_data   (bus.tuple_data[1]),
        .tuple2_valid  (bus.tuple_valid[2]),
        .tuple2_ready  (bus.tuple_ready[2]),
        .tuple2_data   (bus.tuple_data[2]),
        .tuple3_valid  (bus.tuple_valid[3]),
        .tuple3_ready  (bus.tuple_ready[3]),
        .tuple3_data   (bus.tuple_data[3]),
        .result0_valid (bus.result_valid[0]),
        .result0_data  (bus.result_data[0]),
        .result1_valid (bus.result_valid[1]),
        .result1_data  (bus.result_data[1]),
        .result2_valid (bus.result_valid[2]),
        .result2_data  (bus.result_data[2]),
        .result3_valid (bus.result_valid[3]),
        .result3_data  (bus.result_data[3]),
        .apb_psel      (bus.apb_psel),
        .apb_penable   (bus.apb_penable),
        .apb_pwrite    (bus.apb_pwrite),
        .apb_paddr     (bus.apb_paddr),
        .apb_pwdata    (bus.apb_pwdata),
        .apb_prdata    (bus.apb_prdata),
        .apb_pready    (bus.apb_pready),
        .apb_pslverr   (bus.apb_pslverr),
        .scan_en       (bus.scan_en),
        .test_mode     (bus.test_mode),
        .scan_in       (bus.scan_in),
        .scan_out      (bus.scan_out)
    );

    // ========================================================================
    // Run
    // ========================================================================

    localparam realtime CLK_LEAD  = 0.05;
    localparam realtime PCLK_LEAD = 0.5;

    string           test_name;
    longint unsigned seed;
    realtime         pclk_offset;
    realtime         watchdog_ns;

    // Monitors sample at the strobe just before each rising edge, drivers
    // change inputs after it, so no value is read in the edge's own step.
    task automatic clk_generator();
        bus.clk        = 1'b0;
        bus.clk_strobe = 1'b0;
        bus.clk_edges  = 0;
        #(bus.clk_period * 0.5);
        forever begin
            #(bus.clk_period * 0.5 - CLK_LEAD);
            bus.clk_strobe = 1'b1;
            #(CLK_LEAD);
            bus.clk_edges++;
            bus.clk        = 1'b1;
            bus.clk_strobe = 1'b0;
            #(bus.clk_period * 0.5);
            bus.clk = 1'b0;
        end
    endtask

    task automatic pclk_generator();
        bus.pclk        = 1'b0;
        bus.pclk_strobe = 1'b0;
        bus.pclk_edges  = 0;
        #(pclk_offset);
        forever begin
            #(bus.pclk_period * 0.5 - PCLK_LEAD);
            bus.pclk_strobe = 1'b1;
            #(PCLK_LEAD);
            bus.pclk_edges++;
            bus.pclk        = 1'b1;
            bus.pclk_strobe = 1'b0;
            #(bus.pclk_period * 0.5);
            bus.pclk = 1'b0;
        end
    endtask

    initial begin : main
        string      text;
        kgen_test   test;
        kgen_random phase;
        int         name_sum;

        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        if ($value$plusargs("seed=%s", text))
            seed = longint'(text.atoi());
        bus.clk_period = 1.0;
        if ($value$plusargs("period_ns=%s", text))
            bus.clk_period = text.atoreal();
        watchdog_ns = 300000.0;
        if ($value$plusargs("watchdog_ns=%s", text))
            watchdog_ns = text.atoreal();

        // The APB clock's phase differs from run to run, away from the core
        // clock's edges. In the random runs its period is off by about 0.1%,
        // so that the phase sweeps across the core clock.
        name_sum = 0;
        for (int i = 0; i < test_name.len(); i++)
            name_sum += test_name[i] * (i + 1);
        phase = new(seed * 7919 + longint'(name_sum));
        pclk_offset = phase.below(9) * bus.clk_period
                    + (0.15 + 0.01 * phase.below(60)) * bus.clk_period;
        bus.pclk_period = 10.0;
        if (test_name == "random")
            bus.pclk_period = (seed % 2 == 1) ? 10.013 : 9.989;

        bus.rst_n        = 1'b0;
        bus.presetn      = 1'b0;
        bus.tuple_valid  = 4'b0;
        bus.tuple_data   = '0;
        bus.apb_psel     = 1'b0;
        bus.apb_penable  = 1'b0;
        bus.apb_pwrite   = 1'b0;
        bus.apb_paddr    = 12'd0;
        bus.apb_pwdata   = 32'd0;
        bus.scan_en      = 1'b0;
        bus.test_mode    = 1'b0;
        bus.scan_in      = 40'd0;
        lookaside_phy_bench_pkg::hold_queue = 1'b0;

        $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns",
                 test_name, seed, bus.clk_period, bus.pclk_period, pclk_offset);
        fork
            clk_generator();
            pclk_generator();
            begin
                #(watchdog_ns);
                $display("[%0.3f ns] ERROR watchdog: run still going", $realtime);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        test = new(bus, test_name, seed);
        test.run();

        $display("test %s: %0d errors, %0d clk cycles, %0d table writes", test_name,
                 kgen_report::errors, bus.clk_edges, test.env.sb.write_count);
        if (kgen_report::errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("first error at %s", kgen_report::first_error);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
