`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic open;

    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & (open === 1'b1);

endmodule
