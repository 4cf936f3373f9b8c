module issue_queue #(
    parameter int QUEUE_ENTRIES = 48
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        line_valid,
    input  logic [45:0] line_addr,
    input  logic        line_level,
    output logic        line_duplicate,
    output logic        enqueue_ready,
    output logic        pf_valid,
    output logic [45:0] pf_addr,
    output logic        pf_level,
    input  logic        pf_ready,
    output logic        event_duplicate,
    output logic        event_issued
);

endmodule
