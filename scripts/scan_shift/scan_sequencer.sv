// ============================================================================
// scan_sequencer.sv: scan shift and capture checks of stitched chains
// ============================================================================

`timescale 1ns/1ps

module scan_sequencer #(
    parameter int CHAINS = 8
) (
    output logic              clk,
    output logic              pclk,
    output logic              reset_n,
    output logic              scan_en,
    output logic              test_mode,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int STREAM_MAX = 4096;
    localparam int MARGIN     = 16;

    logic [31:0] chain_length [CHAINS];
    logic        stream   [CHAINS][STREAM_MAX];
    logic        observed [CHAINS][STREAM_MAX];

    string       chain_file;
    string       test;
    int          seed;
    int          capture_test_mode;
    int          rounds;
    int          longest;
    int          failures;

    // ------------------------------------------------------------------------
    // One shift clock
    // ------------------------------------------------------------------------

    // Both clocks run at 100 MHz, pclk 2 ns behind clk. The output is sampled
    // and the next input bit applied while both are low, so exactly one edge
    // of each clock falls between two samples.
    task automatic pulse(input int cycle, input logic [CHAINS-1:0] bits);
        for (int chain = 0; chain < CHAINS; chain++)
            observed[chain][cycle] = scan_out[chain];
        scan_in = bits;
        #2 clk  = 1'b1;
        #2 pclk = 1'b1;
        #3 clk  = 1'b0;
        #3 pclk = 1'b0;
    endtask

    function automatic logic [CHAINS-1:0] column(input int cycle);
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++)
            bits[chain] = stream[chain][cycle];
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each chain gets zeros, a walking one placed at the chain's own index
    // so that two crossed chains show, a random word and a random flush.
    // Each part is longer than the longest chain. Output cycle m must repeat
    // input bit m - L exactly, for a chain of L flops.
    task automatic shift_check();
        int width;
        int cycles;
        width  = longest + MARGIN;
        cycles = 3 * width + longest;
        if (cycles > STREAM_MAX || CHAINS > width)
            $fatal(1, "SCAN stream of %0d cycles does not fit", cycles);

        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < cycles; cycle++)
                stream[chain][cycle] = cycle < 2 * width ? cycle == width + chain : 1'($urandom);

        reset_n   = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++)
            pulse(cycle, column(cycle));

        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int seen;
            int same;
            int inverted;
            length   = chain_length[chain];
            seen     = -1;
            same     = 0;
            inverted = 0;
            for (int cycle = width + chain; cycle < cycles; cycle++)
                if (seen < 0 && observed[chain][cycle] === 1'b1)
                    seen = cycle - width - chain;
            for (int cycle = length; cycle < cycles; cycle++) begin
                same     += observed[chain][cycle] === stream[chain][cycle - length];
                inverted += observed[chain][cycle] === ~stream[chain][cycle - length];
            end
            if (same == cycles - length) begin
                $display("SCAN shift chain %0d length %0d seen %0d: pass", chain, length, seen);
            end else begin
                failures++;
                $display("SCAN shift chain %0d length %0d seen %0d: FAIL, %0d of %0d bits differ%s",
                         chain, length, seen, cycles - length - same, cycles - length,
                         inverted == cycles - length ? ", the chain inverts" : "");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // Every chain is loaded with known bits, one capture edge of each clock
    // follows with scan_en low, and the captured state is shifted out. No
    // captured bit may be unknown. Unload cycle m shows flop L - m of a chain
    // of L flops, counted from scan_in. Each round loads other bits.
    task automatic capture_check();
        int unknown [CHAINS];
        reset_n   = 1'b0;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        for (int cycle = 0; cycle < 4; cycle++)
            pulse(cycle, '0);
        reset_n = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++)
            unknown[chain] = 0;

        for (int round = 0; round < rounds; round++) begin
            for (int cycle = 0; cycle < longest + MARGIN; cycle++)
                pulse(cycle, CHAINS'({$urandom, $urandom}));

            scan_en   = 1'b0;
            test_mode = capture_test_mode[0];
            pulse(0, '0);
            scan_en   = 1'b1;
            test_mode = 1'b1;

            for (int cycle = 0; cycle < longest; cycle++)
                pulse(cycle, '0);

            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int cycle = 0; cycle < chain_length[chain]; cycle++) begin
                    if ($isunknown(observed[chain][cycle])) begin
                        unknown[chain]++;
                        $display("SCAN capture chain %0d position %0d: unknown in round %0d",
                                 chain, cycle, round);
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (unknown[chain] == 0) begin
                $display("SCAN capture chain %0d length %0d: pass", chain, chain_length[chain]);
            end else begin
                failures++;
                $display("SCAN capture chain %0d length %0d: FAIL, %0d unknown bits in %0d rounds",
                         chain, chain_length[chain], unknown[chain], rounds);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        clk       = 1'b0;
        pclk      = 1'b0;
        reset_n   = 1'b1;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = '0;
        failures  = 0;

        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "SCAN no +chains=FILE");
        if (!$value$plusargs("test=%s", test))
            $fatal(1, "SCAN no +test=shift or +test=capture");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("capture_test_mode=%d", capture_test_mode))
            capture_test_mode = 1;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 4;
        void'($urandom(seed));

        for (int chain = 0; chain < CHAINS; chain++)
            chain_length[chain] = 0;
        $readmemh(chain_file, chain_length);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] == 0 || $isunknown(chain_length[chain]))
                $fatal(1, "SCAN chain %0d has no length in %s", chain, chain_file);
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
        end
        $display("SCAN %0d chains, longest %0d flops, test %s", CHAINS, longest, test);

        #5;
        if (test == "shift")
            shift_check();
        else if (test == "capture")
            capture_check();
        else
            $fatal(1, "SCAN unknown test %s", test);

        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL in %0d chains", failures);
            $fatal(1, "SCAN FAIL");
        end
        $finish;
    end

endmodule
