// read with read_verilog -formal, because the SystemVerilog frontend takes no global clock

// clock gate of the cell library, a latch on the low phase
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg open;

    always @* begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule

// clk alternates from low, and reset is held up to the first rising edge
module formal_clocking (
    input clk,
    input reset
);

    (* gclk *) reg formal_clock;
    reg clk_last = 1'b1;
    reg started = 1'b0;

    always @(posedge formal_clock) begin
        clk_last <= clk;
        started <= started | clk;
    end

    always @* begin
        assume (clk != clk_last);
    end

    always @* begin
        if (!started) begin
            assume (reset);
        end
    end

endmodule
