module fb_in (
    input  logic        clk,
    input  logic        reset,
    input  logic        fb_valid,
    input  logic [45:0] fb_addr,
    input  logic        fb_used,
    input  logic        cfg_enable,
    input  logic        pop,
    output logic        head_valid,
    output logic [45:0] head_addr,
    output logic        head_used,
    output logic        event_accepted,
    output logic        event_dropped
);

endmodule
