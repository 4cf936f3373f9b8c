module apb_regs (
    input  logic        apb_clk,
    input  logic        apb_reset,
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,

    output logic        cfg_enable,
    output logic [3:0]  cfg_core_enable,
    output logic        cfg_train_on_hits,
    output logic [3:0]  cfg_pf_threshold,
    output logic [3:0]  cfg_l2_threshold,
    output logic [3:0]  cfg_la_threshold,
    output logic [2:0]  cfg_depth,
    output logic [3:0]  cfg_drop_rate,
    output logic [7:0]  cfg_global_threshold,
    output logic [6:0]  cfg_train_min_count,
    output logic [10:0] cfg_idle_timeout,

    output logic [4:0]  counter_select,
    input  logic [31:0] counter_value
);

    // crossings
    logic        core_in_reset;
    logic        config_request;
    logic        config_request_core;
    logic        config_seen;
    logic        config_ack;
    logic        count_request;
    logic        count_request_core;
    logic        count_seen;
    logic        count_done;
    logic        count_ack;
    logic [4:0]  count_number;
    logic [31:0] counter_holding;

    sync_2ff u_status_sync (
        .clk (apb_clk),
        .d   (reset),
        .q   (core_in_reset)
    );

    sync_2ff u_config_request_sync (
        .clk (clk),
        .d   (config_request),
        .q   (config_request_core)
    );

    sync_2ff u_config_ack_sync (
        .clk (apb_clk),
        .d   (config_seen),
        .q   (config_ack)
    );

    sync_2ff u_count_request_sync (
        .clk (clk),
        .d   (count_request),
        .q   (count_request_core)
    );

    sync_2ff u_count_ack_sync (
        .clk (apb_clk),
        .d   (count_done),
        .q   (count_ack)
    );

    // configuration registers
    logic        ctrl_enable;
    logic [3:0]  ctrl_core_enable;
    logic        ctrl_train_on_hits;
    logic [3:0]  thresholds_pf;
    logic [3:0]  thresholds_l2;
    logic [3:0]  thresholds_la;
    logic [2:0]  thresholds_depth;
    logic [3:0]  filter_drop_rate;
    logic [7:0]  filter_global_threshold;
    logic [6:0]  filter_train_min_count;
    logic [10:0] sweep_idle_timeout;

    // address decode
    logic [9:0]  word;
    logic        config_hit;
    logic        status_hit;
    logic        counter_hit;

    assign word = apb_addr[11:2];
    assign config_hit = word[9:2] == 8'd0;
    assign status_hit = word == 10'd4;
    assign counter_hit = (word[9:5] == 5'b00010) && (word[4:0] <= 5'd18);

    // handshake state
    logic        send_pending;
    logic        config_pending;
    logic        config_busy;
    logic        config_start;
    logic        write_commit;
    logic        count_idle;
    logic        count_sent;
    logic        ready;

    // a write also waits for a send that is due but not started, so the held data never changes
    // under a transfer
    assign config_pending = config_request ^ config_ack;
    assign config_busy = ~core_in_reset & (config_pending | send_pending);
    assign write_commit = apb_sel & apb_enable & apb_write & ready & config_hit;
    assign config_start = ~config_pending & (send_pending | write_commit);
    // a counter request is sent only while the handshake is in step, because after an apb reset alone
    // the core's answer to a request sent before it can still be on its way
    assign count_idle = count_request == count_ack;

    // register read data
    logic [31:0] register_data;

    always_comb begin
        register_data = 32'd0;
        case (word[2:0])
            3'd0: begin
                register_data[0] = ctrl_enable;
                register_data[4:1] = ctrl_core_enable;
                register_data[5] = ctrl_train_on_hits;
            end
            3'd1: begin
                register_data[3:0] = thresholds_pf;
                register_data[7:4] = thresholds_l2;
                register_data[11:8] = thresholds_la;
                register_data[14:12] = thresholds_depth;
            end
            3'd2: begin
                register_data[3:0] = filter_drop_rate;
                register_data[11:4] = filter_global_threshold;
                register_data[18:12] = filter_train_min_count;
            end
            3'd3: begin
                register_data[10:0] = sweep_idle_timeout;
            end
            3'd4: begin
                register_data[0] = core_in_reset;
                register_data[1] = core_in_reset | config_pending | send_pending;
            end
            default: register_data = 32'd0;
        endcase
    end

    // transfer decision
    logic        decide;
    logic        complete;
    logic        error;
    logic [31:0] read_data;
    logic        count_flip;

    assign decide = apb_sel & ~ready;

    always_comb begin
        complete = 1'b0;
        error = 1'b0;
        read_data = 32'd0;
        count_flip = 1'b0;
        if (decide) begin
            if (apb_write) begin
                if (config_hit) begin
                    complete = ~config_busy;
                end else begin
                    complete = 1'b1;
                    error = 1'b1;
                end
            end else if (config_hit | status_hit) begin
                complete = 1'b1;
                read_data = register_data;
            end else if (counter_hit) begin
                if (core_in_reset) begin
                    complete = 1'b1;
                    error = 1'b1;
                end else if (count_sent) begin
                    if (count_idle) begin
                        complete = 1'b1;
                        read_data = counter_holding;
                    end
                end else begin
                    count_flip = count_idle;
                end
            end else begin
                complete = 1'b1;
                error = 1'b1;
            end
        end
    end

    // apb outputs
    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            ready <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= 32'd0;
        end else begin
            ready <= complete;
            apb_slverr <= error;
            apb_rdata <= read_data;
        end
    end

    // ready is held low at the port while the registers are in reset, so that a transfer whose ready is
    // registered at the assert edge of the reset is not completed on registers that the reset then clears;
    // it is decided again after the reset
    assign apb_ready = ready & ~apb_reset;

    // configuration writes
    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            ctrl_enable <= 1'b1;
            ctrl_core_enable <= 4'hF;
            ctrl_train_on_hits <= 1'b1;
            thresholds_pf <= 4'd2;
            thresholds_l2 <= 4'd8;
            thresholds_la <= 4'd4;
            thresholds_depth <= 3'd4;
            filter_drop_rate <= 4'd8;
            filter_global_threshold <= 8'd64;
            filter_train_min_count <= 7'd2;
            sweep_idle_timeout <= 11'd32;
        end else if (write_commit) begin
            case (word[1:0])
                2'd0: begin
                    ctrl_enable <= apb_wdata[0];
                    ctrl_core_enable <= apb_wdata[4:1];
                    ctrl_train_on_hits <= apb_wdata[5];
                end
                2'd1: begin
                    thresholds_pf <= apb_wdata[3:0];
                    thresholds_l2 <= apb_wdata[7:4];
                    thresholds_la <= apb_wdata[11:8];
                    thresholds_depth <= apb_wdata[14] ? 3'd4 : apb_wdata[14:12];
                end
                2'd2: begin
                    filter_drop_rate <= apb_wdata[3:0];
                    filter_global_threshold <= apb_wdata[11:4];
                    filter_train_min_count <= apb_wdata[18:12];
                end
                default: begin
                    sweep_idle_timeout <= apb_wdata[10:0];
                end
            endcase
        end
    end

    // configuration transfer, apb side
    // hold the request at 0 while the core is in reset, because the core's receiver restarts at 0,
    // and send the configuration again when the reset ends
    // an apb reset alone keeps the request, because clearing it would make the core load the
    // registers as the reset clears them, before the reset ends
    always_ff @(posedge apb_clk) begin
        if (core_in_reset) begin
            config_request <= 1'b0;
            send_pending <= 1'b1;
        end else if (apb_reset) begin
            send_pending <= 1'b1;
        end else begin
            config_request <= config_request ^ config_start;
            send_pending <= (send_pending | write_commit) & ~config_start;
        end
    end

    // counter read, apb side
    // an apb reset alone keeps the request, as it keeps the configuration request, because the core's
    // acknowledge is not reset, and a cleared request could later be met by the answer to the old one
    always_ff @(posedge apb_clk) begin
        if (core_in_reset) begin
            count_request <= 1'b0;
        end else if (!apb_reset) begin
            count_request <= count_request ^ count_flip;
        end
    end

    always_ff @(posedge apb_clk) begin
        if (apb_reset) begin
            count_sent <= 1'b0;
        end else begin
            count_sent <= count_flip | (count_sent & ~complete);
        end
    end

    always_ff @(posedge apb_clk) begin
        if (count_flip) begin
            count_number <= word[4:0];
        end
    end

    // configuration copy, core side
    logic config_load;
    logic config_clk;

    assign config_load = config_request_core ^ config_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            config_seen <= 1'b0;
        end else begin
            config_seen <= config_request_core;
        end
    end

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (reset | config_load),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (reset) begin
            cfg_enable <= 1'b1;
            cfg_core_enable <= 4'hF;
            cfg_train_on_hits <= 1'b1;
            cfg_pf_threshold <= 4'd2;
            cfg_l2_threshold <= 4'd8;
            cfg_la_threshold <= 4'd4;
            cfg_depth <= 3'd4;
            cfg_drop_rate <= 4'd8;
            cfg_global_threshold <= 8'd64;
            cfg_train_min_count <= 7'd2;
            cfg_idle_timeout <= 11'd32;
        end else begin
            cfg_enable <= ctrl_enable;
            cfg_core_enable <= ctrl_core_enable;
            cfg_train_on_hits <= ctrl_train_on_hits;
            cfg_pf_threshold <= thresholds_pf;
            cfg_l2_threshold <= thresholds_l2;
            cfg_la_threshold <= thresholds_la;
            cfg_depth <= thresholds_depth;
            cfg_drop_rate <= filter_drop_rate;
            cfg_global_threshold <= filter_global_threshold;
            cfg_train_min_count <= filter_train_min_count;
            cfg_idle_timeout <= sweep_idle_timeout;
        end
    end

    // counter copy, core side
    logic select_load;
    logic holding_load;
    logic holding_clk;

    assign select_load = count_request_core ^ count_seen;
    assign holding_load = count_seen ^ count_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_seen <= 1'b0;
            count_done <= 1'b0;
        end else begin
            count_seen <= count_request_core;
            count_done <= count_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (select_load) begin
            counter_select <= count_number;
        end
    end

    // no reset here, because a read can still complete with the copy after a core reset has started
    clock_gate u_holding_gate (
        .clk         (clk),
        .enable      (holding_load),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        counter_holding <= counter_value;
    end

endmodule
