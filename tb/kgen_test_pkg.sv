// ============================================================================
// kgen_test_pkg.sv: test runs of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package kgen_test_pkg;

    import kgen_model_pkg::*;
    import kgen_env_pkg::*;

    class kgen_test;
        virtual kgen_bench_if bus;
        kgen_env              env;
        kgen_apb_driver       apb;
        kgen_random           random;
        string                name;
        longint unsigned      seed;

        // Range trees. The source tree takes blocks 23 to 31, the
        // destination tree 14 to 22 and the spare tree 5 to 13; the trees
        // of table_limits start at blocks 8 and 17. Every bit of a root's
        // block is thus 0 in one run and 1 in another.
        kgen_range_tree       tree [2];
        kgen_range_tree       spare;
        int                   spare_direction;
        bit                   spare_active;

        // The test's name enters the seed, so that every run draws tables
        // and traffic of its own.
        function new(virtual kgen_bench_if bus, string name, longint unsigned seed);
            longint unsigned name_seed = 0;
            foreach (name[i])
                name_seed = name_seed * 131 + longint'(name[i]);
            this.bus  = bus;
            this.name = name;
            this.seed = seed;
            random    = new(seed ^ 64'hA5A5_0F0F ^ name_seed);
            env       = new(bus, seed ^ (name_seed << 17));
            apb       = env.apb;
        endfunction

        // ====================================================================
        // Start-up
        // ====================================================================

        task initial_reset();
            longint rise_edge;
            bus.rst_n   = 1'b0;
            bus.presetn = 1'b0;
            env.pclk_cycles(3);
            env.start_monitoring();
            #(bus.pclk_period * 0.5);
            bus.presetn = 1'b1;
            env.cycles(4);
            #(bus.clk_period * 0.5);
            bus.rst_n = 1'b1;
            rise_edge = bus.clk_edges + 1;
            while (bus.clk_edges < rise_edge + 8)
                @(posedge bus.clk);
            env.expect_ready(rise_edge, rise_edge + 4, 1'b0, "first reset");
            env.expect_ready(rise_edge + 5, rise_edge + 5, 1'b1, "first reset");
            env.pclk_cycles(6);
            apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
            apb.read_expect(TWR_STATUS, 32'd0, 1'b0);
        endtask

        task run();
            env.start();
            initial_reset();
            case (name)
                "workload":          workload();
                "latency":           latency();
                "core_reset":        core_reset_test();
                "apb_reset":         apb_reset_test();
                "twr_race":          twr_race();
                "apb_errors":        apb_errors();
                "credit_stall":      credit_stall();
                "table_limits":      table_limits();
                "cmd_in_core_reset": cmd_in_core_reset();
                "twr_resets":        twr_resets();
                "random":            random_mix();
                "test_boundary":     test_boundary();
                "xcheck":            xcheck();
                default:             kgen_report::error({"unknown test ", name});
            endcase
            if ($test$plusargs("phases"))
                $display("phases %s: %0d clk edges, table writes %0d (%0d refused), traffic %0d, idle %0d, drains %0d, other %0d",
                         name, bus.clk_edges, apb.write_cycles, apb.refusals, env.traffic_cycles,
                         env.idle_cycles, env.drain_cycles,
                         bus.clk_edges - apb.write_cycles - env.traffic_cycles - env.idle_cycles
                         - env.drain_cycles);
        endtask

        // ====================================================================
        // Table programming
        // ====================================================================

        // Fills go before any traffic, so each write is sent once the one
        // before it can have completed. The workload run keeps a status read
        // after each write, so that its power window starts where the
        // recorded one does.
        bit quick_fill = 1'b1;

        task fill_write(int table_id, logic [7:0] index, logic [127:0] data);
            if (quick_fill)
                apb.series_write(table_id, index, data);
            else
                apb.table_write(table_id, index, data);
        endtask

        function logic [15:0] random_port();
            return random.chance(30) ? 16'(random.below(1024)) : 16'(random.next());
        endfunction

        // Writes a small random set of tables and fills the tuple pool with
        // values whose rows are all written. Pool values share rows, so a
        // few writes serve many distinct lookups: four leading words in
        // each of two prefix rows, and per direction five ports that hash
        // to one exact-match row and lie close together. With ON_PORTS the
        // range boundaries are drawn on and just above those ports, which
        // spreads them over more range rows and makes the fill about twice
        // as long.
        task program_tables(bit with_spare, bit on_ports = 1'b0);
            logic [127:0] range_rows [logic [7:0]];
            logic [15:0]  word_list [$];
            logic [15:0]  port_list [2][$];
            logic [7:0]   header_list [$];
            logic [15:0]  spread [5] = '{16'h0000, 16'h0081, 16'h0102, 16'h0183, 16'h0204};
            logic [15:0]  no_ports [$];

            // Next-header map
            header_list = '{8'd6, 8'd17, 8'(random.between(18, 255))};
            foreach (header_list[i])
                fill_write(TABLE_NEXT_HEADER, header_list[i], 128'(random.below(16)));

            // Prefix rows, every way holding a pool word; one code may be 0
            for (int r = 0; r < 2; r++) begin
                logic [7:0]  index = 8'(random.next());
                logic [63:0] row;
                logic [7:0]  tag = 8'(random.next());
                for (int way = 0; way < 4; way++) begin
                    tag = tag + 8'(random.between(1, 60));
                    row[16*way +: 16] = {tag, random.chance(15) ? 8'd0 : 8'(random.between(1, 255))};
                    word_list.push_back({tag, index ^ {tag[3:0], tag[7:4]}});
                end
                fill_write(TABLE_PREFIX, index, 128'(row));
            end

            // Exact-match rows: the five ports share one hash, four are stored.
            for (int direction = 0; direction < 2; direction++) begin
                logic [15:0]  base = random_port();
                logic [127:0] row = random.wide();
                int           missing = random.below(5);
                int           way = 0;
                foreach (spread[i]) begin
                    logic [15:0] port = base ^ spread[i];
                    port_list[direction].push_back(port);
                    if (i != missing) begin
                        row[25*way +: 25] = {port, random.chance(10) ? 9'd0 : 9'(random.between(1, 511))};
                        way++;
                    end
                end
                fill_write(TABLE_EXACT, exact_index(base, direction), row);
            end

            // Range trees, with the rows on the pool's paths
            tree[SOURCE]      = new(SOURCE, 5'd23);
            tree[DESTINATION] = new(DESTINATION, 5'd14);
            tree[SOURCE].build_random(random, on_ports ? port_list[SOURCE] : no_ports);
            tree[DESTINATION].build_random(random, on_ports ? port_list[DESTINATION] : no_ports);
            spare_direction = random.below(2);
            spare = new(spare_direction, 5'd5);
            spare.build_random(random, on_ports ? port_list[spare_direction] : no_ports);
            spare_active  = 1'b0;
            spare_written = with_spare;
            for (int direction = 0; direction < 2; direction++) begin
                for (int i = 0; i < port_list[direction].size(); i++) begin
                    logic [15:0] port = port_list[direction][i];
                    range_rows[tree[direction].level1_row(port)] = tree[direction].level1_of(port);
                    range_rows[tree[direction].leaf_row(port)]   = tree[direction].leaf_of(port);
                    if (with_spare && direction == spare_direction) begin
                        range_rows[spare.level1_row(port)] = spare.level1_of(port);
                        range_rows[spare.leaf_row(port)]   = spare.leaf_of(port);
                    end
                end
            end
            foreach (range_rows[index])
                fill_write(TABLE_RANGE, index, range_rows[index]);
            fill_write(TABLE_SOURCE_ROOT, 8'd0, tree[SOURCE].root);
            fill_write(TABLE_DESTINATION_ROOT, 8'd0, tree[DESTINATION].root);

            // Tuple pool
            env.pool.next_headers      = header_list;
            env.pool.source_words      = word_list;
            env.pool.destination_words = word_list;
            env.pool.source_ports      = port_list[SOURCE];
            env.pool.destination_ports = port_list[DESTINATION];
            apb.finish_series();
            kgen_report::note($sformatf("tables programmed with %0d writes", apb.completed));
        endtask

        // Index 0 of every table, read by pool values, so that a stray write
        // of index 0 during a reset shows in the results.
        task program_row_zero();
            logic [7:0]   tag = 8'(random.between(1, 255));
            logic [127:0] range_rows [logic [7:0]];
            fill_write(TABLE_NEXT_HEADER, 8'd0, 128'(random.between(1, 15)));
            fill_write(TABLE_PREFIX, 8'd0,
                       128'(prefix_row(prefix_way(tag, 8'(random.between(1, 255))),
                                       16'(random.next()), 16'(random.next()),
                                       16'(random.next()))));
            for (int direction = 0; direction < 2; direction++) begin
                fill_write(TABLE_EXACT, exact_index(16'd0, direction),
                           exact_row(exact_way(16'd0, 9'(random.between(1, 511))),
                                     25'(random.next()), 25'(random.next()),
                                     25'(random.next()), 25'(random.next())));
                range_rows[tree[direction].level1_row(16'd0)] = tree[direction].level1_of(16'd0);
                range_rows[tree[direction].leaf_row(16'd0)]   = tree[direction].leaf_of(16'd0);
            end
            foreach (range_rows[index])
                fill_write(TABLE_RANGE, index, range_rows[index]);
            apb.finish_series();
            env.pool.next_headers.push_back(8'd0);
            env.pool.source_words.push_back({tag, tag[3:0], tag[7:4]});
            env.pool.destination_words.push_back({tag, tag[3:0], tag[7:4]});
            env.pool.source_ports.push_back(16'd0);
            env.pool.destination_ports.push_back(16'd0);
        endtask

        int         changed_table;
        logic [7:0] changed_index;
        bit         spare_written;

        task table_change(int kind = -1, bit wait_done = 1'b1);
            kgen_tables current = env.sb.latest.tables;
            if (kind < 0)
                kind = random.below(6);
            if (kind == 3 && !spare_written)
                kind = 4;
            case (kind)
                0: begin
                    logic [15:0] word = env.pool.source_words[random.below(env.pool.source_words.size())];
                    logic [7:0]  index = prefix_index(word);
                    logic [63:0] row = current.prefix[index];
                    int          way = random.below(4);
                    row[16*way +: 16] = {word[15:8], random.chance(20) ? 8'd0 : 8'(random.next())};
                    changed_table = TABLE_PREFIX;
                    changed_index = index;
                    apb.table_write(TABLE_PREFIX, index, 128'(row), wait_done);
                end
                1: begin
                    int           direction = random.below(2);
                    logic [15:0]  port = direction == SOURCE
                        ? env.pool.source_ports[random.below(env.pool.source_ports.size())]
                        : env.pool.destination_ports[random.below(env.pool.destination_ports.size())];
                    logic [7:0]   index = exact_index(port, direction);
                    logic [127:0] row = current.exact[index];
                    int           way = random.below(5);
                    row[25*way +: 25] = {port, 9'(random.next())};
                    changed_table = TABLE_EXACT;
                    changed_index = index;
                    apb.table_write(TABLE_EXACT, index, row, wait_done);
                end
                2: begin
                    int           direction = random.below(2);
                    logic [15:0]  port = direction == SOURCE
                        ? env.pool.source_ports[random.below(env.pool.source_ports.size())]
                        : env.pool.destination_ports[random.below(env.pool.destination_ports.size())];
                    logic [7:0]   index = current.leaf_row(port, direction);
                    logic [127:0] row = current.range_rows[index];
                    logic [127:0] codes = random.wide();
                    if (direction == SOURCE)
                        row[80 +: 30] = codes[29:0];
                    else
                        row[48 +: 56] = codes[55:0];
                    changed_table = TABLE_RANGE;
                    changed_index = index;
                    apb.table_write(TABLE_RANGE, index, row, wait_done);
                end
                3: begin
                    spare_active  = !spare_active;
                    changed_table = spare_direction == SOURCE ? TABLE_SOURCE_ROOT
                                                              : TABLE_DESTINATION_ROOT;
                    changed_index = 8'(random.next());
                    apb.table_write(changed_table, changed_index,
                                    spare_active ? spare.root : tree[spare_direction].root, wait_done);
                end
                4: begin
                    logic [7:0] header = env.pool.next_headers[random.below(env.pool.next_headers.size())];
                    changed_table = TABLE_NEXT_HEADER;
                    changed_index = header;
                    apb.table_write(TABLE_NEXT_HEADER, header, random.wide(), wait_done);
                end
                default: begin
                    changed_table = 6 + random.below(2);
                    changed_index = 8'(random.next());
                    apb.table_write(changed_table, changed_index, random.wide(), wait_done);
                end
            endcase
        endtask

        // ====================================================================
        // workload
        //   R12: sustained rate, credit loop
        //   R2: one slot in four
        //   Power activity window
        // ====================================================================

        task workload();
            real rate;
            quick_fill = 1'b0;
            program_tables(1'b0);
            env.strict_gaps = 1'b1;
            env.restart_gaps();
            env.set_modes(MODE_SATURATE);
            env.cycles(300);
            $display("FIGURE workload_start_ns %0.1f", $realtime);
            env.sb.rate_start();
            env.cycles(2000);
            env.sb.rate_on = 1'b0;
            $display("FIGURE workload_end_ns %0.1f", $realtime);
            rate = env.sb.rate_slowest();
            env.stop_and_drain();
            $display("FIGURE partition_mkeys_per_s %0.1f", rate);
            if (rate < 249.9)
                kgen_report::error($sformatf("slowest partition %0.1f Mkeys/s, below 250", rate));
        endtask

        // ====================================================================
        // latency
        //   R2: latency, saturating sources
        //   R2: tuple_ready one in four
        //   Result latency bound
        // ====================================================================

        task latency();
            int uncontended;
            int saturated;
            int four_sources;
            int result_cycles;
            int ready_count;
            program_tables(1'b0);

            // One key at a time on each pipeline in turn
            env.sb.measure_result_latency = 1'b1;
            for (int p = 0; p < 4; p++) begin
                longint start = env.accepted_total[p];
                env.driver[p].set_mode(MODE_SINGLE);
                while (env.accepted_total[p] < start + 6)
                    @(posedge bus.clk);
                env.driver[p].set_mode(MODE_IDLE);
                env.drain();
                env.cycles(8);
            end
            env.sb.measure_result_latency = 1'b0;
            uncontended   = env.sb.key_latency_max;
            result_cycles = env.sb.result_latency_max;

            // A saturating source on one pipeline
            env.sb.key_latency_max = 0;
            env.strict_gaps = 1'b1;
            env.restart_gaps();
            env.driver[3].set_mode(MODE_SATURATE);
            env.cycles(50);
            ready_count = 0;
            for (int i = 0; i < 400; i++) begin
                @(posedge bus.clk_strobe);
                if (bus.tuple_ready[3] === 1'b1)
                    ready_count++;
                @(posedge bus.clk);
            end
            if (ready_count != 100)
                kgen_report::error($sformatf(
                    "saturated pipeline 3: tuple_ready high in %0d of 400 cycles, expected 100",
                    ready_count));
            env.stop_and_drain();
            saturated = env.sb.key_latency_max;

            // Four saturating sources contend at the PHY
            env.sb.key_latency_max = 0;
            env.restart_gaps();
            env.set_modes(MODE_SATURATE);
            env.cycles(400);
            env.stop_and_drain();
            four_sources = env.sb.key_latency_max;

            kgen_report::note($sformatf(
                "key latency: %0d one at a time, %0d with one saturating source, %0d with four",
                uncontended, saturated, four_sources));
            $display("FIGURE key_latency_cycles %0d", uncontended > saturated ? uncontended : saturated);
            $display("FIGURE result_latency_cycles %0d", result_cycles);
            if (uncontended > 14 || saturated > 14)
                kgen_report::error("key latency over 14 cycles without contention");
            if (result_cycles > 3)
                kgen_report::error("result latency over 3 cycles");
        endtask

        // ====================================================================
        // core_reset
        //   R1: tuple_ready low in reset
        //   R7: write carried across reset
        //   R9: PHY key input in test mode
        //   R9: PHY key fold at the result ports
        //   R9: partitions alike in test mode
        //   S2: reset ordering at ports
        //   S2: row 0 survives reset
        //   Credits back to eight
        // ====================================================================

        // The PHY key register keeps the last key sent, so in test mode the
        // result ports show that key's fold in every cycle. One tuple whose
        // key folds onto a valid result is sent alone on pipeline PIPE
        // before test mode is entered.
        task phy_key_fold(int pipe);
            tuple_t      tuple;
            logic [82:0] folded;
            longint      start;
            int          tries = 0;
            env.stop_and_drain();
            env.fold_pipelines.delete();
            start = env.accepted_total[pipe];
            do begin
                tuple  = env.pool.make(pipe, env.driver[pipe].serial);
                folded = phy_result_fold(env.sb.latest.tables.key_of(tuple), 2'(pipe), 1'b0);
                tries++;
            end while (!folded[0] && tries < 64);
            if (!folded[0])
                kgen_report::error("testbench: no tuple folds onto a valid test-mode result");
            env.pool.special.push_back(tuple);
            env.pool.special_percent = 100;
            env.driver[pipe].have_tuple = 1'b0;
            env.driver[pipe].set_mode(MODE_SINGLE);
            while (env.accepted_total[pipe] == start)
                @(posedge bus.clk);
            env.driver[pipe].set_mode(MODE_IDLE);
            env.pool.special.delete();
            env.pool.special_percent = 0;
            env.drain();

            // Outputs are not defined in test mode, so the unknown-value
            // check rests until the next core reset.
            env.sb.ignore_tuples = 1'b1;
            env.x_armed = 1'b0;
            bus.test_mode = 1'b1;
            env.fold_check = 1'b1;
            env.cycles(10);
            env.fold_check = 1'b0;
            if (env.fold_pipelines.size() != 1 || !env.fold_pipelines.exists(folded[82:3])
                || env.fold_pipelines[folded[82:3]] != 4'(1 << folded[2:1]))
                kgen_report::error($sformatf(
                    "test mode: key of tag %h should fold to %h on pipeline %0d, %0d other values seen",
                    tuple.tag, folded[82:3], folded[2:1], env.fold_pipelines.size()));
            env.fold_pipelines.delete();
        endtask

        // In test mode the result capture register takes the XOR fold of
        // the PHY key register in every cycle. The source folds onto the
        // two pipeline bits alone, so equal keys from the four partitions
        // give one result value, each on another pipeline. Fed the same
        // tuples at the same edges, the partitions make equal keys, so
        // every value must appear on all four pipelines.
        task test_mode_fold();
            bit [3:0] stale [logic [79:0]];
            int       values = 0;

            // The key register still holds the last key before test mode.
            env.fold_check = 1'b1;
            env.cycles(10);
            stale = env.fold_pipelines;
            env.fold_pipelines.delete();

            // Tuples on any address and port, with known next headers. The
            // destination tag takes every value, each twice with key bit 80
            // inverted, which flips the result valid bit of the fold.
            for (int i = 0; i < 512; i++) begin
                tuple_t tuple;
                tuple = {random.wide(), random.wide(), random.wide()};
                tuple.next_header = env.pool.next_headers[random.below(env.pool.next_headers.size())];
                tuple.destination_address[127:120] = 8'(i / 2);
                tuple.destination_address[80]      = i[0];
                env.pool.special.push_back(tuple);
            end
            env.pool.special_percent  = 100;
            env.pool.special_in_order = 1'b1;
            for (int p = 1; p < 4; p++) begin
                env.driver[p].mirror = 0;
                ->env.driver[p].wake;
            end
            env.driver[0].set_mode(MODE_SATURATE);
            env.cycles(2060);
            env.driver[0].set_mode(MODE_IDLE);
            env.cycles(40);
            env.fold_check = 1'b0;
            for (int p = 1; p < 4; p++)
                env.driver[p].mirror = -1;
            env.pool.special.delete();
            env.pool.special_percent  = 0;
            env.pool.special_in_order = 1'b0;

            foreach (env.fold_pipelines[value])
                if (!stale.exists(value)) begin
                    values++;
                    if (env.fold_pipelines[value] != 4'hF)
                        kgen_report::error($sformatf(
                            "test mode: folded key %h on pipelines %b only, expected all four",
                            value, env.fold_pipelines[value]));
                end
            if (values < 200)
                kgen_report::error($sformatf("test mode: %0d folded keys at the result ports", values));
            kgen_report::note($sformatf("test mode: %0d folded keys, each on four pipelines", values));
        endtask

        // Test mode holds every SRAM's chip enable low, so a table write
        // then changes no SRAM row. One row of each SRAM table that the
        // pool reads is written inverted, and the model keeps the old rows,
        // which the traffic after the core reset reads.
        task test_mode_writes();
            kgen_tables  kept = env.sb.latest.tables.copy();
            logic [15:0] word = env.pool.source_words[0];
            logic [15:0] source_port = env.pool.source_ports[0];
            logic [15:0] destination_port = env.pool.destination_ports[0];
            logic [7:0]  exact_row = exact_index(source_port, SOURCE);
            logic [7:0]  leaf_row = kept.leaf_row(destination_port, DESTINATION);

            apb.table_write(TABLE_PREFIX, prefix_index(word), 128'(~kept.prefix[prefix_index(word)]));
            apb.table_write(TABLE_EXACT, exact_row, ~kept.exact[exact_row]);
            apb.table_write(TABLE_RANGE, leaf_row, ~kept.range_rows[leaf_row]);
            env.sb.latest.tables = kept;
        endtask

        task core_reset_test();
            int unsigned base;
            logic [7:0]  header;
            program_tables(1'b0);
            program_row_zero();

            // Test mode holds the PHY's key input at 0; the core reset then
            // empties what test mode left in the contexts.
            phy_key_fold(0);
            base = lookaside_phy_bench_pkg::accept_count;
            test_mode_fold();
            test_mode_writes();
            env.set_modes(MODE_SATURATE);
            env.cycles(80);
            if (lookaside_phy_bench_pkg::accept_count != base)
                kgen_report::error("test mode: keys reached the PHY");
            env.core_reset(8);
            env.x_armed = 1'b1;
            if (env.sb.ignore_tuples)
                kgen_report::error("testbench: core reset left tuples ignored");

            // The fold of a second key, then out of test mode by a core reset
            phy_key_fold(3);
            env.core_reset(8);
            env.x_armed = 1'b1;

            // Plain core reset in mid-traffic, with the APB port used meanwhile
            env.driver[0].set_mode(MODE_SATURATE);
            env.driver[1].set_mode(MODE_SATURATE);
            env.driver[2].set_mode(MODE_RANDOM);
            env.driver[3].set_mode(MODE_BURST);
            env.cycles(150);
            fork
                env.core_reset(40);
                begin
                    env.pclk_cycles(1);
                    apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
                    apb.write_expect(TWR_DATA0 + 12'h8, 32'hC0DE_0001, 1'b0);
                    apb.read_expect(TWR_DATA0 + 12'h8, 32'hC0DE_0001, 1'b0);
                end
            join
            env.cycles(150);

            // Table write under way when the reset comes: busy holds through
            // the reset and the write completes after it.
            for (int delay = 0; delay < 2; delay++) begin
                header = env.pool.next_headers[delay % env.pool.next_headers.size()];
                apb.table_write(TABLE_NEXT_HEADER, header, 128'(4'(header) ^ 4'(delay + 1)), 1'b0);
                env.cycles(delay * 3);
                fork
                    env.core_reset(50, 1'b1);
                    begin
                        logic [31:0] status;
                        bit          error;
                        env.pclk_cycles(1);
                        while (bus.rst_n !== 1'b1) begin
                            apb.read(TWR_STATUS, status, error);
                            if (bus.rst_n !== 1'b1 && status !== apb.status_value())
                                kgen_report::error($sformatf(
                                    "TWR_STATUS %h during the core reset, expected %h", status,
                                    apb.status_value()));
                        end
                        apb.wait_complete();
                    end
                join
                env.cycles(120);
            end

            // Credits return to 8 and the PHY queue empties.
            env.stop_and_drain();
            lookaside_phy_bench_pkg::hold_queue = 1'b1;
            base = lookaside_phy_bench_pkg::accept_count;
            env.set_modes(MODE_SATURATE);
            env.cycles(150);
            if (lookaside_phy_bench_pkg::accept_count - base != 8)
                kgen_report::error($sformatf("PHY took %0d keys with the queue held, expected 8",
                                             lookaside_phy_bench_pkg::accept_count - base));
            env.core_reset(12);
            base = lookaside_phy_bench_pkg::accept_count;
            env.cycles(150);
            if (lookaside_phy_bench_pkg::accept_count - base != 8)
                kgen_report::error($sformatf(
                    "PHY took %0d keys after the core reset with the queue held, expected 8",
                    lookaside_phy_bench_pkg::accept_count - base));
            lookaside_phy_bench_pkg::hold_queue = 1'b0;
            env.cycles(150);
            env.stop_and_drain();
            kgen_report::note($sformatf("core reset: %0d tuples lost in all",
                                        env.sb.lost[0] + env.sb.lost[1] + env.sb.lost[2] + env.sb.lost[3]));
        endtask

        // ====================================================================
        // apb_reset
        //   R1: pready low in reset
        //   R1: access just after reset
        //   S2: reset counts, pclk side
        //   S2: row 0 survives reset
        //   Cleared registers
        // ====================================================================

        // Stage data, scratch, one completed write and refused before a
        // reset. The data write right after the command is refused, since
        // the handshake alone takes longer than one transfer.
        task fill_registers();
            for (int i = 0; i < 4; i++)
                apb.write_expect(TWR_DATA0 + 12'(4*i), 32'(random.next()) | 32'h1, 1'b0);
            apb.write_expect(PHY_SCRATCH, 32'(random.next()) | 32'h1, 1'b0);
            table_change(6, 1'b0);
            apb.write_expect(TWR_DATA0 + 12'hC, 32'hBAD2_0000, 1'b1);
            apb.wait_complete();
        endtask

        // APB reset alone. The access under test starts its setup phase in
        // the cycle after pclk edge SETUP_CYCLE, counting the edge before the
        // fall as 0; presetn falls after edge 0 and rises after edge 3.
        task apb_reset_pulse(int setup_cycle, int kind, bit write_in_flight);
            longint      base_edge;
            longint      fall_edge;
            longint      rise_edge;
            realtime     rise_time;
            logic [31:0] data;
            bit          error;
            bit          after_reset;
            logic [11:0] address;
            logic [31:0] value = 32'(random.next()) | 32'h100;
            logic [31:0] scratch_expected;

            case (kind)
                0: address = KGEN_ID;
                1: address = TWR_DATA0 + 12'h4;
                2: address = TWR_STATUS;
                3: address = PHY_SCRATCH;
                default: address = TWR_DATA0 + 12'hC;
            endcase

            if (write_in_flight)
                table_change(0, 1'b0);
            apb.check_waits = 1'b0;
            @(posedge bus.pclk);
            base_edge = bus.pclk_edges;
            fall_edge = base_edge + 1;
            rise_edge = base_edge + 4;
            fork
                begin
                    #(bus.pclk_period * 0.5);
                    bus.presetn = 1'b0;
                    while (bus.pclk_edges < base_edge + 3)
                        @(posedge bus.pclk);
                    #(bus.pclk_period * 0.5);
                    bus.presetn = 1'b1;
                    rise_time   = $realtime;
                end
                begin
                    while (bus.pclk_edges < base_edge + setup_cycle)
                        @(posedge bus.pclk);
                    #(apb.drive_delay);
                    apb.idle_at = $realtime;
                    if (kind == 1 || kind == 3)
                        apb.transfer(1'b1, address, value, data, error);
                    else
                        apb.transfer(1'b0, address, 32'd0, data, error);
                end
            join
            after_reset = apb.last_end > rise_time;
            apb.clear_mirror();
            while (bus.pclk_edges < rise_edge + 5)
                @(posedge bus.pclk);
            apb.check_waits = 1'b1;

            // pready is 0 while the domain is in reset, edge 2 of the fall to edge 4 of the rise.
            for (longint cycle = fall_edge + 1; cycle <= rise_edge + 2; cycle++)
                if (env.pready_ring[cycle % 4096] !== 1'b0)
                    kgen_report::error($sformatf(
                        "APB reset: pready 1 in the cycle after pclk edge %0d (reset edges %0d and %0d)",
                        cycle, fall_edge, rise_edge));

            // A setup in the reset or in the first cycle after it ends in the
            // cycle after edge 5 of the rise; a PHY access ends no earlier.
            if (setup_cycle >= 1) begin
                if (env.pready_ring[(rise_edge + 3) % 4096] !== 1'b0)
                    kgen_report::error($sformatf(
                        "APB reset: access set up after edge %0d answered after edge 4 of the release",
                        setup_cycle));
                if (address < 12'h100 && env.pready_ring[(rise_edge + 4) % 4096] !== 1'b1)
                    kgen_report::error($sformatf(
                        "APB reset: access set up after edge %0d not answered after edge 5 of the release",
                        setup_cycle));
                if (!after_reset)
                    kgen_report::error("APB reset: access set up in the reset ended inside it");
                if (error)
                    kgen_report::error($sformatf("APB reset: access to %h gave pslverr", address));
                if (kind == 0 && data !== KGEN_ID_VALUE)
                    kgen_report::error($sformatf("APB reset: KGEN_ID read %h", data));
                if (kind == 2 && data !== 32'd0)
                    kgen_report::error($sformatf("APB reset: TWR_STATUS read %h after the reset", data));
            end

            // Registers cleared by the reset; a write that ended after it stays.
            if (kind == 1 && after_reset && !error)
                apb.staged[1] = value;
            scratch_expected = (kind == 3 && after_reset && !error) ? value : 32'd0;
            for (int i = 0; i < 4; i++)
                apb.read_expect(TWR_DATA0 + 12'(4*i), apb.staged[i], 1'b0);
            apb.read_expect(TWR_CMD, 32'd0, 1'b0);
            apb.read_expect(PHY_SCRATCH, scratch_expected, 1'b0);

            // A write already handed to the clk domain may or may not be
            // carried out; writing its row again settles the tables.
            if (write_in_flight) begin
                env.pclk_cycles(10);
                apb.read(TWR_STATUS, data, error);
                if (data[15:0] !== 16'd0 || data[31:16] > 1)
                    kgen_report::error($sformatf("APB reset with a write in flight: TWR_STATUS %h", data));
                apb.completed = data[31:16];
                begin
                    logic [63:0] row = env.sb.latest.tables.prefix[changed_index];
                    row[15:0] = {row[15:8], 8'(random.between(1, 255))};
                    row[31:16] = {row[31:24], 8'(random.between(1, 255))};
                    apb.table_write(TABLE_PREFIX, changed_index, 128'(row));
                end
            end
            else begin
                apb.read_expect(TWR_STATUS, 32'd0, 1'b0);
            end
        endtask

        task apb_reset_test();
            program_tables(1'b0);
            program_row_zero();
            env.driver[0].set_mode(MODE_SATURATE);
            env.driver[1].set_mode(MODE_RANDOM);
            env.driver[2].set_mode(MODE_SATURATE);
            env.driver[3].set_mode(MODE_BURST);
            env.strict_gaps = 1'b1;
            env.restart_gaps();
            for (int setup_cycle = 0; setup_cycle <= 4; setup_cycle++) begin
                fill_registers();
                apb_reset_pulse(setup_cycle, (setup_cycle + 1) % 5, 1'b0);
            end
            fill_registers();
            apb_reset_pulse(2, 1, 1'b1);
            fill_registers();
            apb_reset_pulse(1, 3, 1'b0);
            env.cycles(100);
            env.stop_and_drain();
        endtask

        // ====================================================================
        // twr_race
        //   R3: writes racing keys
        //   One slot per write
        // ====================================================================

        task twr_race();
            int writes_before;
            int writes;
            program_tables(1'b1);
            env.set_modes(MODE_SATURATE);
            env.strict_gaps = 1'b1;
            env.cycles(100);
            env.restart_gaps();
            writes_before = env.sb.write_count;
            for (int i = 0; i < 18; i++)
                table_change(i % 6);
            env.cycles(40);
            writes = env.sb.write_count - writes_before;
            for (int p = 0; p < 4; p++)
                if (env.long_gaps[p] != writes)
                    kgen_report::error($sformatf(
                        "pipeline %0d: %0d slots lost to %0d table writes, expected one each",
                        p, env.long_gaps[p], writes));
            env.strict_gaps = 1'b0;

            // Irregular traffic against more writes
            env.driver[0].set_mode(MODE_RANDOM);
            env.driver[1].set_mode(MODE_BURST);
            env.driver[2].set_mode(MODE_SATURATE);
            env.driver[3].set_mode(MODE_RANDOM);
            for (int i = 0; i < 8; i++) begin
                table_change();
                env.cycles(random.below(20));
            end
            env.stop_and_drain();
        endtask

        // ====================================================================
        // apb_errors
        //   R7: writes while busy in reset
        //   PSLVERR and unmapped ranges
        //   Refused bit of TWR_STATUS
        //   PHY register port
        // ====================================================================

        task check_staged();
            for (int i = 0; i < 4; i++)
                apb.read_expect(TWR_DATA0 + 12'(4*i), apb.staged[i], 1'b0);
            apb.read_expect(TWR_CMD, apb.command, 1'b0);
        endtask

        // Writes that end with PSLVERR for another reason than busy
        task other_refusals();
            logic [11:0] addresses [6] = '{KGEN_ID, TWR_STATUS, 12'h0FC, 12'h7FC, 12'hC00, 12'h808};
            foreach (addresses[i])
                apb.write_expect(addresses[i], 32'hFFFF_FFFF, 1'b1);
        endtask

        // A write to TWR_CMD or a data register right after an accepted
        // command is refused and sets refused. Before each, a completed
        // table write shows refused cleared by its command, and the status
        // reads while busy show it still at 0.
        task refused_cases();
            logic [11:0] targets [5] = '{TWR_CMD, TWR_DATA0, TWR_DATA0 + 12'h4, TWR_DATA0 + 12'h8,
                                         TWR_DATA0 + 12'hC};
            foreach (targets[i]) begin
                apb.table_write(6, 8'(i), 128'd0);
                apb.table_write(7, 8'(i), 128'd0, 1'b0);
                apb.write_expect(targets[i], 32'hBAD0_0000 + 32'(i), 1'b1);
                apb.wait_complete();
                check_staged();
            end
        endtask

        // Refused, left at 1 by the last case, holds through reads, accepted
        // data and PHY writes, writes refused for another reason and a core
        // reset, and the next accepted command clears it.
        task refused_held();
            repeat (3)
                apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
            apb.read_expect(PHY_ID, PHY_ID_VALUE, 1'b0);
            apb.read_expect(12'h00C, 32'd0, 1'b1);
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            other_refusals();
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            for (int i = 0; i < 4; i++)
                apb.write_expect(TWR_DATA0 + 12'(4*i), 32'hC1A0_0000 + 32'(i), 1'b0);
            apb.write_expect(PHY_SCRATCH, 32'h5A5A_1234, 1'b0);
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            env.core_reset(8);
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            apb.table_write(6, 8'hEE, 128'd0);
        endtask

        task apb_errors();
            logic [11:0] unmapped [$];
            logic [31:0] scratch = 32'h5A5A_1234;
            program_tables(1'b0);
            env.set_modes(MODE_RANDOM, 40);

            // Identification and ignored byte address bits
            apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
            apb.read_expect(12'h003, KGEN_ID_VALUE, 1'b0);
            apb.read_expect(PHY_ID, PHY_ID_VALUE, 1'b0);
            apb.read_expect(PHY_ID + 12'h2, PHY_ID_VALUE, 1'b0);
            apb.write_expect(TWR_DATA0 + 12'h1, 32'h1111_2222, 1'b0);
            apb.read_expect(TWR_DATA0 + 12'h3, 32'h1111_2222, 1'b0);
            apb.write_expect(PHY_SCRATCH + 12'h3, scratch, 1'b0);
            apb.read_expect(PHY_SCRATCH + 12'h1, scratch, 1'b0);

            // Every bit of the data and scratch registers, both ways
            for (int value = 0; value < 2; value++) begin
                logic [31:0] pattern = value == 0 ? 32'hFFFF_FFFF : 32'h0000_0000;
                for (int i = 0; i < 4; i++) begin
                    apb.write_expect(TWR_DATA0 + 12'(4*i), pattern ^ 32'(i), 1'b0);
                    apb.read_expect(TWR_DATA0 + 12'(4*i), pattern ^ 32'(i), 1'b0);
                end
                apb.write_expect(PHY_SCRATCH, pattern, 1'b0);
                apb.read_expect(PHY_SCRATCH, pattern, 1'b0);
            end
            apb.write_expect(PHY_SCRATCH, scratch, 1'b0);

            for (int i = 0; i < 4; i++)
                apb.write_expect(TWR_DATA0 + 12'(4*i), 32'hD00D_0000 + 32'(i), 1'b0);

            // Read-only registers
            apb.write_expect(KGEN_ID, 32'hFFFF_FFFF, 1'b1);
            apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
            apb.write_expect(TWR_STATUS, 32'hFFFF_FFFF, 1'b1);
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            apb.write_expect(PHY_ID, 32'h0, 1'b1);
            apb.read_expect(PHY_ID, PHY_ID_VALUE, 1'b0);

            // Unmapped addresses, aliases of real registers among them
            unmapped = '{12'h00C, 12'h020, 12'h024, 12'h0F0, 12'h0FC, 12'h100, 12'h110, 12'h408,
                         12'h7FC, 12'h808, 12'h80C, 12'h9F0, 12'hBFC, 12'hC00, 12'hC04,
                         12'hC10, 12'hE08, 12'hFFC};
            foreach (unmapped[i]) begin
                apb.read_expect(unmapped[i], 32'd0, 1'b1);
                apb.write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1);
            end
            check_staged();
            apb.read_expect(PHY_SCRATCH, scratch, 1'b0);
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);

            // TWR_CMD keeps only its fields; tables 6 and 7 change nothing.
            apb.write_expect(TWR_CMD, 32'hFFFF_AB06, 1'b0);
            apb.read_expect(TWR_CMD, 32'h0000_AB06, 1'b0);
            apb.wait_complete();
            apb.write_expect(TWR_CMD, 32'h1234_57FF, 1'b0);
            apb.read_expect(TWR_CMD, 32'h0000_5707, 1'b0);
            apb.wait_complete();

            // Refused, each register that refuses a write while busy on its own
            refused_cases();
            refused_held();

            // Writes while busy, made certain by a core reset. Writes
            // refused for another reason leave refused at 0 even then.
            fork
                env.core_reset(650, 1'b1);
                begin
                    env.pclk_cycles(2);
                    apb.table_write(TABLE_NEXT_HEADER, env.pool.next_headers[0], 128'h9, 1'b0);
                    apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                    other_refusals();
                    apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                    apb.write_expect(TWR_DATA0, 32'hBAD1_0000, 1'b1);
                    apb.write_expect(TWR_DATA0 + 12'h4, 32'hBAD1_0001, 1'b1);
                    apb.write_expect(TWR_DATA0 + 12'h8, 32'hBAD1_0002, 1'b1);
                    apb.write_expect(TWR_DATA0 + 12'hC, 32'hBAD1_0003, 1'b1);
                    apb.write_expect(TWR_CMD, 32'h0000_0001, 1'b1);
                    check_staged();
                    apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                    apb.read_expect(PHY_SCRATCH, scratch, 1'b0);
                    apb.wait_complete();
                end
            join
            env.cycles(100);
            env.stop_and_drain();
        endtask

        // ====================================================================
        // credit_stall
        //   R12: credits exhausted
        //   Round robin at the PHY
        //   No loss or reordering
        // ====================================================================

        task credit_stall();
            int unsigned base;
            longint      held [4];
            program_tables(1'b0);
            env.set_modes(MODE_SATURATE);
            env.cycles(100);
            env.stop_and_drain();

            // From an empty PHY queue exactly eight keys go out.
            lookaside_phy_bench_pkg::hold_queue = 1'b1;
            base = lookaside_phy_bench_pkg::accept_count;
            for (int p = 0; p < 4; p++)
                held[p] = env.accepted_total[p];
            env.set_modes(MODE_SATURATE);
            env.cycles(250);
            if (lookaside_phy_bench_pkg::accept_count - base != 8)
                kgen_report::error($sformatf("PHY took %0d keys with its queue held, expected 8",
                                             lookaside_phy_bench_pkg::accept_count - base));
            for (longint cycle = bus.clk_edges - 120; cycle < bus.clk_edges; cycle++) begin
                if (env.ready_ring[cycle % 4096] != 4'b0)
                    kgen_report::error($sformatf(
                        "credits exhausted: tuple_ready %b in the cycle after edge %0d",
                        env.ready_ring[cycle % 4096], cycle));
                if (env.result_ring[cycle % 4096] != 4'b0)
                    kgen_report::error("credits exhausted: a result came out of a held queue");
            end
            kgen_report::note($sformatf(
                "queue held: tuples taken per partition %0d %0d %0d %0d",
                env.accepted_total[0] - held[0], env.accepted_total[1] - held[1],
                env.accepted_total[2] - held[2], env.accepted_total[3] - held[3]));

            // Release with every partition backed up: round robin, no loss.
            env.sb.rr_check = 1'b1;
            lookaside_phy_bench_pkg::hold_queue = 1'b0;
            env.cycles(200);
            env.sb.rr_check = 1'b0;
            env.stop_and_drain();

            // Irregular traffic with the queue held now and then
            env.driver[0].set_mode(MODE_BURST);
            env.driver[1].set_mode(MODE_SATURATE);
            env.driver[2].set_mode(MODE_RANDOM);
            env.driver[3].set_mode(MODE_BURST);
            for (int i = 0; i < 4; i++) begin
                env.cycles(random.between(20, 150));
                lookaside_phy_bench_pkg::hold_queue = 1'b1;
                env.cycles(random.between(10, 200));
                lookaside_phy_bench_pkg::hold_queue = 1'b0;
            end
            env.cycles(100);
            env.stop_and_drain();
        endtask

        // ====================================================================
        // table_limits
        //   S1: hashed prefix index
        //   S3: empty way, NAT64 prefix
        //   R11: child index 7
        //   Port and boundary limits
        //   Every next-header entry
        //   Every SRAM address bit
        // ====================================================================

        function void expect_model(string what, int got, int expected);
            if (got != expected)
                kgen_report::error($sformatf("model: %s gives %h, expected %h", what, got, expected));
        endfunction

        // A base row and the eight rows one address bit away from it, each
        // with contents of its own, in the prefix SRAM and in both halves of
        // the exact-match SRAM. Two rows that share a location then miss
        // each other's words and ports.
        task address_walk(ref logic [15:0] words [$], ref logic [15:0] ports [$]);
            for (int bit_index = -1; bit_index < 8; bit_index++) begin
                logic [7:0]  index = 8'hA6 ^ (bit_index < 0 ? 8'h00 : 8'(1 << bit_index));
                logic [7:0]  tag = 8'(8'h71 + bit_index);
                logic [63:0] row = prefix_row(prefix_way(8'h01, 8'h02), prefix_way(8'h03, 8'h04),
                                              prefix_way(8'h05, 8'h06), prefix_way(8'h07, 8'h08));
                row[16*((bit_index + 1) % 4) +: 16] = prefix_way(tag, 8'(8'hD1 + bit_index));
                fill_write(TABLE_PREFIX, index, 128'(row));
                words.push_back({tag, index ^ {tag[3:0], tag[7:4]}});
            end
            for (int bit_index = -1; bit_index < 7; bit_index++) begin
                logic [6:0]  hash = 7'h55 ^ (bit_index < 0 ? 7'h00 : 7'(1 << bit_index));
                logic [15:0] port = {9'd0, hash};
                for (int direction = 0; direction < 2; direction++) begin
                    logic [127:0] row = exact_row(exact_way(16'hFF01, 9'h1), exact_way(16'hFF02, 9'h2),
                                                  exact_way(16'hFF03, 9'h3), exact_way(16'hFF04, 9'h4),
                                                  exact_way(16'hFF05, 9'h5));
                    row[25*((bit_index + 1) % 5) +: 25] = exact_way(port, 9'(9'h181 + 16*direction + bit_index));
                    fill_write(TABLE_EXACT, exact_index(port, direction), row);
                end
                ports.push_back(port);
            end
        endtask

        task table_limits();
            logic [15:0]  words [$];
            logic [15:0]  ports [$];
            logic [15:0]  crowded [5] = '{16'h2001, 16'h2401, 16'h2601, 16'h2801, 16'h2A01};
            logic [15:0]  colliding [$];
            logic [127:0] range_rows [logic [7:0]];
            logic [127:0] row;
            logic [63:0]  prefix_row_value;
            kgen_tables   model;
            next_header_fill();

            // Next-header entries 0 and 255
            fill_write(TABLE_NEXT_HEADER, 8'd0, 128'hA);
            fill_write(TABLE_NEXT_HEADER, 8'd255, 128'h5);
            fill_write(TABLE_NEXT_HEADER, 8'd6, 128'h3);
            fill_write(TABLE_NEXT_HEADER, 8'd17, 128'hF);
            env.pool.next_headers = '{8'd0, 8'd255, 8'd6, 8'd17};

            // NAT64 prefix 64:ff9b::/96: way 0 cleared, code 7 in way 1
            fill_write(TABLE_PREFIX, prefix_index(16'h0064),
                       128'(prefix_row(prefix_way(8'h00, 8'h00), prefix_way(8'h00, 8'h07),
                                       prefix_way(8'h00, 8'h09), prefix_way(8'h64, 8'h33))));
            words.push_back(16'h0064);

            // Crowded leading words in five different rows, each in another way
            foreach (crowded[i]) begin
                prefix_row_value = 64'h0101_0202_0303_0404;
                prefix_row_value[16*(i % 4) +: 16] = prefix_way(crowded[i][15:8], 8'(8'hC0 + i));
                fill_write(TABLE_PREFIX, prefix_index(crowded[i]), 128'(prefix_row_value));
                words.push_back(crowded[i]);
            end

            // Duplicate tags, lowest way wins
            fill_write(TABLE_PREFIX, prefix_index(16'h3FFE),
                       128'(prefix_row(prefix_way(8'h40, 8'h11), prefix_way(8'h3F, 8'h21),
                                       prefix_way(8'h3F, 8'h22), prefix_way(8'h3F, 8'h23))));
            words.push_back(16'h3FFE);

            // All four ways full in one row, plus a miss in that row
            fill_write(TABLE_PREFIX, 8'h55,
                       128'(prefix_row(prefix_way(8'h11, 8'h81), prefix_way(8'h22, 8'h82),
                                       prefix_way(8'h33, 8'h83), prefix_way(8'h44, 8'hFF))));
            words.push_back(16'h1144);
            words.push_back(16'h2277);
            words.push_back(16'h3366);
            words.push_back(16'h4411);
            words.push_back(16'h99CC);

            // Exact match: boundary ports, five colliding ports, duplicates, an empty way
            for (int port = 0; port < 65536 && colliding.size() < 3; port++)
                if (exact_hash(16'(port)) == exact_hash(16'd1024) && port != 1024)
                    colliding.push_back(16'(port));
            ports = '{16'd0, 16'd1023, 16'd1024, 16'd65535};
            foreach (colliding[i])
                ports.push_back(colliding[i]);
            for (int direction = 0; direction < 2; direction++) begin
                fill_write(TABLE_EXACT, exact_index(16'd1024, direction),
                           exact_row(exact_way(colliding[0], 9'h000), exact_way(16'd1024, 9'h1C5),
                                     exact_way(colliding[1], 9'h011), exact_way(colliding[0], 9'h00A),
                                     exact_way(colliding[1], 9'h022), 3'b111));
                fill_write(TABLE_EXACT, exact_index(16'd0, direction),
                           exact_row(exact_way(16'd1, 9'h1), exact_way(16'd2, 9'h2),
                                     exact_way(16'd3, 9'h3), exact_way(16'd4, 9'h4),
                                     exact_way(16'd0, 9'h1FF)));
                fill_write(TABLE_EXACT, exact_index(16'd65535, direction),
                           exact_row(exact_way(16'd65535, 9'h155), exact_way(16'd65535, 9'h0AA),
                                     25'd0, 25'd0, 25'd0));
                fill_write(TABLE_EXACT, exact_index(16'd1023, direction),
                           exact_row(exact_way(16'd7, 9'h7), exact_way(16'd8, 9'h8),
                                     exact_way(16'd1023, 9'h0C3), exact_way(16'd1023, 9'h0),
                                     25'd0));
            end

            address_walk(words, ports);

            // Range trees with equal boundaries, boundaries at the port and child index 7
            tree[SOURCE]      = new(SOURCE, 5'd8);
            tree[DESTINATION] = new(DESTINATION, 5'd17);
            tree[SOURCE].build_random(random);
            tree[DESTINATION].build_random(random);
            tree[SOURCE].root = range_node(16'd1023, 16'd1024, 16'd1024, 16'd4096, 16'd32768,
                                           16'd65534, 16'd65535, 5'd8);
            tree[SOURCE].level1_node[0] = range_node(16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'd512,
                                                     16'd1000, tree[SOURCE].leaf_block[0]);
            tree[SOURCE].leaf[0][3] = source_leaf(16'd0, 16'd0, 16'd0, 16'd0, 16'd0,
                                                  5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd31);
            tree[SOURCE].level1_node[1] = range_node(16'd1023, 16'd1023, 16'd1023, 16'd1023,
                                                     16'd1023, 16'd1023, 16'd1023,
                                                     tree[SOURCE].leaf_block[1]);
            tree[SOURCE].leaf[1][7] = source_leaf(16'd1023, 16'd1023, 16'd1023, 16'd1024, 16'd1024,
                                                  5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11);
            tree[SOURCE].level1_node[3] = range_node(16'd1024, 16'd1024, 16'd1025, 16'd2048,
                                                     16'd3000, 16'd4000, 16'd4095,
                                                     tree[SOURCE].leaf_block[3]);
            tree[SOURCE].leaf[3][2] = source_leaf(16'd1024, 16'd1025, 16'd1025, 16'd1030, 16'd1050,
                                                  5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17);
            tree[SOURCE].level1_node[7] = range_node(16'd65535, 16'd65535, 16'd65535, 16'd65535,
                                                     16'd65535, 16'd65535, 16'd65535,
                                                     tree[SOURCE].leaf_block[7]);
            tree[SOURCE].leaf[7][7] = source_leaf(16'd65535, 16'd65535, 16'd65535, 16'd65535,
                                                  16'd65535, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25);
            tree[DESTINATION].root = range_node(16'd0, 16'd1024, 16'd1024, 16'd1024, 16'd1024,
                                                16'd1024, 16'd65535, 5'd17);
            tree[DESTINATION].level1_node[7] = range_node(16'd65535, 16'd65535, 16'd65535,
                                                          16'd65535, 16'd65535, 16'd65535,
                                                          16'd65535, tree[DESTINATION].leaf_block[7]);
            tree[DESTINATION].leaf[7][7] = destination_leaf(16'd65535, 16'd65535, 16'd65535,
                                                            14'h0001, 14'h0002, 14'h0004, 14'h3FFF);
            for (int direction = 0; direction < 2; direction++)
                foreach (ports[i]) begin
                    range_rows[tree[direction].level1_row(ports[i])] = tree[direction].level1_of(ports[i]);
                    range_rows[tree[direction].leaf_row(ports[i])]   = tree[direction].leaf_of(ports[i]);
                end
            foreach (range_rows[index])
                fill_write(TABLE_RANGE, index, range_rows[index]);
            fill_write(TABLE_SOURCE_ROOT, 8'hFF, tree[SOURCE].root);
            fill_write(TABLE_DESTINATION_ROOT, 8'h00, tree[DESTINATION].root);
            apb.finish_series();

            // The model against the values that the tables were built for
            model = env.sb.latest.tables;
            expect_model("NAT64 prefix code", model.prefix_lookup({16'h0064, 112'h0}), 8'h07);
            foreach (crowded[i])
                expect_model($sformatf("prefix code of %h", crowded[i]),
                             model.prefix_lookup({crowded[i], 112'h0}), 8'hC0 + i);
            expect_model("duplicate tag", model.prefix_lookup({16'h3FFE, 112'h0}), 8'h21);
            expect_model("full row way 3", model.prefix_lookup({16'h4411, 112'h0}), 8'hFF);
            expect_model("full row way 1", model.prefix_lookup({16'h2277, 112'h0}), 8'h82);
            expect_model("prefix miss", model.prefix_lookup({16'h99CC, 112'h0}), 8'h00);
            expect_model("source exact 1024", model.port_code(16'd1024, SOURCE) >> 5, 7'h45);
            expect_model("destination exact 1024", model.exact_lookup(16'd1024, DESTINATION), 9'h1C5);
            expect_model("duplicate port", model.exact_lookup(colliding[1], DESTINATION), 9'h011);
            expect_model("empty way", model.exact_lookup(colliding[0], DESTINATION), 9'h00A);
            expect_model("exact 65535", model.exact_lookup(16'd65535, SOURCE), 9'h155);
            expect_model("exact 0", model.exact_lookup(16'd0, DESTINATION), 9'h1FF);
            expect_model("exact 1023", model.exact_lookup(16'd1023, SOURCE), 9'h0C3);
            expect_model("source range 0", model.range_code(16'd0, SOURCE), 5'd31);
            expect_model("source range 1023", model.range_code(16'd1023, SOURCE), 5'd9);
            expect_model("source range 1024", model.range_code(16'd1024, SOURCE), 5'd13);
            expect_model("source range 65535", model.range_code(16'd65535, SOURCE), 5'd25);
            expect_model("destination range 65535", model.range_code(16'd65535, DESTINATION), 14'h3FFF);
            expect_model("source port code 65535", model.port_code(16'd65535, SOURCE),
                         {1'b1, 6'h15, 5'd25});
            expect_model("source port code 1023", model.port_code(16'd1023, SOURCE),
                         {1'b0, 6'h03, 5'd9});

            env.pool.source_words      = words;
            env.pool.destination_words = words;
            env.pool.source_ports      = ports;
            env.pool.destination_ports = ports;

            // Traffic over every combination, with writes to tables 6 and 7
            env.set_modes(MODE_RANDOM, 70);
            env.cycles(500);
            apb.table_write(6, 8'h12, random.wide());
            apb.table_write(7, 8'hFF, random.wide());
            env.cycles(500);
            env.stop_and_drain();

            // Every entry at both values of each code bit, after another
            // table's write at its index
            other_table_sweep();
            next_header_read();
            next_header_inverse();
            next_header_read();
        endtask

        // Every next-header entry is written with CODES[entry], in groups of
        // one code so that the data register changes once a group, and entry
        // LAST after all others. An entry that takes every next-header write
        // thus ends at the last code written.
        task next_header_pass(logic [3:0] codes [256], int last);
            for (int code = 0; code < 16; code++)
                for (int entry = 0; entry < 256; entry++)
                    if (codes[entry] == 4'(code) && entry != last)
                        apb.series_write(TABLE_NEXT_HEADER, 8'(entry), 128'(code));
            apb.series_write(TABLE_NEXT_HEADER, 8'(last), 128'(codes[last]));
            apb.finish_series();
        endtask

        // The first pass gives every entry a code from 1 to 13, never the
        // all zeros or all ones that an unwritten entry may hold, and entry
        // 255 the code 14, which no other entry has.
        task next_header_fill();
            logic [3:0] codes [256];
            for (int entry = 0; entry < 256; entry++)
                codes[entry] = entry == 255 ? 4'd14 : 4'(entry % 13 + 1);
            next_header_pass(codes, 255);
        endtask

        // The second pass inverts every code, so that each code bit of every
        // entry is read at both values. The entry written last is one whose
        // new code no other entry has.
        task next_header_inverse();
            logic [3:0] codes [256];
            int         count [16];
            int         last = 255;
            for (int entry = 0; entry < 256; entry++) begin
                codes[entry] = ~env.sb.latest.tables.next_header[entry];
                count[codes[entry]]++;
            end
            for (int entry = 0; entry < 256; entry++)
                if (count[codes[entry]] == 1)
                    last = entry;
            next_header_pass(codes, last);
        endtask

        // A table 6 write at every index that no other table's write has met
        // since its next-header entry was written, with data bits [3:0] other
        // than the entry's code. An entry that also takes the data of
        // another table's write at its own index then reads that data.
        task other_table_sweep();
            int count = 0;
            for (int value = 0; value < 2; value++)
                for (int index = 0; index < 256; index++)
                    if (!env.sb.crossed[index]
                        && (env.sb.latest.tables.next_header[index] == 4'h0) == (value == 1)) begin
                        if (apb.staged[0][3:0] != 4'(value * 15))
                            apb.write_after_busy(TWR_DATA0, {28'(random.next()), 4'(value * 15)});
                        apb.series_write(6, 8'(index), 128'd0);
                        count++;
                    end
            apb.finish_series();
            for (int index = 0; index < 256; index++)
                if (!env.sb.crossed[index])
                    kgen_report::error($sformatf("testbench: next-header entry %0d met by no other write", index));
            kgen_report::note($sformatf("table 6 written at %0d indices that no other write had met", count));
        endtask

        // Each pipeline reads the entries in turn.
        task next_header_read();
            env.pool.header_sweep = 1'b1;
            env.set_modes(MODE_SATURATE);
            env.cycles(1040);
            env.stop_and_drain();
            env.pool.header_sweep = 1'b0;
        endtask

        // ====================================================================
        // cmd_in_core_reset
        //   R7: TWR_CMD during core reset
        // ====================================================================

        task cmd_in_core_reset();
            program_tables(1'b0);
            env.set_modes(MODE_RANDOM, 60);
            env.cycles(100);

            // TWR_CMD early in the reset, late in it, and just after it
            for (int when = 0; when < 3; when++) begin
                fork
                    env.core_reset(when == 0 ? 200 : 60, 1'b1);
                    begin
                        logic [31:0] status;
                        bit          error;
                        env.pclk_cycles(when == 0 ? 2 : (when == 1 ? 5 : 7));
                        table_change(when == 1 ? 2 : 4, 1'b0);
                        if (when < 2) begin
                            apb.write_expect(TWR_CMD, 32'h0000_0005, 1'b1);
                            while (bus.rst_n !== 1'b1) begin
                                apb.read(TWR_STATUS, status, error);
                                if (bus.rst_n !== 1'b1 && status !== apb.status_value())
                                    kgen_report::error($sformatf(
                                        "TWR_STATUS %h while clk is in reset, expected %h", status,
                                        apb.status_value()));
                            end
                        end
                    end
                join
                apb.wait_complete();
                env.cycles(100);
            end
            env.stop_and_drain();
        endtask

        // ====================================================================
        // twr_resets
        //   R7: TWR_CMD in a core reset, then an APB reset
        //   S2: row 0 unchanged across both resets
        //   Broadcast cut by a core reset, then an APB reset
        //   Partitions alike after both resets
        // ====================================================================

        localparam logic [63:0] ROW_ZERO_VALUE = 64'h11AA_22BB_33CC_44DD;

        tuple_t check_tuples [$];
        int     command_outcomes [3];
        int     command_window;
        int     broadcast_outcomes [8][3];
        int     carried_in_reset [8];

        // A second source tree on the pool's ports, so that each trial can
        // stage the root that the partitions do not hold. Prefix row 0 holds
        // a known code in every way. The check tuples read both, and the
        // other rows of the pool.
        task resets_tables();
            logic [127:0] range_rows [logic [7:0]];
            logic [15:0]  row_zero_words [4] = '{16'h4444, 16'h3333, 16'h2222, 16'h1111};
            kgen_tables   spare_tables;
            int           telling = 0;

            spare_direction = SOURCE;
            spare = new(SOURCE, 5'd5);
            spare.build_random(random, env.pool.source_ports);
            foreach (env.pool.source_ports[i]) begin
                logic [15:0] port = env.pool.source_ports[i];
                range_rows[spare.level1_row(port)] = spare.level1_of(port);
                range_rows[spare.leaf_row(port)]   = spare.leaf_of(port);
            end
            foreach (range_rows[index])
                fill_write(TABLE_RANGE, index, range_rows[index]);
            fill_write(TABLE_PREFIX, 8'd0, 128'(ROW_ZERO_VALUE));
            apb.finish_series();
            foreach (row_zero_words[i]) begin
                env.pool.source_words.push_back(row_zero_words[i]);
                env.pool.destination_words.push_back(row_zero_words[i]);
            end

            // Check tuples
            spare_tables = env.sb.latest.tables.copy();
            spare_tables.write(TABLE_SOURCE_ROOT, 8'd0, spare.root);
            for (int i = 0; i < 8; i++) begin
                tuple_t tuple = env.pool.make(0, i);
                tuple.source_port = env.pool.source_ports[i % env.pool.source_ports.size()];
                if (i % 2 == 0)
                    tuple.source_address[127:112] = row_zero_words[i / 2];
                else
                    tuple.destination_address[127:112] = row_zero_words[i / 2];
                check_tuples.push_back(tuple);
                if (spare_tables.expected_result(tuple) != env.sb.latest.tables.expected_result(tuple))
                    telling++;
            end
            if (telling < 2)
                kgen_report::error($sformatf("testbench: %0d check tuples tell the two roots apart", telling));
        endtask

        function logic [127:0] other_root();
            if (env.sb.latest.tables.root[SOURCE] == tree[SOURCE].root[116:0])
                return spare.root;
            return tree[SOURCE].root;
        endfunction

        function longint edge_after(realtime at);
            return longint'($floor(at / bus.clk_period)) + 1;
        endfunction

        // The check tuples on all four pipelines, in turn, once the
        // partitions have been out of reset for a while. OUTCOME is 1 when
        // every partition shows the staged write, 0 when every one shows
        // the old contents, and 2 otherwise.
        task judge_write(int old_id, longint release_edge, string trial, output int outcome);
            int    new_id = env.sb.latest.id;
            string shown  = "";
            int    fit [4];

            while (bus.clk_edges < release_edge + 12)
                @(posedge bus.clk);
            env.sb.outcome_start(old_id, new_id);
            env.pool.special          = check_tuples;
            env.pool.special_percent  = 100;
            env.pool.special_in_order = 1'b1;
            env.set_modes(MODE_SATURATE);
            env.cycles(4 * check_tuples.size() + 12);
            env.stop_and_drain();
            env.pool.special.delete();
            env.pool.special_percent  = 0;
            env.pool.special_in_order = 1'b0;

            for (int p = 0; p < 4; p++) begin
                fit[p] = 2 * int'(env.sb.outcome_fit(p, 1)) + int'(env.sb.outcome_fit(p, 0));
                if (p > 0)
                    shown = {shown, ", "};
                case (fit[p])
                    0:       shown = {shown, "neither"};
                    1:       shown = {shown, "old"};
                    2:       shown = {shown, "staged"};
                    default: shown = {shown, "either"};
                endcase
            end
            if (fit[0] == 2 && fit[1] == 2 && fit[2] == 2 && fit[3] == 2)
                outcome = 1;
            else if (fit[0] == 1 && fit[1] == 1 && fit[2] == 1 && fit[3] == 1)
                outcome = 0;
            else
                outcome = 2;
            if (outcome == 2) begin
                string miss = "";
                for (int p = 3; p >= 0; p--)
                    if (env.sb.outcome_miss[p] != "")
                        miss = {"; ", env.sb.outcome_miss[p]};
                kgen_report::error($sformatf("%s: partitions 0 to 3 show %s, expected all staged or all old%s",
                                             trial, shown, miss));
            end
            env.sb.settle(outcome == 1 ? new_id : old_id, $realtime);
        endtask

        // After a wrong outcome both entries are written again, so that the
        // next trial starts from known tables.
        task restore_entries();
            apb.table_write(TABLE_PREFIX, 8'd0, 128'(ROW_ZERO_VALUE));
            apb.table_write(TABLE_SOURCE_ROOT, 8'd0, 128'(env.sb.latest.tables.root[SOURCE]));
        endtask

        // TWR_CMD written while clk is in reset, then an APB reset. Counting
        // the first clk edge after the pclk edge that clears the registers
        // (edge 3 of the APB reset) as edge 1, the spine's first edge out of
        // reset (edge 5 of the release) is edge FIRST_OUT. A short presetn
        // pulse ends before the APB reset's first pclk edge, so that the APB
        // domain is out of reset again when a write carried out after the
        // clear completes.
        task command_in_reset(int first_out, bit short_pulse);
            logic [127:0] root   = other_root();
            int           old_id = env.sb.latest.id;
            string        trial  = $sformatf("TWR_CMD in core reset, spine's first edge out of reset at clk edge %0d of the clear",
                                             first_out);
            realtime      command_end;
            realtime      clear_time;
            realtime      cleared_at;
            realtime      release_time;
            longint       first_edge;
            longint       release_edge;
            longint       rise_pclk;
            int           outcome;

            if (short_pulse)
                trial = {trial, ", short presetn"};
            @(posedge bus.clk);
            #(bus.clk_period * 0.5);
            bus.rst_n = 1'b0;
            for (int i = 0; i < 4; i++)
                apb.write_expect(TWR_DATA0 + 12'(4*i), root[32*i +: 32], 1'b0);
            apb.write_expect(TWR_CMD, 32'h0000_0003, 1'b0);
            command_end = apb.last_end;

            // Both resets
            clear_time   = command_end + 3.0 * bus.pclk_period;
            first_edge   = edge_after(clear_time);
            release_edge = first_edge + longint'(first_out) - 5;
            release_time = (release_edge - 0.5) * bus.clk_period;
            fork
                begin
                    #(command_end + 0.66 * bus.pclk_period - $realtime);
                    bus.presetn = 1'b0;
                    if (short_pulse) begin
                        #(0.2 * bus.pclk_period);
                        bus.presetn = 1'b1;
                        rise_pclk   = bus.pclk_edges;
                    end
                    repeat (3) @(posedge bus.pclk);
                    cleared_at = $realtime;
                    if (!short_pulse) begin
                        #(0.5 * bus.pclk_period);
                        bus.presetn = 1'b1;
                        rise_pclk   = bus.pclk_edges;
                    end
                    apb.clear_mirror();
                end
                begin
                    #(release_time - $realtime);
                    env.sb.flush();
                    bus.rst_n = 1'b1;
                end
            join
            if (cleared_at < clear_time - 0.001 || cleared_at > clear_time + 0.001)
                kgen_report::error($sformatf("testbench: APB reset cleared at %0.3f ns, planned at %0.3f ns",
                                             cleared_at, clear_time));

            // Outcome, and TWR_STATUS as soon as the APB port answers and
            // again once a write carried out after the reset has completed
            fork
                judge_write(old_id, release_edge, trial, outcome);
                begin
                    while (bus.pclk_edges < rise_pclk + 5)
                        @(posedge bus.pclk);
                    apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                end
            join
            apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
            if (outcome == 2)
                restore_entries();
            command_outcomes[outcome]++;
            if (outcome == 1 && (first_out == 1 || first_out == 2))
                command_window++;
        endtask

        // Holds the saturated pipelines' valid low in the cycle before their
        // next acceptance, which moves their tuples one edge later in the
        // 1.0 GHz grade.
        task shift_tuples(bit [3:0] saturated, longint accepted);
            while (bus.clk_edges < accepted + 3)
                @(posedge bus.clk);
            for (int p = 0; p < 4; p++)
                if (saturated[p])
                    env.driver[p].set_mode(MODE_IDLE);
            @(posedge bus.clk);
            for (int p = 0; p < 4; p++)
                if (saturated[p])
                    env.driver[p].set_mode(MODE_SATURATE);
            repeat (2) @(posedge bus.clk);
        endtask

        // A broadcast cut by a core reset, then an APB reset. The pipelines
        // in SATURATED offer a tuple in every cycle and the others idle. The
        // command ends so that the first clk edge after it lies PHASE edges,
        // modulo 4, after an acceptance of the saturated pipelines, and rst_n
        // falls in the cycle before the FALL'th clk edge after the command.
        // presetn follows 6.7 ns later, and rst_n rises after presetn.
        task broadcast_in_reset(bit [3:0] saturated, int phase, int fall);
            logic [127:0] root   = other_root();
            int           old_id = env.sb.latest.id;
            int           pipe   = saturated[1] ? 1 : 0;
            string        trial  = $sformatf("broadcast in resets, pipelines %b saturated, phase %0d, rst_n at clk edge %0d",
                                             saturated, phase, fall);
            int           wait_edges = 0;
            int           low_cycles = random.between(40, 80);
            longint       accepted;
            longint       fall_edge;
            longint       rise_pclk;
            longint       release_edge;
            realtime      last_edge;
            realtime      command_end;
            realtime      fall_time;
            int           outcome;

            for (int p = 0; p < 4; p++)
                if (saturated[p])
                    env.driver[p].set_mode(MODE_SATURATE);
            for (int i = 0; i < 4; i++)
                apb.write_expect(TWR_DATA0 + 12'(4*i), root[32*i +: 32], 1'b0);
            last_edge = apb.last_end;

            // Command end against the saturated pipelines' tuples
            for (int attempt = 0; attempt < 3 && wait_edges == 0; attempt++) begin
                accepted = env.last_accept[pipe];
                for (int j = 1; j <= 8 && wait_edges == 0; j++) begin
                    command_end = last_edge + (j + 2) * bus.pclk_period;
                    if ((edge_after(command_end) - accepted) % 4 == longint'(phase))
                        wait_edges = j;
                end
                if (wait_edges == 0) begin
                    shift_tuples(saturated, accepted);
                    @(posedge bus.pclk);
                    last_edge = $realtime;
                end
            end
            if (wait_edges == 0) begin
                kgen_report::error({"testbench: no command edge for ", trial});
                env.set_modes(MODE_IDLE);
                return;
            end

            fall_edge = edge_after(command_end) + longint'(fall) - 1;
            fall_time = (fall_edge - 0.5) * bus.clk_period;
            if (fall_time < command_end + 0.05 * bus.clk_period)
                fall_time = command_end + 0.05 * bus.clk_period;
            fork
                begin
                    apb.idle_at = -1.0;
                    repeat (wait_edges - 1)
                        @(posedge bus.pclk);
                    apb.write_expect(TWR_CMD, 32'h0000_0003, 1'b0);
                    if (apb.last_end < command_end - 0.001 || apb.last_end > command_end + 0.001
                        || (env.last_accept[pipe] - accepted) % 4 != 0)
                        kgen_report::error($sformatf(
                            "testbench: command ended at %0.3f ns with a tuple at edge %0d, planned at %0.3f ns after edge %0d",
                            apb.last_end, env.last_accept[pipe], command_end, accepted));
                end
                begin
                    #(fall_time - $realtime);
                    bus.rst_n = 1'b0;
                    #(0.67 * bus.pclk_period);
                    bus.presetn = 1'b0;
                    repeat (3) @(posedge bus.pclk);
                    #(0.5 * bus.pclk_period);
                    bus.presetn = 1'b1;
                    rise_pclk   = bus.pclk_edges;
                    apb.clear_mirror();
                    env.set_modes(MODE_IDLE);
                end
            join

            do
                @(posedge bus.clk);
            while (bus.clk_edges < fall_edge + low_cycles);
            #(bus.clk_period * 0.5);
            env.sb.flush();
            bus.rst_n = 1'b1;
            release_edge = bus.clk_edges + 1;

            fork
                judge_write(old_id, release_edge, trial, outcome);
                begin
                    while (bus.pclk_edges < rise_pclk + 5)
                        @(posedge bus.pclk);
                    apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                end
            join
            if (outcome == 2)
                restore_entries();
            broadcast_outcomes[fall][outcome]++;

            // With no acceptance missing up to their reset, the saturated
            // partitions had not started the write's slot and carried it
            // out in the reset.
            if (outcome == 1) begin
                bit slot_started = 1'b0;
                for (longint due = accepted + 4; due <= fall_edge + 2; due += 4)
                    if (due > edge_after(command_end) && env.ready_ring[(due - 1) % 4096][pipe] == 1'b0)
                        slot_started = 1'b1;
                if (!slot_started)
                    carried_in_reset[fall]++;
            end
        endtask

        task twr_resets();
            string staged   = "";
            string in_reset = "";
            string old      = "";
            int    trials   = 0;
            program_tables(1'b0);
            resets_tables();

            for (int first_out = -2; first_out <= 5; first_out++)
                for (int pulse = 0; pulse < 2; pulse++)
                    command_in_reset(first_out, pulse == 1);
            kgen_report::note($sformatf(
                "TWR_CMD in core reset: %0d trials, %0d staged (%0d with the spine's first edge out of reset at clk edge 1 or 2 of the clear), %0d old, %0d wrong",
                command_outcomes[0] + command_outcomes[1] + command_outcomes[2], command_outcomes[1],
                command_window, command_outcomes[0], command_outcomes[2]));

            for (int pair = 0; pair < 2; pair++)
                for (int phase = 0; phase < 4; phase++)
                    for (int fall = 1; fall <= 6; fall++)
                        broadcast_in_reset(pair == 0 ? 4'b1010 : 4'b0101, phase, fall);
            for (int fall = 1; fall <= 6; fall++) begin
                staged   = {staged, $sformatf(" %0d", broadcast_outcomes[fall][1])};
                in_reset = {in_reset, $sformatf(" %0d", carried_in_reset[fall])};
                old      = {old, $sformatf(" %0d", broadcast_outcomes[fall][0])};
                trials += broadcast_outcomes[fall][0] + broadcast_outcomes[fall][1] + broadcast_outcomes[fall][2];
            end
            kgen_report::note($sformatf(
                "broadcast in resets: %0d trials; rst_n at clk edge 1 to 6 after the command: staged%s (saturated partitions writing in reset%s), old%s",
                trials, staged, in_reset, old));
        endtask

        // ====================================================================
        // test_boundary
        //   R9: PHY register-port fold at the APB port
        //   R9: PHY key fold at the result ports
        //   R9: SRAM folds through the lookups of test-mode keys
        //   R9: key_credit from the key register in test mode
        // ====================================================================

        // Only the roots and the next-header map serve in test mode.
        task boundary_tables();
            logic [7:0] headers [$] = '{8'd6, 8'd17, 8'(random.between(18, 255))};
            foreach (headers[i])
                fill_write(TABLE_NEXT_HEADER, headers[i], 128'(random.between(1, 14)));
            env.pool.next_headers = headers;
            tree[SOURCE]      = new(SOURCE, 5'd23);
            tree[DESTINATION] = new(DESTINATION, 5'd14);
            tree[SOURCE].build_random(random);
            tree[DESTINATION].build_random(random);
            fill_write(TABLE_SOURCE_ROOT, 8'd0, tree[SOURCE].root);
            fill_write(TABLE_DESTINATION_ROOT, 8'd0, tree[DESTINATION].root);
            apb.finish_series();
        endtask

        // A PHY access in test mode is answered from the register-port
        // capture, which holds the fold of the PHY pins in the second access
        // cycle, with reg_sel held at 0 and reg_enable at 1. Write data bits
        // 20 and 19 fold alone onto reg_error and reg_ready, so three
        // accesses in four set them to 0 and 1 and show their read data.
        task register_fold_check(int accesses);
            for (int i = 0; i < accesses; i++) begin
                logic [11:0] address = 12'h800 | 12'(random.below(1024));
                logic [31:0] wdata   = 32'(random.next());
                bit          write   = random.chance(30);
                logic [33:0] folded;
                bit          expect_error;
                logic [31:0] data;
                bit          error;
                if (i % 4 != 3)
                    wdata[20:19] = 2'b01;
                folded       = phy_register_fold(wdata, address[9:0], write, 1'b1, 1'b0);
                expect_error = folded[33] | ~folded[32];
                apb.transfer(write, address, wdata, data, error, 1'b1);
                if (error !== expect_error || (!write && !expect_error && data !== folded[31:0]))
                    kgen_report::error($sformatf(
                        "test mode: PHY access to %h (write %b, pwdata %h) gave data %h pslverr %b, expected %h pslverr %b",
                        address, write, wdata, data, error, folded[31:0], expect_error));
            end
        endtask

        // A tuple whose fields sit on what its compares see in test mode.
        // The leading words match a way of the prefix rows. By AIM the ports
        // match a way of the exact-match rows (0), or sit on a boundary of
        // the destination leaf and the source root (1), the source leaf and
        // the destination root (2), both level 1 nodes (3), or on the first
        // boundary of the destination level 1 node and of the source leaf
        // (4), through which the child blocks of both level 1 nodes reach
        // the key. With BELOW a port sits one below its boundary. STEP picks
        // the ways and boundaries, and a port is set again where it moves
        // its own row. SHOW sets the result valid bit of the key's fold.
        function tuple_t boundary_tuple(int pipe, int serial, int aim, int step, bit below,
                                        bit show, logic [127:0] write_data);
            kgen_tables  tables = env.sb.latest.tables;
            tuple_t      tuple  = {random.wide(), random.wide(), random.wide()};
            logic [15:0] offset = 16'(below);
            test_rows_t  rows;
            logic [82:0] folded;
            tuple.next_header = env.pool.next_headers[random.below(env.pool.next_headers.size())];
            tuple.tag         = {2'(pipe), 14'(serial)};

            rows = tables.test_rows(tuple, write_data);
            tuple.destination_address[127:120] = rows[ROW_PREFIX_IDLE][16*((step + 1) % 4) + 8 +: 8];
            rows = tables.test_rows(tuple, write_data);
            tuple.source_address[127:120] = rows[ROW_PREFIX_SOURCE][16*(step % 4) + 8 +: 8];

            case (aim)
                0: begin
                    tuple.destination_port = rows[ROW_IDLE][25*(step % 5) + 9 +: 16];
                    rows = tables.test_rows(tuple, write_data);
                    tuple.source_port = rows[ROW_EXACT_SOURCE][25*((step + 2) % 5) + 9 +: 16];
                end
                1: begin
                    tuple.source_port      = tables.root[SOURCE][16*(step % 7) +: 16] - offset;
                    tuple.destination_port = rows[ROW_IDLE][16*(step % 3) +: 16] - offset;
                end
                2: begin
                    tuple.destination_port = tables.root[DESTINATION][16*(step % 7) +: 16] - offset;
                    repeat (3) begin
                        rows = tables.test_rows(tuple, write_data);
                        tuple.source_port = rows[ROW_SOURCE_LEAF][16*(step % 5) +: 16] - offset;
                    end
                end
                3: repeat (3) begin
                    rows = tables.test_rows(tuple, write_data);
                    tuple.source_port = rows[ROW_SOURCE_LEVEL1][16*(step % 7) +: 16] - offset;
                    rows = tables.test_rows(tuple, write_data);
                    tuple.destination_port =
                        rows[ROW_DESTINATION_LEVEL1][16*(6 - step % 7) +: 16] - offset;
                end
                default: repeat (3) begin
                    rows = tables.test_rows(tuple, write_data);
                    tuple.destination_port = rows[ROW_DESTINATION_LEVEL1][15:0] - offset;
                    rows = tables.test_rows(tuple, write_data);
                    tuple.source_port = rows[ROW_SOURCE_LEAF][15:0] - offset;
                end
            endcase

            // Key bit 80, destination address bit 80, folds onto the result
            // valid bit alone.
            folded = phy_result_fold(tables.test_key_of(tuple, write_data), 2'(pipe), 1'b0);
            if (folded[0] != show)
                tuple.destination_address[80] = ~tuple.destination_address[80];
            return tuple;
        endfunction

        // One tuple alone in test mode. Once its key is in the PHY key
        // register, the result ports show the key's fold in every cycle.
        task send_alone(int pipe, tuple_t tuple, logic [127:0] write_data);
            key_t        key    = env.sb.latest.tables.test_key_of(tuple, write_data);
            logic [82:0] folded = phy_result_fold(key, 2'(pipe), 1'b0);
            longint      start  = env.accepted_total[pipe];
            int          waited = 0;
            logic [3:0]  expected_valid;
            env.pool.special.push_back(tuple);
            env.driver[pipe].have_tuple = 1'b0;
            env.driver[pipe].set_mode(MODE_SINGLE);
            while (env.accepted_total[pipe] == start && waited < 100) begin
                @(posedge bus.clk);
                waited++;
            end
            env.driver[pipe].set_mode(MODE_IDLE);
            env.pool.special.delete();
            if (env.accepted_total[pipe] == start) begin
                kgen_report::error($sformatf("test mode: pipeline %0d took no tuple in 100 cycles", pipe));
                return;
            end

            repeat (12) @(posedge bus.clk);
            expected_valid = folded[0] ? 4'(1 << folded[2:1]) : 4'b0;
            @(posedge bus.clk_strobe);
            if (bus.result_valid !== expected_valid
                || (folded[0] && bus.result_data[folded[2:1]] !== folded[82:3]))
                kgen_report::error($sformatf(
                    "test mode: tag %h from pipeline %0d shows result_valid %b data %h, expected %b %h (key %h)",
                    tuple.tag, pipe, bus.result_valid, bus.result_data[folded[2:1]],
                    expected_valid, folded[82:3], key));
        endtask

        // Write data comes in pairs of inverse values, so that every row bit
        // it feeds is seen both ways by the same aims. Each pair moves the
        // aimed ways and boundaries, and whether a port sits on its
        // boundary or just below it. Table 7 writes carry the data and
        // change no table. One key in nine folds onto an invalid result,
        // which no result port may show. The PHY takes no key in test mode,
        // so the 288 keys pass only if key_credit returns each credit.
        task test_boundary();
            int unsigned  base;
            int           serial = 0;
            logic [127:0] write_data;
            boundary_tables();
            base = lookaside_phy_bench_pkg::accept_count;
            env.sb.ignore_tuples     = 1'b1;
            env.x_armed              = 1'b0;
            env.pool.special_percent = 100;
            env.pool.special_tags    = 1'b1;
            bus.test_mode            = 1'b1;

            register_fold_check(16);

            for (int vector = 0; vector < 12; vector++) begin
                int pair = vector / 2;
                write_data = vector % 2 == 1 ? ~write_data : random.wide();
                for (int i = 0; i < 4; i++)
                    apb.write_expect(TWR_DATA0 + 12'(4*i), write_data[32*i +: 32], 1'b0);
                apb.table_write(7, 8'(random.next()), write_data);
                for (int aim = 0; aim < 6; aim++)
                    for (int pipe = 0; pipe < 4; pipe++) begin
                        tuple_t tuple = boundary_tuple(pipe, serial, aim % 5,
                                                       pair + pipe + 3 * (aim / 5), pair % 2 == 1,
                                                       serial % 9 != 8, write_data);
                        serial++;
                        send_alone(pipe, tuple, write_data);
                    end
            end

            if (lookaside_phy_bench_pkg::accept_count != base)
                kgen_report::error("test mode: keys reached the PHY");
            kgen_report::note($sformatf("test mode: %0d keys and their folds checked", serial));
        endtask

        // ====================================================================
        // xcheck
        //   R8: control outputs known after reset
        // ====================================================================

        task xcheck();
            program_tables(1'b0);
            apb.read_expect(PHY_ID, PHY_ID_VALUE, 1'b0);
            apb.write_expect(PHY_SCRATCH, 32'h1234_5678, 1'b0);
            env.set_modes(MODE_RANDOM, 60);
            env.cycles(300);
            lookaside_phy_bench_pkg::hold_queue = 1'b1;
            env.cycles(100);
            lookaside_phy_bench_pkg::hold_queue = 1'b0;
            env.stop_and_drain();
        endtask

        // ====================================================================
        // random
        //   R1, R3, R7, R12 mixed
        //   S2: resets in random traffic
        // ====================================================================

        // Odd seeds draw the range boundaries on the pool's ports.
        task random_mix();
            bit core_done = 1'b0;
            bit apb_done  = 1'b0;
            program_tables(1'b1, seed % 2 == 1);
            for (int step = 0; step < 24; step++) begin
                case (random.below(10))
                    0, 1: for (int p = 0; p < 4; p++) begin
                        env.driver[p].set_mode(drive_mode_t'(random.below(4)));
                        env.driver[p].percent = random.between(10, 100);
                    end
                    2, 3, 4:
                        repeat (random.between(1, 4)) table_change();
                    5: begin
                        lookaside_phy_bench_pkg::hold_queue = 1'b1;
                        env.cycles(random.between(10, 300));
                        lookaside_phy_bench_pkg::hold_queue = 1'b0;
                    end
                    6: begin
                        apb.read_expect(PHY_ID, PHY_ID_VALUE, 1'b0);
                        apb.write_expect(PHY_SCRATCH, 32'(random.next()), 1'b0);
                        apb.read_expect(KGEN_ID, KGEN_ID_VALUE, 1'b0);
                        apb.read_expect(TWR_STATUS, apb.status_value(), 1'b0);
                    end
                    7: if (!core_done) begin
                        env.core_reset(random.between(6, 60));
                        core_done = 1'b1;
                    end
                    8: if (!apb_done) begin
                        fill_registers();
                        apb_reset_pulse(random.between(0, 4), random.below(5), 1'b0);
                        apb_done = 1'b1;
                    end
                    default: ;
                endcase
                env.cycles(random.between(20, 200));
            end
            env.stop_and_drain();
        endtask
    endclass

endpackage
