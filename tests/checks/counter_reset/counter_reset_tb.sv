`timescale 1ns/1ps

module counter_reset_tb;

    localparam int CorePeriodPs = 1111;
    localparam real ApbHalfPeriodNs = 5.0;
    localparam real ApbPeriodNs = 10.0;
    localparam real ApbDriveNs = 2.0;
    localparam int ApbFirstEdgePs = 3300;
    localparam int ResetApbCycles = 8;
    localparam int FirstFallEdge = 1;
    localparam int LastFallEdge = 46;
    localparam int CounterWaitStates = 3;
    localparam int ApbTimeoutCycles = 200;
    localparam int StatusPolls = 100;
    localparam int SettleCycles = 40;
    localparam int FailureLimit = 60;
    localparam logic [11:0] StatusAddress = 12'h010;
    localparam logic [11:0] AcceptedAddress = 12'h100;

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

    real    clock_low_ns;
    real    clock_high_ns;
    real    core_drive_ns;
    real    apb_first_edge_ns;
    int     apb_phase_ps;
    longint core_edges;
    int     failures;
    int     error_count;
    int     count_reads;
    int     wrong_reads;
    int     early_resets;

    // times of the sweep read
    realtime request_time;
    realtime fall_time;
    realtime reset_start_time;
    realtime core_reset_time;
    longint  request_core_edge;
    longint  fall_core_edge;

    task automatic fail(input string message);
        failures++;
        $display("counter-reset: FAIL %s", message);
        if (failures >= FailureLimit) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        if (failures == 0 && error_count + count_reads + wrong_reads != LastFallEdge - FirstFallEdge + 1) begin
            failures++;
            $display("counter-reset: FAIL %0d of %0d reads done", error_count + count_reads + wrong_reads,
                     LastFallEdge - FirstFallEdge + 1);
        end
        $display("counter-reset: %0d reads with a core reset, %0d of them before the end of the first access cycle, %0d SLVERR, %0d OKAY with the count, %0d OKAY with another value",
                 error_count + count_reads + wrong_reads, early_resets, error_count, count_reads, wrong_reads);
        if (failures == 0) begin
            $display("COUNTER-RESET PASS");
        end else begin
            $display("COUNTER-RESET FAIL %0d findings", failures);
        end
        $finish;
    endtask

    // clocks
    // the period is split in whole picoseconds, so that the clock keeps its exact period
    initial begin
        clock_low_ns = real'(CorePeriodPs / 2) / 1000.0;
        clock_high_ns = real'(CorePeriodPs - CorePeriodPs / 2) / 1000.0;
        core_drive_ns = real'(CorePeriodPs / 4) / 1000.0;
        clk = 1'b0;
        forever begin
            #(clock_low_ns) clk = 1'b1;
            #(clock_high_ns) clk = 1'b0;
        end
    end

    initial begin
        apb_phase_ps = 0;
        void'($value$plusargs("apb_phase_ps=%d", apb_phase_ps));
        apb_first_edge_ns = real'(ApbFirstEdgePs + apb_phase_ps) / 1000.0;
        apb_clk = 1'b0;
        #(apb_first_edge_ns);
        forever begin
            apb_clk = 1'b1;
            #(ApbHalfPeriodNs);
            apb_clk = 1'b0;
            #(ApbHalfPeriodNs);
        end
    end

    always @(posedge clk) core_edges++;

    // the synchronized core reset, to hold it to the second clk edge after the fall
    always @(posedge dut.reset) core_reset_time = $realtime;

    // stimulus
    task automatic core_cycle();
        @(posedge clk);
        #(core_drive_ns);
    endtask

    task automatic train(input logic [39:0] region, input int count);
        for (int index = 0; index < count; index++) begin
            core_cycle();
            train_valid = 1'b1;
            train_addr = {region + 40'(index / 64), 6'(index % 64)};
            core_cycle();
            train_valid = 1'b0;
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                            output int wait_states);
        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = address;

        @(posedge apb_clk);
        request_time = $realtime;
        request_core_edge = core_edges;
        #(ApbDriveNs);
        apb_enable = 1'b1;

        wait_states = 0;
        forever begin
            @(negedge apb_clk);
            if (apb_ready === 1'b1) begin
                break;
            end
            wait_states++;
            if (wait_states > ApbTimeoutCycles) begin
                fail($sformatf("read of 0x%03h not completed after %0d cycles", address, ApbTimeoutCycles));
                finish_run();
            end
        end
        data = apb_rdata;
        error = apb_slverr;

        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_addr = 12'h0;
    endtask

    // the configuration resend after a core reset ends with STATUS at 0
    task automatic wait_core_ready();
        logic [31:0] status;
        logic        error;
        int          wait_states;

        for (int poll = 0; poll < StatusPolls; poll++) begin
            apb_read(StatusAddress, status, error, wait_states);
            if (!error && status == 32'h0) begin
                return;
            end
        end
        fail($sformatf("STATUS 0x%08h after %0d reads, the core did not come out of reset", status, StatusPolls));
        finish_run();
    endtask

    task automatic sweep_read(input int fall_edge, input logic [31:0] count);
        logic [31:0] data;
        logic        error;
        int          wait_states;
        string       place;
        string       response;
        realtime     first_cycle_end;
        int          edge_before_reset;
        int          error_first;
        int          error_last;

        // the reset is counted in core edges from the apb edge that starts the setup cycle
        fork
            apb_read(AcceptedAddress, data, error, wait_states);
            begin
                @(posedge apb_clk);
                repeat (fall_edge) @(posedge clk);
                #(core_drive_ns);
                rst_n = 1'b0;
                fall_time = $realtime;
                fall_core_edge = core_edges;
                fork
                    begin
                        repeat (2) @(posedge clk);
                        reset_start_time = $realtime;
                    end
                    #(ResetApbCycles * ApbPeriodNs);
                join
                rst_n = 1'b1;
            end
        join

        place = $sformatf("fall %0d core edges after the request (%+.3f ns), core reset at %+.3f ns",
                          fall_core_edge - request_core_edge, fall_time - request_time,
                          reset_start_time - request_time);
        response = error ? "SLVERR" : "OKAY";
        $display("counter-reset: %s: %s after %0d wait states, rdata 0x%08h, count %0d",
                 place, response, wait_states, data, count);

        if (core_reset_time != reset_start_time) begin
            fail($sformatf("%s: synchronized reset at %+.3f ns, not at the second clk edge after the fall",
                           place, core_reset_time - request_time));
        end

        if (error) begin
            error_count++;
        end else if (data == count) begin
            count_reads++;
        end else begin
            wrong_reads++;
        end

        // a reset before the end of the first access cycle gives SLVERR at the third apb_clk edge after
        // it, or at the fourth when the status synchronizer misses it, and a later one gives the count
        if (wait_states > CounterWaitStates) begin
            fail($sformatf("%s: %s after %0d wait states, bound %0d", place, response, wait_states, CounterWaitStates));
        end
        first_cycle_end = request_time + ApbPeriodNs;
        if (reset_start_time < first_cycle_end) begin
            early_resets++;
            edge_before_reset = 0;
            while (request_time + edge_before_reset * ApbPeriodNs > reset_start_time) begin
                edge_before_reset--;
            end
            error_first = edge_before_reset + 3;
            error_last = edge_before_reset + 4;
            if (!error) begin
                fail($sformatf("%s: OKAY with 0x%08h, expected SLVERR", place, data));
            end else if (wait_states != error_first && wait_states != error_last) begin
                fail($sformatf("%s: SLVERR after %0d wait states, expected %0d or %0d", place, wait_states,
                               error_first, error_last));
            end
        end else if (reset_start_time > first_cycle_end) begin
            if (error || data != count) begin
                fail($sformatf("%s: %s with 0x%08h, expected OKAY with the count %0d", place, response, data, count));
            end else if (wait_states != CounterWaitStates) begin
                fail($sformatf("%s: OKAY after %0d wait states, expected %0d", place, wait_states, CounterWaitStates));
            end
        end else begin
            fail($sformatf("%s: the reset starts at the apb_clk edge, move the phase", place));
        end
    endtask

    initial begin
        logic [31:0] data;
        logic        error;
        int          wait_states;
        logic [31:0] count;

        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        train_valid = 1'b0;
        train_addr = '0;
        train_hit = 1'b0;
        train_pf_hit = 1'b0;
        train_core = 2'd0;
        fb_valid = 1'b0;
        fb_addr = '0;
        fb_used = 1'b0;
        pf_ready = 1'b1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        failures = 0;
        error_count = 0;
        count_reads = 0;
        wrong_reads = 0;

        #(ResetApbCycles * ApbPeriodNs);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        $display("counter-reset: apb_clk first edge at %.3f ns, reset held %0d apb_clk periods",
                 apb_first_edge_ns, ResetApbCycles);

        for (int fall_edge = FirstFallEdge; fall_edge <= LastFallEdge; fall_edge++) begin
            wait_core_ready();

            // a new count for every read, so that no earlier value can pass
            count = 32'(10 + fall_edge);
            train(40'h00_0001_0000 + 40'(fall_edge * 4), int'(count));
            repeat (SettleCycles) core_cycle();

            apb_read(AcceptedAddress, data, error, wait_states);
            if (error || data != count || wait_states != CounterWaitStates) begin
                fail($sformatf("read before the reset: %s after %0d wait states with %0d, expected OKAY after %0d with %0d",
                               error ? "SLVERR" : "OKAY", wait_states, data, CounterWaitStates, count));
            end

            sweep_read(fall_edge, count);
        end

        finish_run();
    end

endmodule
