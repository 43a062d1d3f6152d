// ============================================================================
// kgen_env_pkg.sv: drivers, monitors and scoreboard of the testbench
// ============================================================================

`timescale 1ns/1ps

package kgen_env_pkg;

    import kgen_model_pkg::*;

    // ========================================================================
    // Report
    // ========================================================================

    class kgen_report;
        static int    errors;
        static string first_error = "";

        static function string stamp();
            return $sformatf("%0.3f ns", $realtime);
        endfunction

        static function void error(string text);
            errors++;
            if (errors == 1)
                first_error = {stamp(), ": ", text};
            if (errors <= 25)
                $display("[%s] ERROR %s", stamp(), text);
        endfunction

        static function void note(string text);
            $display("[%s] %s", stamp(), text);
        endfunction
    endclass

    // ========================================================================
    // Scoreboard
    // ========================================================================

    // One state of the tables as software has written them
    class kgen_version;
        int         id;
        kgen_tables tables;
        realtime    start;
    endclass

    // One accepted tuple, from the tuple port to its result
    class kgen_expect;
        int         pipe;
        tuple_t     tuple;
        longint     accept_edge;
        realtime    accept_time;
        int         version [$];
        result_t    result [$];
        longint     phy_edge;
    endclass

    class kgen_scoreboard;
        // Table versions that a tuple accepted now may still see
        kgen_version live [$];
        kgen_version latest;
        int          write_count;

        // Next-header entries whose index the last write of another table
        // used with other data in bits [3:0] than the entry's code, since
        // the entry's own write
        bit          crossed [256];

        // Table write windows, from the TWR_CMD transfer to the status read
        // that shows completion; an open window has end 0
        realtime     window_start [$];
        realtime     window_end [$];

        // Accepted tuples on their way
        kgen_expect  to_phy [4][$];
        kgen_expect  to_result [4][$];
        kgen_expect  phy_order [$];
        int          floor_version [4];
        int unsigned phy_seen;
        bit          ignore_tuples;

        // Clock of the edge numbers
        realtime     clk_origin;
        realtime     clk_period;

        // Statistics
        longint      accepted [4];
        longint      returned [4];
        longint      lost [4];
        longint      phy_keys [4];
        int          key_latency_max;
        int          result_latency_max;
        bit          measure_result_latency;

        // Throughput window
        bit          rate_on;
        realtime     rate_first [4];
        realtime     rate_last [4];
        int          rate_count [4];

        // Round-robin check
        bit          rr_check;
        int          rr_recent [$];

        // Versions that each pipeline's results fit while a table write
        // across resets is judged: index 0 without the write, 1 with it
        bit          track_outcome;
        int          outcome_id [2];
        int          outcome_results [4];
        int          outcome_hits [4][2];
        string       outcome_miss [4];

        function new();
            latest        = new();
            latest.id     = 0;
            latest.tables = new();
            latest.start  = 0.0;
            live.push_back(latest);
        endfunction

        function longint edge_of(realtime at);
            return longint'($rtoi((at - clk_origin) / clk_period + 0.5));
        endfunction

        // Table writes
        function void launch_write(int table_id, logic [7:0] index, logic [127:0] data,
                                   realtime at);
            kgen_version next = new();
            write_count++;
            if (table_id == TABLE_NEXT_HEADER)
                crossed[index] = 1'b0;
            else
                crossed[index] = data[3:0] != latest.tables.next_header[index];
            next.id     = latest.id + 1;
            next.tables = latest.tables.copy();
            next.tables.write(table_id, index, data);
            next.start  = at;
            live.push_back(next);
            latest = next;
            window_start.push_back(at);
            window_end.push_back(0.0);
        endfunction

        function void write_complete(realtime at);
            while (live.size() > 1)
                void'(live.pop_front());
            foreach (window_end[i])
                if (window_end[i] == 0.0)
                    window_end[i] = at;
        endfunction

        function bit write_between(realtime from_time, realtime to_time);
            foreach (window_start[i])
                if (window_start[i] < to_time && (window_end[i] == 0.0 || window_end[i] > from_time))
                    return 1'b1;
            return 1'b0;
        endfunction

        function bit write_open();
            foreach (window_end[i])
                if (window_end[i] == 0.0)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Table write across resets, carried out or not
        function void outcome_start(int old_id, int new_id);
            track_outcome = 1'b1;
            outcome_id    = '{old_id, new_id};
            for (int p = 0; p < 4; p++) begin
                outcome_results[p] = 0;
                outcome_hits[p]    = '{0, 0};
                outcome_miss[p]    = "";
            end
        endfunction

        function bit outcome_fit(int pipe, int which);
            return outcome_results[pipe] > 0 && outcome_hits[pipe][which] == outcome_results[pipe];
        endfunction

        // While a write is judged, the first wrong value of each pipeline
        // goes into the verdict instead of the report.
        function void value_error(int pipe, string text);
            if (!track_outcome)
                kgen_report::error(text);
            else if (outcome_miss[pipe] == "")
                outcome_miss[pipe] = text;
        endfunction

        // Version ID becomes the only one that a tuple accepted after AT can
        // see. No tuple may be in flight.
        function void settle(int id, realtime at);
            kgen_version next   = new();
            kgen_version chosen = latest;
            foreach (live[i])
                if (live[i].id == id)
                    chosen = live[i];
            next.id     = latest.id + 1;
            next.tables = chosen.tables.copy();
            next.start  = at;
            live.delete();
            live.push_back(next);
            latest        = next;
            track_outcome = 1'b0;
            foreach (window_end[i])
                if (window_end[i] == 0.0)
                    window_end[i] = at;
        endfunction

        // Tuple accepted at the tuple port
        function void tuple_accepted(int pipe, tuple_t tuple, longint edge_number, realtime at);
            kgen_expect entry;
            if (ignore_tuples)
                return;
            entry             = new();
            entry.pipe        = pipe;
            entry.tuple       = tuple;
            entry.accept_edge = edge_number;
            entry.accept_time = at;
            entry.phy_edge    = -1;
            foreach (live[i]) begin
                if (live[i].start < at) begin
                    if (!live[i].tables.tuple_known(tuple))
                        kgen_report::error($sformatf(
                            "testbench: tuple tag %h on pipeline %0d reads a row never written",
                            tuple.tag, pipe));
                    entry.version.push_back(live[i].id);
                    entry.result.push_back(live[i].tables.expected_result(tuple));
                end
            end
            accepted[pipe]++;
            to_phy[pipe].push_back(entry);
            to_result[pipe].push_back(entry);
        endfunction

        // Keys recorded by the PHY model
        function int backlog(int pipe, longint edge_number);
            int count = 0;
            for (int i = 0; i < to_phy[pipe].size(); i++)
                if (to_phy[pipe][i].accept_edge <= edge_number - 12)
                    count++;
            return count;
        endfunction

        function void phy_poll();
            while (phy_seen < lookaside_phy_bench_pkg::accept_count) begin
                logic [17:0] entry_key = lookaside_phy_bench_pkg::accept_key[phy_seen];
                realtime     at        = lookaside_phy_bench_pkg::accept_time[phy_seen];
                int          source    = int'(entry_key[17:16]);
                longint      edge_number = edge_of(at);
                kgen_expect  entry;
                bit          all_backlogged = 1'b1;
                phy_seen++;
                for (int p = 0; p < 4; p++)
                    if (backlog(p, edge_number) < 2)
                        all_backlogged = 1'b0;
                if (ignore_tuples)
                    continue;
                if (to_phy[source].size() == 0) begin
                    kgen_report::error($sformatf(
                        "PHY took key tag %h from partition %0d, which has no key outstanding",
                        entry_key[15:0], source));
                    continue;
                end
                entry = to_phy[source].pop_front();
                if (entry.tuple.tag != entry_key[15:0]) begin
                    kgen_report::error($sformatf(
                        "PHY took key tag %h from partition %0d, expected tag %h next",
                        entry_key[15:0], source, entry.tuple.tag));
                end
                entry.phy_edge = edge_number;
                phy_keys[source]++;
                if (int'(edge_number - entry.accept_edge) > key_latency_max)
                    key_latency_max = int'(edge_number - entry.accept_edge);
                phy_order.push_back(entry);

                if (rate_on) begin
                    if (rate_count[source] == 0)
                        rate_first[source] = at;
                    rate_last[source] = at;
                    rate_count[source]++;
                end

                if (rr_check && all_backlogged) begin
                    foreach (rr_recent[i])
                        if (rr_recent[i] == source)
                            kgen_report::error($sformatf(
                                "round robin: partition %0d granted again within four keys while all four waited",
                                source));
                    rr_recent.push_back(source);
                    if (rr_recent.size() > 3)
                        void'(rr_recent.pop_front());
                end
                else begin
                    rr_recent.delete();
                end
            end
        endfunction

        // Result at the north port, in the cycle after edge CYCLE
        function void result_seen(int pipe, result_t data, longint cycle);
            kgen_expect entry;
            int         matched = -1;
            int         order_index = -1;
            if (ignore_tuples)
                return;
            if (to_result[pipe].size() == 0) begin
                kgen_report::error($sformatf(
                    "result %h on pipeline %0d with no tuple outstanding", data, pipe));
                return;
            end

            // A result that belongs to a later tuple means that earlier ones were lost.
            if (data[79:64] != to_result[pipe][0].tuple.tag) begin
                for (int i = 0; i < to_result[pipe].size(); i++) begin
                    if (to_result[pipe][i].tuple.tag == data[79:64]) begin
                        kgen_report::error($sformatf(
                            "pipeline %0d: result tag %h arrived, %0d earlier results are missing (first tag %h)",
                            pipe, data[79:64], i, to_result[pipe][0].tuple.tag));
                        repeat (i) begin
                            kgen_expect dropped = to_result[pipe].pop_front();
                            foreach (phy_order[j])
                                if (phy_order[j] == dropped) begin
                                    phy_order.delete(j);
                                    break;
                                end
                        end
                        break;
                    end
                end
            end
            entry = to_result[pipe].pop_front();
            returned[pipe]++;
            if (track_outcome) begin
                outcome_results[pipe]++;
                foreach (entry.result[i])
                    for (int k = 0; k < 2; k++)
                        if (entry.version[i] == outcome_id[k] && entry.result[i] == data)
                            outcome_hits[pipe][k]++;
            end
            if (data[79:78] != 2'(pipe) && entry.tuple.tag[15:14] == 2'(pipe))
                kgen_report::error($sformatf("pipeline %0d: result tag %h belongs to pipeline %0d",
                                             pipe, data[79:64], data[79:78]));

            // Results of all pipelines follow the PHY's order.
            foreach (phy_order[j])
                if (phy_order[j] == entry) begin
                    order_index = j;
                    break;
                end
            if (order_index < 0) begin
                kgen_report::error($sformatf(
                    "pipeline %0d: result tag %h before the PHY took its key", pipe, data[79:64]));
            end
            else begin
                if (order_index != 0)
                    kgen_report::error($sformatf(
                        "pipeline %0d: result tag %h overtook %0d results that the PHY answered first",
                        pipe, data[79:64], order_index));
                phy_order.delete(order_index);
                if (measure_result_latency && entry.phy_edge >= 0) begin
                    int latency = int'(cycle - (entry.phy_edge + 9));
                    if (latency > result_latency_max)
                        result_latency_max = latency;
                end
            end

            // Value against the table versions that the tuple may have seen
            foreach (entry.result[i]) begin
                if (entry.result[i] == data && entry.version[i] >= floor_version[pipe]) begin
                    matched = i;
                    break;
                end
            end
            if (matched < 0) begin
                bit older = 1'b0;
                foreach (entry.result[i])
                    if (entry.result[i] == data)
                        older = 1'b1;
                if (older)
                    value_error(pipe, $sformatf(
                        "pipeline %0d: tag %h saw an older table than a tuple accepted before it (version floor %0d)",
                        pipe, data[79:64], floor_version[pipe]));
                else
                    value_error(pipe, $sformatf(
                        "pipeline %0d: result %h for tag %h accepted at edge %0d, expected %h%s",
                        pipe, data, entry.tuple.tag, entry.accept_edge, entry.result[0],
                        entry.result.size() > 1 && entry.result[1] != entry.result[0]
                            ? $sformatf(" or %h", entry.result[1]) : ""));
            end
            else begin
                floor_version[pipe] = entry.version[matched];
            end
        endfunction

        // A core reset loses every tuple that has not returned.
        function void flush();
            for (int p = 0; p < 4; p++) begin
                lost[p] += to_result[p].size();
                to_result[p].delete();
                to_phy[p].delete();
            end
            phy_order.delete();
            rr_recent.delete();
            phy_seen = lookaside_phy_bench_pkg::accept_count;
        endfunction

        function int outstanding();
            int count = 0;
            for (int p = 0; p < 4; p++)
                count += to_result[p].size();
            return count;
        endfunction

        function void rate_start();
            rate_on = 1'b1;
            for (int p = 0; p < 4; p++)
                rate_count[p] = 0;
        endfunction

        // Keys per microsecond of the slowest partition
        function real rate_slowest();
            real slowest = 1.0e9;
            for (int p = 0; p < 4; p++) begin
                real rate = 0.0;
                if (rate_count[p] > 1)
                    rate = (rate_count[p] - 1) * 1000.0 / (rate_last[p] - rate_first[p]);
                if (rate < slowest)
                    slowest = rate;
            end
            return slowest;
        endfunction
    endclass

    // ========================================================================
    // Tuple pool
    // ========================================================================

    // Field values whose rows are written, so that every key is defined
    class kgen_tuple_pool;
        logic [15:0] source_words [$];
        logic [15:0] destination_words [$];
        logic [15:0] source_ports [$];
        logic [15:0] destination_ports [$];
        logic [7:0]  next_headers [$];
        tuple_t      special [$];
        int          special_percent;
        bit          header_sweep;
        bit          special_in_order;
        bit          special_tags;
        kgen_random  random;

        function new(kgen_random random);
            this.random = random;
        endfunction

        function tuple_t make(int pipe, int serial);
            tuple_t tuple;
            bit     chosen = 1'b0;
            if (special.size() > 0 && random.chance(special_percent)) begin
                tuple = special_in_order ? special[serial % special.size()]
                                         : special[random.below(special.size())];
                chosen = 1'b1;
            end
            else begin
                logic [127:0] low_bits = random.wide();
                logic [127:0] more_bits = random.wide();
                tuple.source_address      = {source_words[random.below(source_words.size())],
                                             low_bits[111:0]};
                tuple.destination_address = {destination_words[random.below(destination_words.size())],
                                             more_bits[111:0]};
                tuple.source_port         = source_ports[random.below(source_ports.size())];
                tuple.destination_port    = destination_ports[random.below(destination_ports.size())];
                tuple.next_header         = next_headers[random.below(next_headers.size())];
                tuple.profile             = 8'(random.next());
            end
            if (header_sweep)
                tuple.next_header = 8'(serial);
            if (!(chosen && special_tags))
                tuple.tag = {2'(pipe), 14'(serial)};
            return tuple;
        endfunction
    endclass

    // ========================================================================
    // Tuple driver
    // ========================================================================

    typedef enum int {
        MODE_IDLE,
        MODE_SATURATE,
        MODE_RANDOM,
        MODE_BURST,
        MODE_SINGLE
    } drive_mode_t;

    class kgen_tuple_driver;
        virtual kgen_bench_if bus;
        kgen_scoreboard       sb;
        kgen_tuple_pool       pool;
        kgen_random           random;
        int                   pipe;
        drive_mode_t          mode;
        int                   percent;
        bit                   hold_valid;
        bit                   glitch;
        int                   mirror;
        int                   serial;
        tuple_t               current;
        bit                   have_tuple;
        int                   burst_left;
        int                   idle_left;
        int                   single_gap;

        function new(virtual kgen_bench_if bus, kgen_scoreboard sb, kgen_tuple_pool pool,
                     int pipe, longint unsigned seed);
            this.bus  = bus;
            this.sb   = sb;
            this.pool = pool;
            this.pipe = pipe;
            random    = new(seed);
            mode      = MODE_IDLE;
            percent   = 50;
            glitch    = 1'b1;
            single_gap = 4;
            mirror    = -1;
        endfunction

        // Mode, hold and mirror changes wake a parked driver.
        event wake;

        function void set_mode(drive_mode_t value);
            mode = value;
            ->wake;
        endfunction

        // An idle driver whose valid is low would change nothing at its
        // drive point, so it sleeps until the next strobe unless woken. The
        // simulator then skips that time step, which takes about a sixth
        // off a run that is mostly table writes.
        task run();
            bit      accepted;
            bit      at_strobe = 1'b0;
            bit      woken;
            realtime drive_time;
            bus.tuple_valid[pipe] = 1'b0;
            bus.tuple_data[pipe]  = {random.wide(), random.wide(), random.wide()};
            forever begin
                if (!at_strobe)
                    @(posedge bus.clk_strobe);
                at_strobe = 1'b0;
                accepted = bus.tuple_valid[pipe] && bus.tuple_ready[pipe];
                @(posedge bus.clk);
                drive_time = $realtime + bus.clk_period * 0.2;
                if (mode == MODE_IDLE && !hold_valid && mirror < 0 && bus.tuple_valid[pipe] === 1'b0) begin
                    woken = 1'b0;
                    fork
                        begin
                            wait (wake.triggered);
                            woken = 1'b1;
                        end
                        @(posedge bus.clk_strobe);
                    join_any
                    disable fork;
                    if (!woken) begin
                        at_strobe = 1'b1;
                        continue;
                    end
                    if ($realtime > drive_time)
                        continue;
                end
                #(drive_time - $realtime);
                if (mirror < 0) begin
                    drive(accepted);
                end
                else begin
                    // Copy of another pipeline's offer, once it is driven
                    #(bus.clk_period * 0.1);
                    bus.tuple_valid[pipe] = bus.tuple_valid[mirror];
                    bus.tuple_data[pipe]  = bus.tuple_data[mirror];
                end
            end
        endtask

        function bit offer_now();
            case (mode)
                MODE_SATURATE:
                    return 1'b1;
                MODE_RANDOM:
                    return random.chance(percent);
                MODE_BURST: begin
                    if (burst_left == 0 && idle_left == 0) begin
                        burst_left = random.between(1, 40);
                        idle_left  = random.between(0, 30);
                    end
                    if (burst_left > 0) begin
                        burst_left--;
                        return 1'b1;
                    end
                    idle_left--;
                    return 1'b0;
                end
                MODE_SINGLE: begin
                    if (have_tuple)
                        return 1'b1;
                    if (sb.to_result[pipe].size() != 0) begin
                        idle_left = single_gap;
                        return 1'b0;
                    end
                    if (idle_left > 0) begin
                        idle_left--;
                        return 1'b0;
                    end
                    return 1'b1;
                end
                default:
                    return 1'b0;
            endcase
        endfunction

        task drive(bit accepted);
            bit offer;
            if (accepted)
                have_tuple = 1'b0;
            offer = offer_now() || hold_valid;
            if (offer) begin
                // A random source may change its offer before it is taken.
                if (!have_tuple || (mode == MODE_RANDOM && random.chance(20))) begin
                    current    = pool.make(pipe, serial);
                    serial++;
                    have_tuple = 1'b1;
                end
                bus.tuple_data[pipe]  = current;
                bus.tuple_valid[pipe] = 1'b1;
            end
            else begin
                bus.tuple_valid[pipe] = 1'b0;
                if (mode != MODE_IDLE)
                    bus.tuple_data[pipe] = {random.wide(), random.wide(), random.wide()};
                // Valid that rises and falls inside one cycle must leave tuple_ready alone.
                if (glitch && mode == MODE_RANDOM && random.chance(8)) begin
                    #(bus.clk_period * 0.1);
                    bus.tuple_valid[pipe] = 1'b1;
                    #(bus.clk_period * 0.3);
                    bus.tuple_valid[pipe] = 1'b0;
                end
            end
        endtask
    endclass

    // ========================================================================
    // APB driver
    // ========================================================================

    localparam logic [11:0] PHY_ID      = 12'h800;
    localparam logic [11:0] PHY_SCRATCH = 12'h804;

    localparam logic [31:0] PHY_ID_VALUE = 32'h4C50_4859;

    class kgen_apb_driver;
        virtual kgen_bench_if bus;
        kgen_scoreboard       sb;
        kgen_random           random;
        realtime              drive_delay;
        realtime              idle_at;
        realtime              last_end;
        int                   last_waits;
        bit                   check_waits;
        int                   timeout_cycles;
        longint               write_cycles;
        longint               command_edge;
        int                   refusals;

        // Mirror of the staged write and status. A core reset changes
        // none of it, an APB reset clears it all.
        logic [31:0]          staged [4];
        logic [31:0]          command;
        int unsigned          completed;
        bit                   busy;
        bit                   refused;

        function new(virtual kgen_bench_if bus, kgen_scoreboard sb, longint unsigned seed);
            this.bus       = bus;
            this.sb        = sb;
            random         = new(seed);
            drive_delay    = 1.0;
            check_waits    = 1'b1;
            timeout_cycles = 300;
            idle_at        = -1.0;
            clear_mirror();
        endfunction

        function void clear_mirror();
            for (int i = 0; i < 4; i++)
                staged[i] = 32'd0;
            command   = 32'd0;
            completed = 0;
            busy      = 1'b0;
            refused   = 1'b0;
        endfunction

        // One transfer; it starts in the current cycle when the bus has just
        // become idle, else after the next edge. A read drives pwdata with
        // WRITE_DATA when DRIVE_WDATA is set, else with a random value.
        task transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                      output logic [31:0] read_data, output bit error,
                      input bit drive_wdata = 1'b0);
            int waits = 0;
            if ($realtime != idle_at) begin
                @(posedge bus.pclk);
                #(drive_delay);
            end
            bus.apb_psel    = 1'b1;
            bus.apb_penable = 1'b0;
            bus.apb_pwrite  = write;
            bus.apb_paddr   = address;
            bus.apb_pwdata  = (write || drive_wdata) ? write_data : 32'(random.next());
            @(posedge bus.pclk);
            #(drive_delay);
            bus.apb_penable = 1'b1;
            forever begin
                @(posedge bus.pclk_strobe);
                if (bus.apb_pready === 1'b1)
                    break;
                waits++;
                if (waits > timeout_cycles) begin
                    kgen_report::error($sformatf("APB %s of %h: no pready after %0d cycles",
                                                 write ? "write" : "read", address, waits));
                    break;
                end
            end
            read_data = bus.apb_prdata;
            error     = bus.apb_pslverr;
            if (write && bus.apb_pready === 1'b1)
                refused = refused_after_write(refused, address, error);
            @(posedge bus.pclk);
            last_end   = $realtime;
            last_waits = waits;
            #(drive_delay);
            bus.apb_psel    = 1'b0;
            bus.apb_penable = 1'b0;
            bus.apb_pwrite  = 1'b0;
            idle_at         = $realtime;
            if (check_waits) begin
                if (address < 12'h100 && waits != 0)
                    kgen_report::error($sformatf("APB %h: spine register took %0d wait states",
                                                 address, waits));
                if (address >= 12'h800 && address < 12'hC00 && waits != 4)
                    kgen_report::error($sformatf("APB %h: PHY register took %0d wait states, expected 4",
                                                 address, waits));
            end
        endtask

        // Write with the mirror kept; a launched table write enters the model.
        task write(logic [11:0] address, logic [31:0] data, output bit error);
            logic [31:0] unused;
            transfer(1'b1, address, data, unused, error);
            if (error)
                return;
            if (address[11:2] >= TWR_DATA0[11:2] && address[11:2] <= TWR_DATA0[11:2] + 3)
                staged[address[3:2]] = data;
            if (address[11:2] == TWR_CMD[11:2]) begin
                command = data & 32'h0000_FF07;
                busy    = 1'b1;
                sb.launch_write(int'(data[2:0]), data[15:8],
                                {staged[3], staged[2], staged[1], staged[0]}, last_end);
            end
        endtask

        task read(logic [11:0] address, output logic [31:0] data, output bit error);
            transfer(1'b0, address, 32'd0, data, error);
        endtask

        task write_expect(logic [11:0] address, logic [31:0] data, bit expect_error);
            bit error;
            write(address, data, error);
            if (error !== expect_error)
                kgen_report::error($sformatf("APB write %h of %h: pslverr %b, expected %b",
                                             address, data, error, expect_error));
        endtask

        task read_expect(logic [11:0] address, logic [31:0] expected, bit expect_error);
            logic [31:0] data;
            bit          error;
            read(address, data, error);
            if (error !== expect_error || data !== expected)
                kgen_report::error($sformatf(
                    "APB read %h: data %h pslverr %b, expected %h pslverr %b",
                    address, data, error, expected, expect_error));
        endtask

        function logic [31:0] status_value();
            return status_word(completed, refused, busy);
        endfunction

        function bit status_flags_wrong(logic [31:0] data);
            return data[15:2] !== 14'd0 || data[1] !== refused;
        endfunction

        // Poll TWR_STATUS until the launched write is seen complete.
        task wait_complete();
            logic [31:0] data;
            bit          error;
            int          polls = 0;
            forever begin
                read(TWR_STATUS, data, error);
                polls++;
                if (error || status_flags_wrong(data)) begin
                    kgen_report::error($sformatf("TWR_STATUS read %h, pslverr %b, refused expected %b",
                                                 data, error, refused));
                    return;
                end
                if (data[0] && data[31:16] == 16'(completed)) begin
                    if (polls > 400) begin
                        kgen_report::error("table write never completed");
                        return;
                    end
                    continue;
                end
                if (!data[0] && data[31:16] == 16'(completed + 1)) begin
                    completed++;
                    busy = 1'b0;
                    sb.write_complete(last_end);
                    return;
                end
                kgen_report::error($sformatf(
                    "TWR_STATUS %h: busy and count disagree (count before the write %0d)",
                    data, completed));
                return;
            end
        endtask

        function int data_words(int table_id);
            case (table_id)
                TABLE_PREFIX:      return 2;
                TABLE_NEXT_HEADER: return 1;
                6, 7:              return 0;
                default:           return 4;
            endcase
        endfunction

        // A write to TWR_CMD or a data register while a table write is busy
        // is refused with PSLVERR and changes nothing, so the first one taken
        // after a command also shows that command's write completed. The
        // write is sent when busy can first have fallen, six pclk edges after
        // the command, and again on each refusal. No tuple may be in flight,
        // because the scoreboard closes a write's window only here.
        task write_after_busy(logic [11:0] address, logic [31:0] data);
            logic [31:0] unused;
            bit          error = 1'b1;
            int          refused = 0;
            if (busy)
                while (bus.pclk_edges < command_edge + 5)
                    @(posedge bus.pclk);
            while (error && refused <= 20) begin
                transfer(1'b1, address, data, unused, error);
                if (!error)
                    break;
                refused++;
                if (!busy) begin
                    kgen_report::error($sformatf("APB write %h refused with no table write busy", address));
                    return;
                end
            end
            if (error) begin
                kgen_report::error($sformatf("APB write %h refused %0d times, table write never completed",
                                             address, refused));
                return;
            end
            refusals += refused;
            if (busy) begin
                completed++;
                busy = 1'b0;
                sb.write_complete(last_end);
            end
            if (address[11:2] >= TWR_DATA0[11:2] && address[11:2] <= TWR_DATA0[11:2] + 3)
                staged[address[3:2]] = data;
            if (address[11:2] == TWR_CMD[11:2]) begin
                command      = data & 32'h0000_FF07;
                busy         = 1'b1;
                command_edge = bus.pclk_edges;
                sb.launch_write(int'(data[2:0]), data[15:8],
                                {staged[3], staged[2], staged[1], staged[0]}, last_end);
            end
        endtask

        // Table write with each write sent once busy can have fallen. The
        // series ends with finish_series.
        task series_write(int table_id, logic [7:0] index, logic [127:0] data);
            longint start = bus.clk_edges;
            for (int i = 0; i < data_words(table_id); i++)
                if (staged[i] !== data[32*i +: 32])
                    write_after_busy(TWR_DATA0 + 12'(4*i), data[32*i +: 32]);
            write_after_busy(TWR_CMD, {16'd0, index, 5'd0, 3'(table_id)});
            write_cycles += bus.clk_edges - start;
        endtask

        // Status read once the last write can have completed
        task finish_series();
            longint start = bus.clk_edges;
            if (busy) begin
                while (bus.pclk_edges < command_edge + 5)
                    @(posedge bus.pclk);
                wait_complete();
            end
            write_cycles += bus.clk_edges - start;
        endtask

        // Table write serial: staged data, then TWR_CMD
        task table_write(int table_id, logic [7:0] index, logic [127:0] data,
                         bit wait_done = 1'b1);
            longint start = bus.clk_edges;
            for (int i = 0; i < data_words(table_id); i++)
                if (staged[i] !== data[32*i +: 32])
                    write_expect(TWR_DATA0 + 12'(4*i), data[32*i +: 32], 1'b0);
            write_expect(TWR_CMD, {16'd0, index, 5'd0, 3'(table_id)}, 1'b0);
            if (wait_done)
                wait_complete();
            write_cycles += bus.clk_edges - start;
        endtask
    endclass

    // ========================================================================
    // Environment
    // ========================================================================

    class kgen_env;
        virtual kgen_bench_if bus;
        kgen_scoreboard       sb;
        kgen_apb_driver       apb;
        kgen_tuple_driver     driver [4];
        kgen_tuple_pool       pool;
        kgen_random           random;

        // Port history by cycle, cycle K being the one after edge K
        bit [3:0]             ready_ring  [4096];
        bit [3:0]             valid_ring  [4096];
        bit [3:0]             result_ring [4096];
        bit                   pready_ring [4096];

        // Control outputs are checked for unknown values once both resets
        // have reached every register; results and keys from then on.
        bit                   x_armed;
        bit                   monitors_on;

        // Test-mode results by value, with the pipelines that showed each
        bit                   fold_check;
        bit [3:0]             fold_pipelines [logic [79:0]];

        // Slot spacing of saturated pipelines
        bit                   strict_gaps;
        longint               last_accept [4];
        realtime              last_accept_time [4];
        longint               valid_since [4];
        int                   long_gaps [4];
        longint               accepted_total [4];

        // Clock edges by activity, printed with +phases
        longint               drain_cycles;
        longint               idle_cycles;
        longint               traffic_cycles;

        function new(virtual kgen_bench_if bus, longint unsigned seed);
            this.bus = bus;
            random   = new(seed);
            sb       = new();
            pool     = new(random);
            apb      = new(bus, sb, seed ^ 64'h1234);
            for (int p = 0; p < 4; p++) begin
                driver[p]      = new(bus, sb, pool, p, seed + 64'(p) * 977);
                last_accept[p] = -1;
                valid_since[p] = -1;
            end
        endfunction

        task start();
            sb.clk_origin = 0.0;
            sb.clk_period = bus.clk_period;
            fork
                clk_monitor();
                pclk_monitor();
                driver[0].run();
                driver[1].run();
                driver[2].run();
                driver[3].run();
            join_none
        endtask

        task clk_monitor();
            bit [3:0] ready_early;
            bit       reset_early;
            forever begin
                @(posedge bus.clk);
                reset_early = bus.rst_n;
                @(negedge bus.clk);
                ready_early = bus.tuple_ready;
                @(posedge bus.clk_strobe);
                if (x_armed && $isunknown({bus.tuple_ready, bus.result_valid}))
                    kgen_report::error($sformatf("unknown control output: tuple_ready %b result_valid %b",
                                                 bus.tuple_ready, bus.result_valid));
                if (x_armed && ready_early !== bus.tuple_ready && reset_early == bus.rst_n)
                    kgen_report::error($sformatf("tuple_ready changed inside a cycle: %b to %b",
                                                 ready_early, bus.tuple_ready));
                sample_cycle();
            end
        endtask

        task pclk_monitor();
            bit ready_early;
            bit reset_early;
            forever begin
                @(posedge bus.pclk);
                reset_early = bus.presetn;
                @(negedge bus.pclk);
                ready_early = bus.apb_pready;
                @(posedge bus.pclk_strobe);
                if (x_armed && $isunknown({bus.apb_pready, bus.apb_pslverr}))
                    kgen_report::error($sformatf("unknown control output: apb_pready %b apb_pslverr %b",
                                                 bus.apb_pready, bus.apb_pslverr));
                if (x_armed && ready_early !== bus.apb_pready && reset_early == bus.presetn)
                    kgen_report::error("apb_pready changed inside a cycle");
                pready_ring[bus.pclk_edges % 4096] = bus.apb_pready;
            end
        endtask

        function void sample_cycle();
            longint  cycle     = bus.clk_edges;
            longint  edge_number = cycle + 1;
            realtime edge_time = sb.clk_origin + edge_number * bus.clk_period;
            int      index     = int'(cycle % 4096);

            ready_ring[index]  = bus.tuple_ready;
            valid_ring[index]  = bus.tuple_valid;
            result_ring[index] = bus.result_valid;
            if (!monitors_on)
                return;

            sb.phy_poll();

            for (int p = 0; p < 4; p++)
                if (bus.result_valid[p] === 1'b1)
                    sb.result_seen(p, bus.result_data[p], cycle);

            if (fold_check)
                for (int p = 0; p < 4; p++)
                    if (bus.result_valid[p] === 1'b1)
                        fold_pipelines[bus.result_data[p]] |= 4'(1 << p);

            for (int p = 0; p < 4; p++) begin
                if (bus.tuple_valid[p] !== 1'b1)
                    valid_since[p] = -1;
                else if (valid_since[p] < 0)
                    valid_since[p] = cycle;

                if (bus.tuple_ready[p] === 1'b1 && last_accept[p] >= 0 && edge_number - last_accept[p] < 4)
                    kgen_report::error($sformatf(
                        "pipeline %0d: tuple_ready 1 at edge %0d, %0d edges after the slot at edge %0d",
                        p, edge_number, edge_number - last_accept[p], last_accept[p]));

                if (bus.tuple_valid[p] === 1'b1 && bus.tuple_ready[p] === 1'b1) begin
                    if (strict_gaps && last_accept[p] >= 0 && valid_since[p] >= 0
                        && valid_since[p] <= last_accept[p]) begin
                        longint gap = edge_number - last_accept[p];
                        bit     written = sb.write_between(last_accept_time[p], edge_time);
                        if (gap == 8 && written)
                            long_gaps[p]++;
                        else if (gap != 4)
                            kgen_report::error($sformatf(
                                "pipeline %0d: saturated source accepted %0d edges after the last slot (edge %0d)%s",
                                p, gap, last_accept[p], written ? " across a table write" : ""));
                    end
                    last_accept[p]      = edge_number;
                    last_accept_time[p] = edge_time;
                    accepted_total[p]++;
                    sb.tuple_accepted(p, tuple_t'(bus.tuple_data[p]), edge_number, edge_time);
                end
            end
        endfunction

        // ====================================================================
        // Helpers for tests
        // ====================================================================

        // Outputs before the first reset has acted are not judged.
        function void start_monitoring();
            x_armed     = 1'b1;
            monitors_on = 1'b1;
            sb.phy_seen = lookaside_phy_bench_pkg::accept_count;
        endfunction

        task cycles(int count);
            bit idle = 1'b1;
            for (int p = 0; p < 4; p++)
                if (driver[p].mode != MODE_IDLE)
                    idle = 1'b0;
            repeat (count) @(posedge bus.clk);
            if (idle)
                idle_cycles += count;
            else
                traffic_cycles += count;
        endtask

        task pclk_cycles(int count);
            repeat (count) @(posedge bus.pclk);
        endtask

        function void set_modes(drive_mode_t mode, int percent = 50);
            for (int p = 0; p < 4; p++) begin
                driver[p].set_mode(mode);
                driver[p].percent = percent;
            end
        endfunction

        function void restart_gaps();
            for (int p = 0; p < 4; p++) begin
                last_accept[p] = -1;
                long_gaps[p]   = 0;
            end
        endfunction

        // Wait until every accepted tuple has its result.
        task drain(int limit = 4000);
            int waited = 0;
            while (sb.outstanding() != 0 && waited < limit) begin
                @(posedge bus.clk);
                waited++;
            end
            drain_cycles += waited;
            if (sb.outstanding() != 0)
                kgen_report::error($sformatf(
                    "%0d results missing after %0d cycles (pipelines: %0d %0d %0d %0d)",
                    sb.outstanding(), limit, sb.to_result[0].size(), sb.to_result[1].size(),
                    sb.to_result[2].size(), sb.to_result[3].size()));
        endtask

        task stop_and_drain(int limit = 4000);
            set_modes(MODE_IDLE);
            cycles(2);
            drain(limit);
        endtask

        // Port history checks over cycles FIRST to LAST, cycle K following edge K
        function void expect_ready(longint first, longint last, bit value, string what);
            for (longint cycle = first; cycle <= last; cycle++)
                for (int p = 0; p < 4; p++)
                    if (ready_ring[cycle % 4096][p] != value)
                        kgen_report::error($sformatf(
                            "%s: tuple%0d_ready %b in the cycle after edge %0d, expected %b",
                            what, p, ready_ring[cycle % 4096][p], cycle, value));
        endfunction

        function void expect_no_result(longint first, longint last, string what);
            for (longint cycle = first; cycle <= last; cycle++)
                if (result_ring[cycle % 4096] != 4'b0)
                    kgen_report::error($sformatf(
                        "%s: result_valid %b in the cycle after edge %0d",
                        what, result_ring[cycle % 4096], cycle));
        endfunction

        // Core reset alone, in mid-traffic. Every pipeline offers a tuple in
        // every cycle of the reset and in the first cycle after it.
        // WRITE_WAITING allows the first slot after the reset to go to a
        // table write that was carried across it.
        task core_reset(int low_cycles, bit write_waiting = 1'b0);
            bit     strict = strict_gaps;
            longint fall_edge;
            longint rise_edge;
            longint first_ready;
            strict_gaps = 1'b0;
            for (int p = 0; p < 4; p++) begin
                driver[p].hold_valid = 1'b1;
                ->driver[p].wake;
            end
            @(posedge bus.clk);
            @(posedge bus.clk);
            #(bus.clk_period * 0.5);
            bus.rst_n = 1'b0;
            fall_edge = bus.clk_edges + 1;
            bus.test_mode = 1'b0;
            repeat (low_cycles) @(posedge bus.clk);
            #(bus.clk_period * 0.5);
            sb.flush();
            sb.ignore_tuples = 1'b0;
            bus.rst_n = 1'b1;
            rise_edge = bus.clk_edges + 1;
            while (bus.clk_edges < rise_edge + 1)
                @(posedge bus.clk);
            for (int p = 0; p < 4; p++)
                driver[p].hold_valid = 1'b0;
            while (bus.clk_edges < rise_edge + 16)
                @(posedge bus.clk);

            // Counts of the core reset, edge 1 being the first after each change
            expect_no_result(fall_edge + 1, rise_edge + 2, "core reset");
            expect_ready(fall_edge + 2, rise_edge + 4, 1'b0, "core reset");
            if (!write_waiting) begin
                expect_ready(rise_edge + 5, rise_edge + 5, 1'b1, "core reset release");
            end
            else begin
                first_ready = -1;
                for (longint cycle = rise_edge + 5; cycle <= rise_edge + 13; cycle++)
                    if (first_ready < 0 && ready_ring[cycle % 4096] == 4'hF)
                        first_ready = cycle;
                if (first_ready < 0)
                    kgen_report::error("core reset with a table write waiting: tuple_ready not back within one slot");
            end
            kgen_report::note($sformatf("core reset: edges %0d to %0d, %0d tuples lost so far",
                                        fall_edge, rise_edge,
                                        sb.lost[0] + sb.lost[1] + sb.lost[2] + sb.lost[3]));
            restart_gaps();
            strict_gaps = strict;
        endtask
    endclass

endpackage
