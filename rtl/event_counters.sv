module event_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [53:0] increments,
    input  logic [7:0]  global_usefulness,
    input  logic [4:0]  counter_select,
    output logic [31:0] counter_value
);

endmodule
