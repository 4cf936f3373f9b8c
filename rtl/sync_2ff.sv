module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

endmodule
