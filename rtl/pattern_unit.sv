module pattern_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        cycle_odd,
    input  logic [3:0]  cfg_la_threshold,
    input  logic [2:0]  cfg_depth,
    input  logic [7:0]  cfg_global_threshold,
    input  logic [7:0]  global_usefulness,

    input  logic        lookup_valid,
    input  logic [5:0]  lookup_set,
    input  logic [1:0]  lookup_way,
    input  logic [5:0]  lookup_offset,
    input  logic [9:0]  lookup_index,

    input  logic        kill_valid,
    input  logic [5:0]  kill_set,
    input  logic [1:0]  kill_way,

    input  logic        pair_valid,
    input  logic [9:0]  pair_index,
    input  logic [7:0]  pair_prediction,
    output logic        pair_take,

    input  logic        rewrite_valid,
    input  logic [9:0]  rewrite_index,
    input  logic [1:0]  rewrite_grade,

    input  logic [9:0]  probe_index,
    output logic        probe_valid,

    output logic        sampler_init_valid,
    output logic [9:0]  sampler_init_index,

    output logic        lookup_word_valid,
    output logic [63:0] lookup_word,
    output logic        chain_start_valid,
    output logic [1:0]  chain_start_slot,
    output logic [2:0]  step_valid,
    output logic [1:0]  step_slot0,
    output logic [1:0]  step_slot1,
    output logic [1:0]  step_slot2,
    output logic [5:0]  step_offset0,
    output logic [5:0]  step_offset1,
    output logic [5:0]  step_offset2,
    output logic [63:0] step_word0,
    output logic [63:0] step_word1,
    output logic [63:0] step_word2,

    output logic        event_pattern_update,
    output logic [1:0]  event_lookahead_steps,
    output logic        event_chain_ended,
    output logic        event_rewrite_dropped
);

endmodule
