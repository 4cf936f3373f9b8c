module region_table (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [10:0] cfg_idle_timeout,

    input  logic        train_head_valid,
    input  logic [45:0] train_head_addr,
    input  logic [1:0]  train_head_core,
    output logic        train_pop,
    input  logic        fb_head_valid,
    input  logic [45:0] fb_head_addr,
    input  logic        fb_head_used,
    output logic        fb_pop,

    output logic        cycle_odd,

    output logic        lookup_valid,
    output logic [39:0] lookup_region,
    output logic [1:0]  lookup_way,
    output logic [5:0]  lookup_offset,
    output logic [9:0]  lookup_index,
    output logic [63:0] lookup_access_map,
    output logic [63:0] lookup_prefetch_map,

    output logic        access_write_valid,
    output logic [5:0]  access_write_set,
    output logic [1:0]  access_write_way,
    output logic [5:0]  access_write_offset,

    output logic        kill_valid,
    output logic [5:0]  kill_set,
    output logic [1:0]  kill_way,

    input  logic [1:0]  mark_write_valid,
    input  logic [6:0]  mark_write_row0,
    input  logic [6:0]  mark_write_row1,
    input  logic [63:0] mark_write_bits0,
    input  logic [63:0] mark_write_bits1,
    output logic [1:0]  mark_write_ready,

    output logic        settle_valid,
    output logic [63:0] settle_access_map,
    output logic [6:0]  settle_count,

    output logic        feedback_valid,
    output logic        feedback_used,
    output logic        feedback_found,
    output logic [9:0]  feedback_index,

    output logic        event_allocation,
    output logic        event_settled
);

endmodule
