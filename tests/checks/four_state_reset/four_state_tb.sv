`timescale 1ns/1ps

module four_state_tb;

    localparam real CoreHalfPeriodNs = 0.5555;
    localparam real ApbHalfPeriodNs = 5.0;
    localparam real ApbFirstEdgeNs = 3.3;
    localparam real CoreDriveNs = 0.2;
    localparam real ApbDriveNs = 2.0;
    localparam int ResetApbCycles = 6;
    localparam int IdleCycles = 2000;
    localparam int SettleCycles = 1500;
    localparam int DrainCycles = 300;
    localparam int ApbTimeoutCycles = 200;
    localparam int FailureLimit = 10;
    // the synchronized reset acts at the second edge, so the output registers are reset by the third
    localparam int ResetEdges = 3;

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

    bit     released;
    int     failures;
    longint core_edges;
    longint apb_edges;
    longint core_checked;
    longint apb_checked;
    int     requests;
    int     level_one_requests;
    int     apb_reads;
    string  phase;

    task automatic fail(input string message);
        failures++;
        $display("four-state: %s: %s", phase, message);
        if (failures >= FailureLimit) begin
            finish_run();
        end
    endtask

    // each clock gate model reports its first unknown enable here, which decides nothing by itself
    int unknown_gates;

    task automatic unknown_enable(input string gate);
        unknown_gates++;
        $display("four-state: note: cycle %0d: clock gate %s has an unknown enable", core_edges, gate);
    endtask

    task automatic finish_run();
        if (failures == 0 && requests == 0) begin
            failures++;
            $display("four-state: no request was sent, so pf_level was never checked");
        end
        $display("four-state: %0d core cycles and %0d apb_clk cycles checked, %0d requests (%0d at level 1), %0d APB reads, %0d clock gates with an unknown enable",
                 core_checked, apb_checked, requests, level_one_requests, apb_reads, unknown_gates);
        if (failures == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d findings", failures);
        end
        $finish;
    endtask

    // clocks
    initial begin
        clk = 1'b0;
        forever begin
            #(CoreHalfPeriodNs) clk = 1'b1;
            #(CoreHalfPeriodNs) clk = 1'b0;
        end
    end

    initial begin
        apb_clk = 1'b0;
        #(ApbFirstEdgeNs);
        forever begin
            apb_clk = 1'b1;
            #(ApbHalfPeriodNs);
            apb_clk = 1'b0;
            #(ApbHalfPeriodNs);
        end
    end

    always @(posedge clk) core_edges++;
    always @(posedge apb_clk) apb_edges++;

    // output checks, half a cycle away from the edges, from the third edge of reset on
    always @(negedge clk) begin
        if (core_edges >= ResetEdges) begin
            core_checked++;
            if ($isunknown(pf_valid)) begin
                fail($sformatf("cycle %0d: pf_valid is %b", core_edges, pf_valid));
            end else if (pf_valid) begin
                if ($isunknown(pf_level)) begin
                    fail($sformatf("cycle %0d: pf_level is %b while pf_valid", core_edges, pf_level));
                end
                if ($isunknown(pf_addr)) begin
                    fail($sformatf("cycle %0d: pf_addr is %h while pf_valid", core_edges, pf_addr));
                end
                if (pf_ready) begin
                    requests++;
                    if (pf_level === 1'b1) begin
                        level_one_requests++;
                    end
                end
            end
        end
    end

    always @(negedge apb_clk) begin
        if (apb_edges >= ResetEdges) begin
            apb_checked++;
            if ($isunknown(apb_ready)) begin
                fail($sformatf("apb cycle %0d: apb_ready is %b", apb_edges, apb_ready));
            end
            if ($isunknown(apb_slverr)) begin
                fail($sformatf("apb cycle %0d: apb_slverr is %b", apb_edges, apb_slverr));
            end
            if ($isunknown(apb_rdata)) begin
                fail($sformatf("apb cycle %0d: apb_rdata is %h", apb_edges, apb_rdata));
            end
        end
    end

    // stimulus
    task automatic core_cycle();
        @(posedge clk);
        #(CoreDriveNs);
    endtask

    task automatic train(input logic [39:0] region, input int first, input int last);
        for (int offset = first; offset <= last; offset++) begin
            core_cycle();
            train_valid = 1'b1;
            train_addr = {region, 6'(offset)};
            pf_ready = (core_edges % 4) != 0;
            core_cycle();
            train_valid = 1'b0;
            pf_ready = (core_edges % 4) != 0;
        end
    endtask

    task automatic feedback(input logic [39:0] region, input int offset, input logic used);
        core_cycle();
        fb_valid = 1'b1;
        fb_addr = {region, 6'(offset)};
        fb_used = used;
        core_cycle();
        fb_valid = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) core_cycle();
        pf_ready = 1'b1;
    endtask

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        int waited;

        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = write ? data : 32'h0;
        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_enable = 1'b1;

        waited = 0;
        forever begin
            @(negedge apb_clk);
            if (apb_ready === 1'b1) begin
                break;
            end
            waited++;
            if (waited > ApbTimeoutCycles) begin
                fail($sformatf("APB %s of 0x%03h not done in %0d cycles", write ? "write" : "read",
                               address, ApbTimeoutCycles));
                break;
            end
        end
        if (!write) begin
            apb_reads++;
            if ($isunknown(apb_rdata)) begin
                fail($sformatf("apb_rdata is %h on the read of 0x%03h", apb_rdata, address));
            end
        end
        $display("four-state: APB %s 0x%03h data 0x%08h slverr %b", write ? "write" : "read ",
                 address, write ? data : apb_rdata, apb_slverr);

        @(posedge apb_clk);
        #(ApbDriveNs);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h0;
        apb_wdata = 32'h0;
    endtask

    // regions A and B train the pattern of eight lines ahead, region C then hits it
    localparam logic [39:0] RegionA = 40'h00_0012_3401;
    localparam logic [39:0] RegionB = 40'h00_0045_6702;
    localparam logic [39:0] RegionC = 40'h00_0078_9a03;

    initial begin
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

        // both resets for the shortest time allowed, which ends between apb_clk edges
        phase = "reset";
        #(ResetApbCycles * 2 * ApbHalfPeriodNs);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        released = 1'b1;
        $display("four-state: resets released at %0.1f ns after %0d apb_clk periods", $realtime, ResetApbCycles);

        phase = "idle";
        idle(IdleCycles);

        // idle timeout of one unit, so that regions settle within the run
        phase = "apb";
        apb_transfer(1'b1, 12'h00C, 32'd1);
        apb_transfer(1'b0, 12'h010, 32'h0);
        apb_transfer(1'b0, 12'h00C, 32'h0);

        phase = "training";
        train(RegionA, 0, 15);
        train(RegionB, 0, 15);
        idle(SettleCycles);
        train(RegionC, 0, 7);
        feedback(RegionC, 9, 1'b1);
        feedback(RegionC, 10, 1'b0);
        idle(DrainCycles);

        phase = "counters";
        apb_transfer(1'b0, 12'h100 + 12'(4 * 7), 32'h0);
        apb_transfer(1'b0, 12'h100 + 12'(4 * 10), 32'h0);
        apb_transfer(1'b0, 12'h100 + 12'(4 * 17), 32'h0);

        finish_run();
    end

endmodule
