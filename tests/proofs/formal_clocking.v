// read with read_verilog -formal, because the SystemVerilog frontend takes no global clock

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
