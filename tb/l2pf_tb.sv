`timescale 1ns/1ps

module l2pf_tb;

    localparam int StimulusDepth = 131072;
    localparam int ExpectedDepth = 131072;
    localparam int ApbDepth = 4096;
    localparam int CounterCount = 19;
    localparam int DefaultFailureLimit = 5;
    localparam int ResyncWindow = 64;
    localparam int LatencyBound = 11;
    localparam int FirstRequestCycles = 9;
    localparam real RateBound = 450.0;
    localparam real ApbHalfPeriodNs = 5.0;
    localparam real ApbFirstEdgeNs = 3.3;
    localparam real ApbDriveNs = 2.0;
    localparam int ApbResetCycles = 5;
    localparam int TransferTimeout = 200;
    localparam int CounterWaitStates = 3;
    localparam int ConfigAckCycles = 2;
    localparam int ResendCoreCycles = 100;
    localparam int ResendApbCycles = 8;
    localparam int DrainCycles = 50;
    localparam int ReadInFlightLead = 4;
    localparam int ResetReadSlack = 12;
    localparam int ResetReadAfterRelease = 1;
    localparam int ResetWriteAfterRelease = 4;
    localparam int StatusSettleReads = 20;
    localparam int StatusPhaseCount = 20;
    localparam int StatusLeadReads = 2;
    localparam int StatusResetApbCycles = 8;
    localparam int StatusResendEdges = 3;
    localparam int StatusQuietReads = 2;
    localparam int StatusReadLimit = 32;
    localparam logic [11:0] StatusAddress = 12'h010;

    localparam logic [3:0] OpWrite = 4'd1;
    localparam logic [3:0] OpRead = 4'd2;
    localparam logic [3:0] OpReadError = 4'd3;
    localparam logic [3:0] OpWriteError = 4'd4;
    localparam logic [3:0] OpApbReset = 4'd5;
    localparam logic [3:0] OpCounterRead = 4'd6;
    localparam logic [3:0] OpPowerUp = 4'd7;
    localparam logic [3:0] OpReadAny = 4'd8;
    localparam logic [3:0] OpResetRead = 4'd9;
    localparam logic [3:0] OpResetWrite = 4'd10;

    logic        clk;
    logic        rst_n;
    logic        train_valid;
    logic [45:0] train_addr;
    logic        train_hit;
    logic        train_pf_hit;
    logic [1:0]  train_core;
    logic        fb_valid;
    logic [45:0] fb_addr;
    logic        fb_used;
    logic        pf_valid;
    logic [45:0] pf_addr;
    logic        pf_level;
    logic        pf_ready;
    logic        apb_clk;
    logic        apb_rst_n;
    logic        apb_sel;
    logic        apb_enable;
    logic        apb_write;
    logic [11:0] apb_addr;
    logic [31:0] apb_wdata;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    l2pf dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .train_valid  (train_valid),
        .train_addr   (train_addr),
        .train_hit    (train_hit),
        .train_pf_hit (train_pf_hit),
        .train_core   (train_core),
        .fb_valid     (fb_valid),
        .fb_addr      (fb_addr),
        .fb_used      (fb_used),
        .pf_valid     (pf_valid),
        .pf_addr      (pf_addr),
        .pf_level     (pf_level),
        .pf_ready     (pf_ready),
        .apb_clk      (apb_clk),
        .apb_rst_n    (apb_rst_n),
        .apb_sel      (apb_sel),
        .apb_enable   (apb_enable),
        .apb_write    (apb_write),
        .apb_addr     (apb_addr),
        .apb_wdata    (apb_wdata),
        .apb_rdata    (apb_rdata),
        .apb_ready    (apb_ready),
        .apb_slverr   (apb_slverr),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // case files
    logic [103:0] stimulus [StimulusDepth];
    logic [47:0]  expected [ExpectedDepth];
    bit           consumed [ExpectedDepth];
    logic [79:0]  apb_ops [ApbDepth];
    logic [32:0]  counters [CounterCount];

    string test_name;
    int    line_count;
    int    expected_count;
    int    apb_count;
    int    failure_limit;
    int    offered;
    longint last_op_cycle;
    real    apb_reset_ns;

    // clocks
    real period_ns;
    real clock_low_ns;
    real clock_high_ns;
    real input_delay_ns;
    longint edges_done;

    // core side state
    int     failures;
    int     next_expected;
    int     takes;
    int     newest_match;
    int     reported_outstanding;
    bit     stimulus_done;
    bit     probe_applied;
    int     low_run;
    int     high_run;
    int     previous_low_run;
    bit     core_reset_seen;
    logic   last_valid;
    logic   last_ready;
    logic [45:0] last_addr;
    logic   last_level;
    bit     probe_pending;
    longint probe_edge;
    longint probe_latency;
    longint release_edge;
    int     probe_count;
    int     worst_latency;

    // apb side state
    bit     apb_pin_sampled;
    bit     apb_reset_synced;
    bit     apb_reset_held;
    int     apb_low_run;
    int     apb_high_run;
    bit     apb_reset_seen;
    logic [31:0] counter_values [CounterCount];
    longint apb_edges;
    longint apb_release_edge;
    longint setup_edge;
    longint setup_core_edge;
    longint done_edge;
    longint ack_due_edge;
    int     counter_reads_checked;
    int     reset_reads_checked;
    int     reset_registers_checked;
    int     transfers_checked;
    int     transfers_unchecked;

    // status across core resets
    longint core_reset_start_ps;
    longint core_reset_end_ps;
    int     core_reset_starts;
    int     core_reset_ends;
    int     status_reads_checked;
    int     status_first_edge_reads;
    int     status_resets_checked;
    bit     status_sweep_on;

    task automatic report_failure(input string message);
        failures++;
        $display("BENCH FAIL %s", message);
        if (failures >= failure_limit) begin
            $display("BENCH FAIL stopped after %0d failures", failures);
            $finish;
            wait (1'b0);
        end
    endtask

    task automatic abort_run(input string message);
        failures++;
        $display("BENCH FAIL %s", message);
        $finish;
        wait (1'b0);
    endtask

    function automatic bit is_counter_address(input logic [11:0] address);
        return int'(address[11:2]) >= 'h40 && int'(address[11:2]) < 'h40 + CounterCount;
    endfunction

    // file loading
    task automatic load_case();
        string folder;

        folder = {"tests/cases/", test_name, "/"};

        // sentinels mark lines that no file filled
        for (int index = 0; index < StimulusDepth; index++) begin
            stimulus[index] = {104{1'b1}};
        end
        for (int index = 0; index < ExpectedDepth; index++) begin
            expected[index] = 48'h8000_0000_0000;
            consumed[index] = 1'b0;
        end
        for (int index = 0; index < ApbDepth; index++) begin
            apb_ops[index] = 80'h0;
        end
        for (int index = 0; index < CounterCount; index++) begin
            counters[index] = 33'h1_0000_0000;
        end

        $readmemh({folder, "stimulus.hex"}, stimulus);
        $readmemh({folder, "expected.hex"}, expected);
        $readmemh({folder, "apb.hex"}, apb_ops);
        $readmemh({folder, "counters.hex"}, counters);

        line_count = 0;
        offered = 0;
        while (line_count < StimulusDepth && stimulus[line_count][102:101] == 2'b00) begin
            if (stimulus[line_count][99]) begin
                offered++;
            end
            line_count++;
        end
        if (line_count == 0) begin
            abort_run({folder, "stimulus.hex is missing or empty"});
        end
        if (line_count == StimulusDepth) begin
            abort_run($sformatf("%sstimulus.hex has more than %0d lines", folder, StimulusDepth - 1));
        end
        if (stimulus[0][100]) begin
            abort_run({folder, "stimulus.hex does not start in core reset"});
        end

        expected_count = 0;
        while (expected_count < ExpectedDepth && expected[expected_count] != 48'hFFFF_FFFF_FFFF) begin
            if (expected[expected_count][47]) begin
                abort_run({folder, "expected.hex is missing or has no end line"});
            end
            expected_count++;
        end
        if (expected_count == ExpectedDepth) begin
            abort_run({folder, "expected.hex has no end line"});
        end

        apb_count = 0;
        last_op_cycle = 0;
        apb_reset_ns = 0.0;
        while (apb_count < ApbDepth && apb_ops[apb_count] != {20{4'hF}}) begin
            if (apb_ops[apb_count][47:44] == 4'h0) begin
                abort_run({folder, "apb.hex is missing or has no end line"});
            end
            last_op_cycle = longint'(apb_ops[apb_count][79:48]);
            if (apb_ops[apb_count][47:44] == OpApbReset) begin
                apb_reset_ns += real'(apb_ops[apb_count][7:0]) * 2.0 * ApbHalfPeriodNs;
            end
            apb_count++;
        end
        if (apb_count == ApbDepth) begin
            abort_run({folder, "apb.hex has no end line"});
        end

        for (int index = 0; index < CounterCount; index++) begin
            if (counters[index][32]) begin
                abort_run({folder, "counters.hex is missing or short"});
            end
        end

        $display("test %s: %0d stimulus lines, %0d training records, %0d requests, %0d APB operations",
                 test_name, line_count, offered, expected_count, apb_count);
    endtask

    // stimulus
    task automatic apply_line(input logic [103:0] line);
        probe_applied = line[103];
        rst_n = line[100];
        train_valid = line[99];
        train_hit = line[98];
        train_pf_hit = line[97];
        train_core = line[96:95];
        train_addr = line[94:49];
        fb_valid = line[48];
        fb_used = line[47];
        fb_addr = line[46:1];
        pf_ready = line[0];
    endtask

    task automatic drive_stimulus();
        for (int index = 1; index < line_count; index++) begin
            @(posedge clk);
            #(input_delay_ns);
            apply_line(stimulus[index]);
        end

        @(posedge clk);
        #(input_delay_ns);
        probe_applied = 1'b0;
        train_valid = 1'b0;
        fb_valid = 1'b0;
        pf_ready = 1'b1;
        stimulus_done = 1'b1;
    endtask

    task automatic run_core_clock();
        forever begin
            #(clock_low_ns);
            clk = 1'b1;
            edges_done++;
            #(clock_high_ns);
            clk = 1'b0;
        end
    endtask

    task automatic run_apb_clock();
        #(ApbFirstEdgeNs);
        forever begin
            apb_clk = 1'b1;
            apb_edges++;
            #(ApbHalfPeriodNs);
            apb_clk = 1'b0;
            #(ApbHalfPeriodNs);
        end
    endtask

    // request checks
    task automatic check_request(input longint edge_index);
        logic [46:0] request;
        int          match;

        request = {pf_level, pf_addr};
        takes++;

        // a request may be taken ahead of older outstanding ones, within a window past the newest match
        match = -1;
        for (int index = next_expected; index < expected_count && index <= newest_match + ResyncWindow; index++) begin
            if (match < 0 && !consumed[index] && expected[index][46:0] == request) begin
                match = index;
            end
        end

        if (match < 0) begin
            if (next_expected >= expected_count) begin
                report_failure($sformatf("cycle %0d: extra request level %0d addr 0x%012h, all %0d expected requests taken",
                                         edge_index, pf_level, pf_addr, expected_count));
            end else begin
                report_failure($sformatf("cycle %0d: request level %0d addr 0x%012h, expected request %0d level %0d addr 0x%012h",
                                         edge_index, pf_level, pf_addr, next_expected,
                                         expected[next_expected][46], expected[next_expected][45:0]));
            end
            return;
        end

        consumed[match] = 1'b1;
        if (match > newest_match) begin
            newest_match = match;
        end
        if (match > next_expected && reported_outstanding != next_expected) begin
            reported_outstanding = next_expected;
            report_failure($sformatf("cycle %0d: request level %0d addr 0x%012h is expected request %0d, taken before request %0d level %0d addr 0x%012h",
                                     edge_index, pf_level, pf_addr, match, next_expected,
                                     expected[next_expected][46], expected[next_expected][45:0]));
        end

        while (next_expected < expected_count && (consumed[next_expected] || next_expected + ResyncWindow < newest_match)) begin
            if (!consumed[next_expected]) begin
                report_failure($sformatf("cycle %0d: expected request %0d level %0d addr 0x%012h never taken",
                                         edge_index, next_expected,
                                         expected[next_expected][46], expected[next_expected][45:0]));
            end
            next_expected++;
        end
    endtask

    // values are sampled half a cycle before the edge that takes them, so the edge index is edges_done
    task automatic check_core_edge();
        longint edge_index;
        bit     in_reset;

        edge_index = edges_done;

        if (!rst_n) begin
            low_run++;
            high_run = 0;
        end else begin
            if (high_run == 0) begin
                previous_low_run = low_run;
                release_edge = edge_index;
            end
            low_run = 0;
            high_run++;
        end

        // the synchronized reset is asserted at the second edge after the pin falls and clears the output register at the third
        in_reset = (!rst_n && low_run >= 4) || (rst_n && previous_low_run >= 4 && high_run <= 3);
        if (in_reset) begin
            core_reset_seen = 1'b1;
        end

        if (core_reset_seen) begin
            if (in_reset) begin
                if (pf_valid || pf_addr != 46'h0 || pf_level) begin
                    report_failure($sformatf("cycle %0d: core in reset but pf_valid %0d level %0d addr 0x%012h",
                                             edge_index, pf_valid, pf_level, pf_addr));
                end
            end else begin
                if (high_run >= 4) begin
                    if (last_valid && !last_ready && (!pf_valid || pf_addr != last_addr || pf_level != last_level)) begin
                        report_failure($sformatf("cycle %0d: stalled request level %0d addr 0x%012h changed to valid %0d level %0d addr 0x%012h",
                                                 edge_index, last_level, last_addr, pf_valid, pf_level, pf_addr));
                    end
                    if (!pf_valid && (pf_addr != last_addr || pf_level != last_level)) begin
                        report_failure($sformatf("cycle %0d: pf_valid low but level %0d addr 0x%012h changed from level %0d addr 0x%012h",
                                                 edge_index, pf_level, pf_addr, last_level, last_addr));
                    end
                end
                if (pf_valid && status_sweep_on) begin
                    report_failure($sformatf("cycle %0d: request level %0d addr 0x%012h during the STATUS sweep, which sends no training record",
                                             edge_index, pf_level, pf_addr));
                end else if (pf_valid && pf_ready) begin
                    check_request(edge_index);
                end
            end

            // latency probe
            if (probe_pending && pf_valid) begin
                probe_pending = 1'b0;
                $display("cycle %0d: first request %0d cycles after the probe at cycle %0d",
                         edge_index, edge_index - probe_edge, probe_edge);
                if (edge_index - probe_edge > longint'(worst_latency)) begin
                    worst_latency = int'(edge_index - probe_edge);
                end
                if (edge_index - probe_edge > longint'(LatencyBound)) begin
                    report_failure($sformatf("cycle %0d: first request %0d cycles after the probe at cycle %0d, bound %0d",
                                             edge_index, edge_index - probe_edge, probe_edge, LatencyBound));
                end else if (edge_index - probe_edge != probe_latency) begin
                    report_failure($sformatf("cycle %0d: first request %0d cycles after the probe at cycle %0d, expected %0d",
                                             edge_index, edge_index - probe_edge, probe_edge, probe_latency));
                end
            end
            if (probe_applied) begin
                if (probe_pending) begin
                    report_failure($sformatf("cycle %0d: probe while the probe at cycle %0d has no request",
                                             edge_index, probe_edge));
                end
                probe_pending = 1'b1;
                probe_edge = edge_index;

                // the record reaches the fifo head two cycles after its edge, and an odd cycle waits one more
                probe_latency = FirstRequestCycles + ((edge_index - release_edge) & 1);
                probe_count++;
            end
        end

        last_valid = pf_valid;
        last_ready = pf_ready;
        last_addr = pf_addr;
        last_level = pf_level;
    endtask

    task automatic monitor_core();
        forever begin
            @(negedge clk);
            check_core_edge();
        end
    endtask

    // apb checks

    // the synchronized reset is asserted one edge after the pin is first sampled low, and the
    // registers see it from the next edge up to and including the release edge
    task automatic track_apb_reset();
        forever begin
            @(posedge apb_clk);
            apb_reset_held = !apb_reset_synced;
            apb_reset_synced = apb_pin_sampled;
            apb_pin_sampled = apb_rst_n;
        end
    endtask

    task automatic monitor_apb();
        bit    assert_cycle;
        string phase;

        forever begin
            @(negedge apb_clk);
            if (!apb_rst_n) begin
                apb_low_run++;
                apb_high_run = 0;
            end else begin
                if (apb_high_run == 0) begin
                    apb_release_edge = apb_edges;
                end
                apb_low_run = 0;
                apb_high_run++;
            end
            if (apb_low_run >= 3) begin
                apb_reset_seen = 1'b1;
            end

            // the port holds ready low from the assert edge to the release edge; read data of a
            // ready register set at the assert edge may show in that edge's cycle alone
            assert_cycle = !apb_reset_synced && !apb_reset_held;
            if (apb_reset_seen && (!apb_reset_synced || apb_reset_held) && apb_ready) begin
                phase = "while the APB reset holds the registers";
                if (assert_cycle) begin
                    phase = "the APB reset's assert edge";
                end
                report_failure($sformatf("cycle %0d: apb_ready high in the APB cycle that begins at edge %0d, %s",
                                         edges_done, apb_edges, phase));
            end
            if (apb_reset_seen && !assert_cycle && !(apb_sel && apb_enable && !apb_write && apb_ready) && apb_rdata != 32'h0) begin
                report_failure($sformatf("cycle %0d: apb_rdata 0x%08h outside a completing read",
                                         edges_done, apb_rdata));
            end
        end
    endtask

    task automatic apb_transfer(input int index, input bit write, input logic [11:0] address,
                                input logic [31:0] data, output logic [31:0] read_data,
                                output logic error, output int wait_states, output bit settled);
        bit completed;

        @(posedge apb_clk);
        #(ApbDriveNs);
        settled = apb_high_run >= 4;
        setup_edge = apb_edges;
        setup_core_edge = edges_done;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = write ? data : 32'h0;

        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_enable = 1'b1;

        completed = 1'b0;
        wait_states = 0;
        while (!completed) begin
            @(negedge apb_clk);
            if (apb_ready) begin
                completed = 1'b1;
                read_data = apb_rdata;
                error = apb_slverr;
            end else begin
                wait_states++;
                if (wait_states > TransferTimeout) begin
                    abort_run($sformatf("cycle %0d: APB operation %0d at 0x%03h not completed after %0d cycles",
                                        edges_done, index, address, TransferTimeout));
                end
            end
            @(posedge apb_clk);
        end
        done_edge = apb_edges;

        #(ApbDriveNs);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0;
        apb_wdata = 32'h0;
    endtask

    task automatic run_apb_op(inout int index);
        longint      cycle;
        logic [3:0]  op;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] read_data;
        logic        error;
        int          wait_states;
        bit          settled;
        string       place;

        cycle = longint'(apb_ops[index][79:48]);
        op = apb_ops[index][47:44];
        address = apb_ops[index][43:32];
        data = apb_ops[index][31:0];

        // an apb reset that meets counter reads
        if (op == OpApbReset && (data[12] || data[14])) begin
            run_reset_reads(index);
            return;
        end

        wait (edges_done > cycle);

        if (op == OpApbReset) begin
            ack_due_edge = 0;
            @(posedge apb_clk);
            #(ApbDriveNs);
            apb_rst_n = 1'b0;
            repeat (int'(data[7:0])) @(posedge apb_clk);
            #(ApbDriveNs);
            apb_rst_n = 1'b1;
            return;
        end

        if (op == OpPowerUp) begin
            abort_run($sformatf("APB operation %0d: power-up is allowed only as the first operation", index));
        end
        if (op == OpResetRead || op == OpResetWrite) begin
            abort_run($sformatf("APB operation %0d: a transfer across an APB reset must follow its reset", index));
        end
        if (!(op inside {OpWrite, OpRead, OpReadError, OpWriteError, OpCounterRead, OpReadAny})) begin
            abort_run($sformatf("APB operation %0d: unknown op %0d", index, op));
        end

        apb_transfer(index, op inside {OpWrite, OpWriteError}, address, data, read_data, error, wait_states, settled);
        place = $sformatf("cycle %0d: APB operation %0d op %0d at 0x%03h", edges_done, index, op, address);

        case (op)
            OpWrite: begin
                if (error) begin
                    report_failure({place, ": write got SLVERR, expected OKAY"});
                end
            end
            OpRead: begin
                if (error) begin
                    report_failure({place, ": read got SLVERR, expected OKAY"});
                end else if (read_data != data) begin
                    report_failure($sformatf("%s: read 0x%08h, expected 0x%08h", place, read_data, data));
                end
            end
            OpReadError: begin
                if (!error) begin
                    report_failure($sformatf("%s: read got OKAY with 0x%08h, expected SLVERR", place, read_data));
                end
            end
            OpWriteError: begin
                if (!error) begin
                    report_failure({place, ": write got OKAY, expected SLVERR"});
                end
            end
            OpCounterRead: begin
                if (error) begin
                    report_failure({place, ": counter read got SLVERR, expected OKAY"});
                end
            end
            default: begin
            end
        endcase

        // registers and refused writes answer in the first access cycle
        if (settled && wait_states != 0 && (op == OpWriteError || (op != OpWrite && !is_counter_address(address)))) begin
            report_failure($sformatf("%s: completed after %0d wait states, expected none", place, wait_states));
        end

        if (settled && op != OpWriteError && is_counter_address(address)) begin
            check_counter_read(place, error, wait_states);
        end
        if (op == OpWrite && !error) begin
            check_config_write(index, place);
        end
    endtask

    task automatic check_counter_read(input string place, input logic error, input int wait_states);
        string response;

        response = "OKAY";
        if (error) begin
            response = "SLVERR";
        end
        counter_reads_checked++;
        if (wait_states > CounterWaitStates || (!error && wait_states != CounterWaitStates)) begin
            report_failure($sformatf("%s: counter read completed with %s after %0d wait states, expected %0d",
                                     place, response, wait_states, CounterWaitStates));
        end
    endtask

    // transfers across an apb reset alone
    task automatic run_reset_reads(inout int index);
        longint      cycle;
        logic [31:0] plan;
        int          length;
        int          fall;
        bit          in_flight;
        bit          master_reset;
        bit          after;
        bit          register_access;
        int          reads;
        longint      base;
        longint      effect;
        longint      released;
        longint      sent;
        longint      setup;
        logic [3:0]  op;
        logic [11:0] address;

        cycle = longint'(apb_ops[index][79:48]);
        plan = apb_ops[index][31:0];
        length = int'(plan[7:0]);
        fall = int'(plan[11:8]);
        in_flight = plan[12];
        master_reset = plan[13];
        after = plan[14];
        register_access = plan[15];
        reads = int'(in_flight) + int'(after);
        if (register_access && !in_flight) begin
            abort_run($sformatf("APB operation %0d: APB reset with a register access that is not in flight", index));
        end
        for (int position = index + 1; position <= index + reads; position++) begin
            if (position >= apb_count || apb_ops[position][79:48] != apb_ops[index][79:48]) begin
                abort_run($sformatf("APB operation %0d: the APB reset needs %0d transfers in its cycle after it", index, reads));
            end
            op = apb_ops[position][47:44];
            address = apb_ops[position][43:32];
            if (register_access && position == index + 1) begin
                if (!(op == OpResetRead && address < 12'h014) && !(op == OpResetWrite && address < 12'h010)) begin
                    abort_run($sformatf("APB operation %0d: a register access across an APB reset reads a register or writes a configuration register", position));
                end
            end else if (op != OpResetRead || !is_counter_address(address)) begin
                abort_run($sformatf("APB operation %0d: the APB reset needs a counter read here", position));
            end
        end
        if (length == 0) begin
            abort_run($sformatf("APB operation %0d: APB reset of no cycles", index));
        end

        // the model times the transfers from the first apb edge after the given cycle
        wait (edges_done > cycle);
        if (edges_done != cycle + 1) begin
            abort_run($sformatf("APB operation %0d: starts at cycle %0d, later than its cycle %0d", index, edges_done - 1, cycle));
        end
        @(posedge apb_clk);
        base = apb_edges;
        effect = base + fall + 2;
        released = base + fall + length + 2;
        ack_due_edge = 0;

        fork
            begin
                repeat (fall) @(posedge apb_clk);
                #(ApbDriveNs);
                apb_rst_n = 1'b0;
                repeat (length) @(posedge apb_clk);
                #(ApbDriveNs);
                apb_rst_n = 1'b1;
            end
        join_none

        // a master reset with the block drops its transfer where the block's reset takes effect;
        // a transfer whose ready rises there is still in flight, as the port holds ready low
        sent = -1;
        if (in_flight) begin
            setup = base + ReadInFlightLead;
            if (register_access) begin
                if (setup + 1 != effect) begin
                    abort_run($sformatf("APB operation %0d: the register access is not ready at the reset's assert edge", index));
                end
                reset_register(index + 1, setup, master_reset ? effect : -1, released);
            end else begin
                if (setup + 4 < effect || (master_reset && setup >= effect)) begin
                    abort_run($sformatf("APB operation %0d: no read is in flight when the reset takes effect", index));
                end
                if (setup + 1 <= effect) begin
                    sent = setup + 1;
                end
                reset_read(index + 1, setup, master_reset ? effect : -1, sent, released);
            end
        end
        if (after) begin
            reset_read(index + reads, released + longint'(plan[19:16]), -1, sent, released);
        end

        wait (apb_rst_n);
        index += reads;
    endtask

    // drives one transfer from its setup edge; the master lets it go at the drop edge, if any
    task automatic transfer_across_reset(input int index, input longint setup, input longint drop,
                                         input longint due, output longint done,
                                         output logic [31:0] read_data, output logic error);
        logic [11:0] address;
        bit          write;

        address = apb_ops[index][43:32];
        write = apb_ops[index][47:44] == OpResetWrite;
        done = -1;
        read_data = 32'h0;
        error = 1'b0;

        while (apb_edges < setup) begin
            @(posedge apb_clk);
        end
        if (apb_edges != setup) begin
            abort_run($sformatf("APB operation %0d: setup edge %0d has passed, now edge %0d", index, setup, apb_edges));
        end
        #(ApbDriveNs);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = write ? apb_ops[index][31:0] : 32'h0;

        forever begin
            @(posedge apb_clk);
            if (drop >= 0 && apb_edges >= drop) begin
                break;
            end
            if (apb_edges > due + ResetReadSlack) begin
                abort_run($sformatf("cycle %0d: APB operation %0d at 0x%03h with its setup at APB edge %0d: not completed by edge %0d, expected at edge %0d",
                                    edges_done, index, address, setup, apb_edges, due));
            end
            #(ApbDriveNs);
            apb_enable = 1'b1;
            @(negedge apb_clk);
            if (apb_ready) begin
                done = apb_edges;
                read_data = apb_rdata;
                error = apb_slverr;
                @(posedge apb_clk);
                break;
            end
        end

        #(ApbDriveNs);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0;
        apb_wdata = 32'h0;
    endtask

    // completion from the release edge for a read whose setup cycle begins by then, one edge later
    // while a request sent before the reset is still unanswered at the release edge
    task automatic reset_read(input int index, input longint setup, input longint drop, input longint sent,
                              input longint released);
        logic [11:0] address;
        logic [31:0] read_data;
        logic        error;
        longint      due;
        longint      own_request;
        longint      done;
        string       place;

        address = apb_ops[index][43:32];
        own_request = setup > released ? setup + 1 : released + 1;
        due = setup > released ? setup + 4 : released + 4 + longint'(sent >= 0 && sent + 2 > released);

        transfer_across_reset(index, setup, drop, due, done, read_data, error);
        if (done < 0) begin
            return;
        end

        reset_reads_checked++;
        place = $sformatf("cycle %0d: APB operation %0d, counter read at 0x%03h with its setup at APB edge %0d, reset released at edge %0d",
                          edges_done, index, address, setup, released);
        if (done < own_request + 3) begin
            report_failure($sformatf("%s: completed at edge %0d, expected at edge %0d, too early for its own request, sent at edge %0d at the earliest: on the answer to a request sent before the reset",
                                     place, done, due, own_request));
        end else if (done != due) begin
            report_failure($sformatf("%s: completed at edge %0d, expected at edge %0d", place, done, due));
        end
        if (error) begin
            report_failure({place, ": got SLVERR, expected OKAY"});
        end else if (read_data != apb_ops[index][31:0]) begin
            report_failure($sformatf("%s: read 0x%08h, expected 0x%08h, the count copied for its own request",
                                     place, read_data, apb_ops[index][31:0]));
        end
    endtask

    // a register access whose ready rises at the assert edge is decided again after the release:
    // a read in the first cycle after the release edge, a write once the defaults are sent
    task automatic reset_register(input int index, input longint setup, input longint drop,
                                  input longint released);
        logic [11:0] address;
        logic [31:0] read_data;
        logic        error;
        bit          write;
        longint      due;
        longint      done;
        string       access;
        string       place;

        address = apb_ops[index][43:32];
        write = apb_ops[index][47:44] == OpResetWrite;
        due = released + (write ? ResetWriteAfterRelease : ResetReadAfterRelease);
        access = "read";
        if (write) begin
            access = "write";
        end

        transfer_across_reset(index, setup, drop, due, done, read_data, error);
        if (done < 0) begin
            return;
        end

        reset_registers_checked++;
        place = $sformatf("cycle %0d: APB operation %0d, %s at 0x%03h with its setup at APB edge %0d, reset asserted at edge %0d and released at edge %0d",
                          edges_done, index, access, address, setup, setup + 1, released);
        if (done != due) begin
            report_failure($sformatf("%s: completed at edge %0d, expected at edge %0d", place, done, due));
        end
        if (error) begin
            report_failure({place, ": got SLVERR, expected OKAY"});
        end else if (!write && read_data != apb_ops[index][31:0]) begin
            report_failure($sformatf("%s: read 0x%08h, expected 0x%08h", place, read_data, apb_ops[index][31:0]));
        end
    endtask

    // no configuration resend after a reset can still be in flight at the given edges, and no reset
    // has come since
    function automatic bit handshake_quiet(input longint core_edge, input longint apb_edge);
        return high_run > 0 && release_edge + ResendCoreCycles <= core_edge
            && apb_high_run > 0 && apb_release_edge + ResendApbCycles <= apb_edge;
    endfunction

    // the core takes a written value at the same edge as it returns the toggle, so the acknowledge
    // seen through STATUS bounds the value's first use
    task automatic check_config_write(input int index, input string place);
        longint      write_setup_edge;
        longint      write_core_edge;
        longint      free_edge;
        logic [31:0] status;
        logic        error;
        int          wait_states;
        bit          settled;

        write_setup_edge = setup_edge;
        write_core_edge = setup_core_edge;
        if (!handshake_quiet(write_core_edge, write_setup_edge)) begin
            ack_due_edge = 0;
            transfers_unchecked++;
            return;
        end

        // a write that finds a transfer in flight completes two edges after its acknowledge
        free_edge = write_setup_edge > ack_due_edge ? write_setup_edge : ack_due_edge;
        if (done_edge > free_edge + 2) begin
            report_failure($sformatf("%s: write completed %0d APB cycles after its setup, expected %0d",
                                     place, done_edge - write_setup_edge, free_edge + 2 - write_setup_edge));
        end
        ack_due_edge = done_edge + ConfigAckCycles;

        // a write in the same cycle leaves the check to that write, and an apb reset in the same
        // cycle may cut the transfer short
        if (index + 1 < apb_count && apb_ops[index + 1][79:48] == apb_ops[index][79:48]) begin
            if (apb_ops[index + 1][47:44] == OpWrite) begin
                transfers_checked++;
            end else begin
                transfers_unchecked++;
            end
            return;
        end

        while (apb_edges < ack_due_edge - 1) begin
            @(posedge apb_clk);
        end
        apb_transfer(index, 1'b0, 12'h010, 32'h0, status, error, wait_states, settled);
        if (setup_edge != ack_due_edge) begin
            abort_run($sformatf("%s: status read started at APB edge %0d, not %0d", place, setup_edge, ack_due_edge));
        end
        if (!handshake_quiet(write_core_edge, write_setup_edge)) begin
            transfers_unchecked++;
        end else if (error || status[1]) begin
            report_failure($sformatf("%s: STATUS 0x%08h %0d APB cycles after the write completed, expected config_busy clear",
                                     place, status, ConfigAckCycles));
        end else begin
            transfers_checked++;
        end
    endtask

    task automatic run_apb();
        int first;

        first = 0;
        if (apb_count > 0 && apb_ops[0][47:44] == OpPowerUp) begin
            wait (edges_done > longint'(apb_ops[0][79:48]));
            #(input_delay_ns);
            apb_rst_n = 1'b1;
            first = 1;
        end else begin
            repeat (ApbResetCycles) @(posedge apb_clk);
            #(ApbDriveNs);
            apb_rst_n = 1'b1;
        end

        for (int index = first; index < apb_count; index++) begin
            run_apb_op(index);
        end

        wait (stimulus_done);
        read_counters();

        repeat (DrainCycles) @(posedge clk);
        finish_run();
    endtask

    task automatic read_counters();
        logic [31:0] read_data;
        logic        error;
        int          wait_states;
        bit          settled;

        for (int index = 0; index < CounterCount; index++) begin
            apb_transfer(apb_count + index, 1'b0, 12'h100 + 12'(4 * index), 32'h0, read_data, error,
                         wait_states, settled);
            counter_values[index] = read_data;
            if (settled) begin
                check_counter_read($sformatf("cycle %0d: final read of counter %0d", edges_done, index), error, wait_states);
            end
            if (error) begin
                report_failure($sformatf("cycle %0d: final read of counter %0d got SLVERR", edges_done, index));
            end else if (read_data != counters[index][31:0]) begin
                report_failure($sformatf("cycle %0d: counter %0d is %0d, expected %0d",
                                         edges_done, index, read_data, counters[index][31:0]));
            end
        end
    endtask

    task automatic finish_run();
        real rate;
        int  outstanding;

        if (next_expected < expected_count) begin
            outstanding = 0;
            for (int index = next_expected; index < expected_count; index++) begin
                outstanding += consumed[index] ? 0 : 1;
            end
            report_failure($sformatf("cycle %0d: %0d expected requests never taken, the first is request %0d level %0d addr 0x%012h",
                                     edges_done, outstanding, next_expected, expected[next_expected][46], expected[next_expected][45:0]));
        end

        if (probe_pending) begin
            report_failure($sformatf("cycle %0d: no request after the probe at cycle %0d", edges_done, probe_edge));
        end
        if (test_name == "latency") begin
            if (probe_count == 0) begin
                report_failure("latency case has no probe line");
            end else begin
                $display("FIGURE first_prefetch_cycles %0d", worst_latency);
            end
        end

        if (test_name == "workload") begin
            if (offered == 0) begin
                report_failure("workload case has no training record");
            end else begin
                rate = 1000.0 * real'(counter_values[0]) / (2.0 * real'(offered) * period_ns);
                $display("FIGURE train_rate_mps %.2f", rate);
                if (rate < RateBound) begin
                    report_failure($sformatf("training rate %.2f million records a second, bound %.0f", rate, RateBound));
                end
            end
        end

        $display("%0d counter reads within %0d wait states, %0d configuration transfers acknowledged in time, %0d not judged",
                 counter_reads_checked, CounterWaitStates, transfers_checked, transfers_unchecked);
        if (reset_reads_checked > 0) begin
            $display("%0d counter reads across an APB reset completed in time with the model's count", reset_reads_checked);
        end
        if (reset_registers_checked > 0) begin
            $display("%0d register accesses across an APB reset completed in time", reset_registers_checked);
        end

        if (test_name == "reset_core") begin
            run_status_sweep();
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures", failures);
        end
        $finish;
    endtask

    // status across core resets

    // read $realtime into a real first: multiplied in place, Verilator truncates it to whole
    // nanoseconds
    function automatic longint now_ps();
        real now_ns;

        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    function automatic longint apb_period_ps();
        return longint'(2000.0 * ApbHalfPeriodNs);
    endfunction

    function automatic longint apb_edge_ps(input longint edge_number);
        return longint'(1000.0 * ApbFirstEdgeNs) + (edge_number - 1) * apb_period_ps();
    endfunction

    // apb edges at or before the time, from the bench's own apb clock
    function automatic longint apb_edges_by(input longint time_ps);
        if (time_ps < apb_edge_ps(1)) begin
            return 0;
        end
        return (time_ps - apb_edge_ps(1)) / apb_period_ps() + 1;
    endfunction

    // a change at a clk edge shows at the output of the status synchronizer at the second apb edge
    // after it; a clk edge that falls on an apb edge races the first stage, so either edge is allowed
    task automatic status_edges(input longint change_ps, output longint earliest, output longint latest);
        latest = apb_edges_by(change_ps) + 2;
        earliest = latest;
        if (apb_edge_ps(apb_edges_by(change_ps)) == change_ps) begin
            earliest = latest - 1;
        end
    endtask

    // the core reset starts at the second clk edge at which rst_n is low and ends at the second at
    // which it is high; the bench drives rst_n a quarter period after an edge
    task automatic track_core_reset();
        int low_edges;
        int high_edges;

        low_edges = 0;
        high_edges = 0;
        forever begin
            @(posedge clk);
            if (!rst_n) begin
                low_edges++;
                high_edges = 0;
                if (low_edges == 2) begin
                    core_reset_start_ps = now_ps();
                    core_reset_starts++;
                end
            end else begin
                high_edges++;
                low_edges = 0;
                if (high_edges == 2) begin
                    core_reset_end_ps = now_ps();
                    core_reset_ends++;
                end
            end
        end
    endtask

    task automatic wait_status_clear(input string when);
        logic [31:0] status;
        logic        error;
        int          wait_states;
        bit          settled;
        int          tries;

        status = 32'hFFFF_FFFF;
        tries = 0;
        while (status != 32'h0) begin
            if (tries == StatusSettleReads) begin
                abort_run($sformatf("cycle %0d: STATUS still 0x%08h after %0d reads %s", edges_done, status, tries, when));
            end
            apb_transfer(tries, 1'b0, StatusAddress, 32'h0, status, error, wait_states, settled);
            tries++;
        end
    endtask

    // one core reset met by STATUS reads back to back, its rst_n fall swept by the phase in clk cycles;
    // a CTRL write first leaves the configuration toggle at 0, so no acknowledge moves when the core
    // reset clears its side of the handshake
    task automatic run_status_phase(input int phase, input bit after_write);
        longint      setups [StatusReadLimit];
        logic [31:0] values [StatusReadLimit];
        logic        errors [StatusReadLimit];
        int          waits [StatusReadLimit];
        int          reads;
        int          quiet_reads;
        int          reset_reads;
        int          starts_before;
        int          ends_before;
        longint      first_setup;
        longint      setup;
        longint      fall_ps;
        longint      fall_edge;
        longint      shown_first;
        longint      shown_last;
        longint      cleared_first;
        longint      cleared_last;
        logic        expected_core;
        logic        expected_busy;
        bit          core_known;
        bit          busy_known;
        string       phase_place;
        string       shown;
        string       place;
        string       trace;
        string       handshake;
        logic [31:0] control;
        logic [31:0] response;
        logic        error;
        int          wait_states;
        bit          settled;

        handshake = "after the resend";
        if (after_write) begin
            handshake = "after a CTRL write";
            apb_transfer(0, 1'b0, 12'h000, 32'h0, control, error, wait_states, settled);
            apb_transfer(1, 1'b1, 12'h000, control, response, error, wait_states, settled);
            if (error) begin
                abort_run($sformatf("cycle %0d: CTRL write got SLVERR", edges_done));
            end
            wait_status_clear("after the CTRL write");
        end

        starts_before = core_reset_starts;
        ends_before = core_reset_ends;
        reads = 0;
        quiet_reads = 0;
        fall_ps = 0;

        @(posedge apb_clk);
        #(ApbDriveNs);
        first_setup = apb_edges;
        setup = first_setup;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = StatusAddress;
        apb_wdata = 32'h0;

        fork
            begin
                while (apb_edges < first_setup + 2 * StatusLeadReads) begin
                    @(posedge apb_clk);
                end
                @(posedge clk);
                repeat (phase) @(posedge clk);
                #(input_delay_ns);
                rst_n = 1'b0;
                fall_ps = now_ps();
                #(real'(StatusResetApbCycles) * 2.0 * ApbHalfPeriodNs);
                rst_n = 1'b1;
            end
            begin
                while (quiet_reads < StatusQuietReads) begin
                    @(posedge apb_clk);
                    #(ApbDriveNs);
                    apb_enable = 1'b1;

                    waits[reads] = 0;
                    forever begin
                        @(negedge apb_clk);
                        if (apb_ready) begin
                            break;
                        end
                        waits[reads]++;
                        if (waits[reads] > TransferTimeout) begin
                            abort_run($sformatf("cycle %0d: STATUS read with its setup at APB edge %0d not completed after %0d cycles",
                                                edges_done, setup, TransferTimeout));
                        end
                        @(posedge apb_clk);
                    end
                    setups[reads] = setup;
                    values[reads] = apb_rdata;
                    errors[reads] = apb_slverr;
                    reads++;

                    // the next setup cycle starts at the completing edge
                    @(posedge apb_clk);
                    #(ApbDriveNs);
                    setup = apb_edges;
                    apb_enable = 1'b0;

                    if (core_reset_ends > ends_before) begin
                        status_edges(core_reset_end_ps, cleared_first, cleared_last);
                        if (setups[reads - 1] >= cleared_last + StatusResendEdges) begin
                            quiet_reads++;
                        end
                    end
                    if (reads == StatusReadLimit && quiet_reads < StatusQuietReads) begin
                        abort_run($sformatf("cycle %0d: %0d STATUS reads from APB edge %0d and the core reset has not been seen to end and settle",
                                            edges_done, reads, first_setup));
                    end
                end
                apb_sel = 1'b0;
                apb_enable = 1'b0;
                apb_addr = 12'h0;
            end
        join

        if (core_reset_starts != starts_before + 1 || core_reset_ends != ends_before + 1) begin
            abort_run($sformatf("phase %0d: %0d core reset starts and %0d ends, expected one of each",
                                phase, core_reset_starts - starts_before, core_reset_ends - ends_before));
        end
        status_edges(core_reset_start_ps, shown_first, shown_last);
        status_edges(core_reset_end_ps, cleared_first, cleared_last);
        fall_edge = apb_edges_by(fall_ps);
        phase_place = $sformatf("phase %0d %s, rst_n fell %.3f ns after APB edge %0d", phase, handshake,
                                real'(fall_ps - apb_edge_ps(fall_edge)) / 1000.0, fall_edge);
        shown = $sformatf("%0d", shown_last);
        if (shown_first != shown_last) begin
            shown = $sformatf("%0d or %0d", shown_first, shown_last);
        end
        if (setups[0] >= shown_first) begin
            abort_run($sformatf("%s: the first STATUS read at APB edge %0d is not before the reset shows", phase_place, setups[0]));
        end

        reset_reads = 0;
        trace = "";
        for (int index = 0; index < reads; index++) begin
            place = $sformatf("%s: STATUS read with its setup at APB edge %0d", phase_place, setups[index]);
            trace = {trace, $sformatf(" %0h", values[index])};
            status_reads_checked++;
            if (shown_first == shown_last && setups[index] == shown_last) begin
                status_first_edge_reads++;
            end
            if (values[index][0]) begin
                reset_reads++;
            end

            if (errors[index] || waits[index] != 0) begin
                report_failure($sformatf("%s: completed with %s after %0d wait states, expected OKAY in its first access cycle",
                                         place, errors[index] ? "SLVERR" : "OKAY", waits[index]));
            end

            if (values[index][0] && !values[index][1]) begin
                report_failure($sformatf("%s: read 0x%08h, core_reset without config_busy (core_reset shows from edge %s)",
                                         place, values[index], shown));
            end else if (values[index][31:2] != 30'h0) begin
                report_failure($sformatf("%s: read 0x%08h, bits above config_busy set", place, values[index]));
            end

            // the reset shows from its second apb edge to the second after its end, and the
            // configuration sent again at the edge after that is answered two edges later
            core_known = 1'b1;
            busy_known = 1'b1;
            if (setups[index] < shown_first) begin
                expected_core = 1'b0;
                expected_busy = 1'b0;
            end else if (setups[index] >= shown_last && setups[index] < cleared_first) begin
                expected_core = 1'b1;
                expected_busy = 1'b1;
            end else if (setups[index] >= cleared_last && setups[index] < cleared_first + StatusResendEdges) begin
                expected_core = 1'b0;
                expected_busy = 1'b1;
            end else if (setups[index] >= cleared_last + StatusResendEdges) begin
                expected_core = 1'b0;
                expected_busy = 1'b0;
            end else begin
                core_known = 1'b0;
                busy_known = 1'b0;
            end

            if (core_known && values[index][0] != expected_core) begin
                report_failure($sformatf("%s: core_reset %0d, expected %0d (the core reset shows from edge %s and clears at edge %0d)",
                                         place, values[index][0], expected_core, shown, cleared_last));
            end

            // a busy miss beside core_reset is reported above
            if (busy_known && values[index][1] != expected_busy && !(values[index][0] && expected_busy)) begin
                report_failure($sformatf("%s: config_busy %0d, expected %0d (the core reset clears at edge %0d, the configuration is answered at edge %0d)",
                                         place, values[index][1], expected_busy, cleared_last, cleared_last + StatusResendEdges));
            end
        end

        if (reset_reads == 0) begin
            report_failure($sformatf("%s: no STATUS read returned core_reset during the reset", phase_place));
        end
        status_resets_checked++;
        $display("%s: core_reset shows from edge %s and clears at edge %0d; STATUS from edge %0d:%s",
                 phase_place, shown, cleared_last, setups[0], trace);
    endtask

    // closes the reset_core run once its case is checked; pf_ready stays high and no record is sent,
    // so the request monitor reports any request from here on
    task automatic run_status_sweep();
        status_sweep_on = 1'b1;

        // the case may end on a configuration write, so a core reset first brings the state after a resend
        @(posedge clk);
        #(input_delay_ns);
        rst_n = 1'b0;
        #(real'(StatusResetApbCycles) * 2.0 * ApbHalfPeriodNs);
        rst_n = 1'b1;
        wait_status_clear("after the core reset that starts the STATUS sweep");

        // the phases span a little over two apb cycles, one read, so the reset shows at setup edges
        // and at access edges alike
        for (int phase = 0; phase < StatusPhaseCount; phase++) begin
            run_status_phase(phase, 1'b0);
            run_status_phase(phase, 1'b1);
        end

        repeat (DrainCycles) @(posedge clk);
        $display("%0d STATUS reads checked across %0d core resets, %0d of them set up at the edge where core_reset first shows",
                 status_reads_checked, status_resets_checked, status_first_edge_reads);
        if (status_reads_checked == 0 || status_resets_checked != 2 * StatusPhaseCount) begin
            report_failure($sformatf("%0d STATUS reads checked across %0d core resets, expected %0d resets",
                                     status_reads_checked, status_resets_checked, 2 * StatusPhaseCount));
        end
        if (status_first_edge_reads == 0) begin
            report_failure("no STATUS read had its setup at the edge where core_reset first shows");
        end
    endtask

    task automatic watchdog();
        real limit_ns;

        limit_ns = real'((longint'(line_count) > last_op_cycle ? longint'(line_count) : last_op_cycle) + 5000) * period_ns
                 + real'(apb_count + CounterCount) * 1000.0 + apb_reset_ns;
        if (test_name == "reset_core") begin
            limit_ns += real'(2 * StatusPhaseCount + 4) * 1000.0;
        end
        #(limit_ns);
        if (status_sweep_on) begin
            abort_run($sformatf("watchdog expired at cycle %0d in the STATUS sweep, %0d of %0d core resets checked",
                                edges_done, status_resets_checked, 2 * StatusPhaseCount));
        end
        abort_run($sformatf("watchdog expired at cycle %0d, %0d requests taken, %0d expected", edges_done, takes, expected_count));
    endtask

    initial begin
        int period_ps;

        clk = 1'b0;
        apb_clk = 1'b0;
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0;
        apb_wdata = 32'h0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        probe_applied = 1'b0;
        train_valid = 1'b0;
        train_hit = 1'b0;
        train_pf_hit = 1'b0;
        train_core = 2'd0;
        train_addr = 46'h0;
        fb_valid = 1'b0;
        fb_used = 1'b0;
        fb_addr = 46'h0;
        pf_ready = 1'b0;

        failures = 0;
        failure_limit = DefaultFailureLimit;
        next_expected = 0;
        takes = 0;
        newest_match = 0;
        reported_outstanding = -1;
        edges_done = 0;
        stimulus_done = 1'b0;
        low_run = 0;
        high_run = 0;
        previous_low_run = 0;
        core_reset_seen = 1'b0;
        last_valid = 1'b0;
        last_ready = 1'b0;
        last_addr = 46'h0;
        last_level = 1'b0;
        probe_pending = 1'b0;
        probe_edge = 0;
        probe_latency = 0;
        release_edge = 0;
        probe_count = 0;
        worst_latency = 0;
        apb_pin_sampled = 1'b0;
        apb_reset_synced = 1'b0;
        apb_reset_held = 1'b1;
        apb_low_run = 0;
        apb_high_run = 0;
        apb_reset_seen = 1'b0;
        apb_edges = 0;
        apb_release_edge = 0;
        setup_edge = 0;
        setup_core_edge = 0;
        done_edge = 0;
        ack_due_edge = 0;
        counter_reads_checked = 0;
        reset_reads_checked = 0;
        reset_registers_checked = 0;
        transfers_checked = 0;
        transfers_unchecked = 0;
        core_reset_start_ps = 0;
        core_reset_end_ps = 0;
        core_reset_starts = 0;
        core_reset_ends = 0;
        status_reads_checked = 0;
        status_first_edge_reads = 0;
        status_resets_checked = 0;
        status_sweep_on = 1'b0;
        for (int index = 0; index < CounterCount; index++) begin
            counter_values[index] = 32'h0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            abort_run("no +test=<case> given");
        end
        if ($value$plusargs("failure_limit=%d", failure_limit) && failure_limit <= 0) begin
            abort_run("+failure_limit must be positive");
        end
        period_ns = 1.111;
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
            abort_run("+period_ns must be positive");
        end

        // split the period in whole picoseconds so that the clock keeps its exact period
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clock_low_ns = real'(period_ps / 2) / 1000.0;
        clock_high_ns = real'(period_ps - period_ps / 2) / 1000.0;
        input_delay_ns = real'(period_ps / 4) / 1000.0;

        load_case();
        apply_line(stimulus[0]);

        fork
            run_core_clock();
            run_apb_clock();
            drive_stimulus();
            monitor_core();
            track_apb_reset();
            monitor_apb();
            run_apb();
            watchdog();
        join_none
        if (test_name == "reset_core") begin
            fork
                track_core_reset();
            join_none
        end
    end

endmodule
