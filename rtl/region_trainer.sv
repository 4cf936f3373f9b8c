module region_trainer (
    input  logic        clk,
    input  logic        reset,
    input  logic [6:0]  cfg_train_min_count,
    input  logic        settle_valid,
    input  logic [63:0] settle_access_map,
    input  logic [6:0]  settle_count,
    output logic        pair_valid,
    output logic [9:0]  pair_index,
    output logic [7:0]  pair_prediction,
    input  logic        pair_take,
    output logic        event_settled_dropped
);

endmodule
