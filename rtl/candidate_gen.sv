module candidate_gen (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [3:0]  cfg_pf_threshold,
    input  logic [3:0]  cfg_l2_threshold,
    input  logic [3:0]  cfg_drop_rate,
    input  logic [7:0]  cfg_global_threshold,
    input  logic [7:0]  global_usefulness,

    input  logic        lookup_valid,
    input  logic [39:0] lookup_region,
    input  logic [1:0]  lookup_way,
    input  logic [5:0]  lookup_offset,
    input  logic [63:0] lookup_access_map,
    input  logic [63:0] lookup_prefetch_map,

    input  logic        access_write_valid,
    input  logic [5:0]  access_write_set,
    input  logic [1:0]  access_write_way,
    input  logic [5:0]  access_write_offset,

    input  logic        kill_valid,
    input  logic [5:0]  kill_set,
    input  logic [1:0]  kill_way,

    input  logic        lookup_word_valid,
    input  logic [63:0] lookup_word,
    input  logic        chain_start_valid,
    input  logic [1:0]  chain_start_slot,
    input  logic [2:0]  step_valid,
    input  logic [1:0]  step_slot0,
    input  logic [1:0]  step_slot1,
    input  logic [1:0]  step_slot2,
    input  logic [5:0]  step_offset0,
    input  logic [5:0]  step_offset1,
    input  logic [5:0]  step_offset2,
    input  logic [63:0] step_word0,
    input  logic [63:0] step_word1,
    input  logic [63:0] step_word2,

    output logic [1:0]  mark_write_valid,
    output logic [6:0]  mark_write_row0,
    output logic [6:0]  mark_write_row1,
    output logic [63:0] mark_write_bits0,
    output logic [63:0] mark_write_bits1,
    input  logic [1:0]  mark_write_ready,

    output logic        line_valid,
    output logic [45:0] line_addr,
    output logic        line_level,
    input  logic        line_duplicate,
    input  logic        enqueue_ready,

    output logic [2:0]  event_masks_filtered,
    output logic [2:0]  event_masks_dropped
);

endmodule
