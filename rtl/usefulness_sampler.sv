module usefulness_sampler (
    input  logic        clk,
    input  logic        reset,
    input  logic        feedback_valid,
    input  logic        feedback_used,
    input  logic        feedback_found,
    input  logic [9:0]  feedback_index,
    output logic [9:0]  probe_index,
    input  logic        probe_valid,
    input  logic        sampler_init_valid,
    input  logic [9:0]  sampler_init_index,
    output logic        rewrite_valid,
    output logic [9:0]  rewrite_index,
    output logic [1:0]  rewrite_grade,
    output logic [7:0]  global_usefulness,
    output logic        event_fb_used
);

endmodule
