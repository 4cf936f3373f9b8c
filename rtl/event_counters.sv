module event_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [53:0] increments,
    input  logic [7:0]  global_usefulness,
    input  logic [4:0]  counter_select,
    output logic [31:0] counter_value
);

    localparam int COUNTERS = 18;

    logic [53:0] increments_held;
    logic [31:0] counts [COUNTERS];

    // the events come late from deep logic, so each count adds them one cycle later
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
