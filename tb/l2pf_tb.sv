`timescale 1ns/1ps

module l2pf_tb;

    localparam int StimulusDepth = 131072;
    localparam int ExpectedDepth = 131072;
    localparam int ApbDepth = 4096;
    localparam int CounterCount = 19;
    localparam int FailureLimit = 5;
    localparam int ResyncWindow = 64;
    localparam int LatencyBound = 11;
    localparam int FirstRequestCycles = 9;
    localparam real RateBound = 450.0;
    localparam real ApbHalfPeriodNs = 5.0;
    localparam real ApbFirstEdgeNs = 3.3;
    localparam real ApbDriveNs = 2.0;
    localparam int ApbResetCycles = 5;
    localparam int TransferTimeout = 200;
    localparam int DrainCycles = 50;

    localparam logic [3:0] OpWrite = 4'd1;
    localparam logic [3:0] OpRead = 4'd2;
    localparam logic [3:0] OpReadError = 4'd3;
    localparam logic [3:0] OpWriteError = 4'd4;
    localparam logic [3:0] OpApbReset = 4'd5;
    localparam logic [3:0] OpCounterRead = 4'd6;
    localparam logic [3:0] OpPowerUp = 4'd7;
    localparam logic [3:0] OpReadAny = 4'd8;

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
    int     apb_low_run;
    int     apb_high_run;
    bit     apb_reset_seen;
    logic [31:0] counter_values [CounterCount];

    task automatic report_failure(input string message);
        failures++;
        $display("BENCH FAIL %s", message);
        if (failures >= FailureLimit) begin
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
                if (pf_valid && pf_ready) begin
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
    task automatic monitor_apb();
        forever begin
            @(negedge apb_clk);
            if (!apb_rst_n) begin
                apb_low_run++;
                apb_high_run = 0;
            end else begin
                apb_low_run = 0;
                apb_high_run++;
            end
            if (apb_low_run >= 3) begin
                apb_reset_seen = 1'b1;
            end
            if (apb_reset_seen && !(apb_sel && apb_enable && !apb_write && apb_ready) && apb_rdata != 32'h0) begin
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

        #(ApbDriveNs);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0;
        apb_wdata = 32'h0;
    endtask

    task automatic run_apb_op(input int index);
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

        wait (edges_done > cycle);

        if (op == OpApbReset) begin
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

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures", failures);
        end
        $finish;
    endtask

    task automatic watchdog();
        real limit_ns;

        limit_ns = real'((longint'(line_count) > last_op_cycle ? longint'(line_count) : last_op_cycle) + 5000) * period_ns
                 + real'(apb_count + CounterCount) * 1000.0 + apb_reset_ns;
        #(limit_ns);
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
        apb_low_run = 0;
        apb_high_run = 0;
        apb_reset_seen = 1'b0;
        for (int index = 0; index < CounterCount; index++) begin
            counter_values[index] = 32'h0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            abort_run("no +test=<case> given");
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
            monitor_apb();
            run_apb();
            watchdog();
        join_none
    end

endmodule
