module event_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [71:0] events,
    input  logic [7:0]  global_usefulness,
    input  logic [4:0]  counter_select,
    output logic [31:0] counter_value
);

    localparam int COUNTERS = 18;

    logic [71:0] events_held;
    logic [53:0] increments;
    logic [53:0] increments_held;
    logic [31:0] counts [COUNTERS];

    // the events come late from deep logic and the counters sit far from most of it, so the events are
    // registered near where they are made, summed, and registered again ahead of the adders
    always_ff @(posedge clk) begin
        if (reset) begin
            events_held <= 72'd0;
        end else begin
            events_held <= events;
        end
    end

    always_comb begin
        for (int n = 0; n < COUNTERS; n++) begin
            increments[3*n +: 3] = 3'(events_held[4*n]) + 3'(events_held[4*n+1]) + 3'(events_held[4*n+2]) + 3'(events_held[4*n+3]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            increments_held <= 54'd0;
        end else begin
            increments_held <= increments;
        end
    end

    for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
        logic [2:0]  increment;
        logic        count_clk;
        logic [31:0] count;

        assign increment = increments_held[3*n +: 3];

        clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | (increment != 3'd0)),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (reset) begin
                count <= 32'd0;
            end else begin
                count <= count + {29'd0, increment};
            end
        end

        assign counts[n] = count;
    end

    // read mux
    always_comb begin
        counter_value = 32'd0;
        if (counter_select < 5'(COUNTERS)) begin
            counter_value = counts[counter_select];
        end else if (counter_select == 5'(COUNTERS)) begin
            counter_value = {24'd0, global_usefulness};
        end
    end

endmodule
