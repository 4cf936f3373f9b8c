module train_in (
    input  logic        clk,
    input  logic        reset,
    input  logic        train_valid,
    input  logic [45:0] train_addr,
    input  logic        train_hit,
    input  logic        train_pf_hit,
    input  logic [1:0]  train_core,
    input  logic        cfg_enable,
    input  logic [3:0]  cfg_core_enable,
    input  logic        cfg_train_on_hits,
    input  logic        pop,
    output logic        head_valid,
    output logic [45:0] head_addr,
    output logic [1:0]  head_core,
    output logic        event_accepted,
    output logic        event_dropped,
    output logic        event_filtered,
    output logic        event_pf_hit
);

endmodule
