// read with read_verilog -formal, because the SystemVerilog frontend takes no global clock

// clk alternates from low, and reset is high in the step that the first rising edge samples
module formal_clocking (
    input clk,
    input reset
);

    (* gclk *) reg formal_clock;
    reg clk_last = 1'b1;
    reg first = 1'b1;

    always @(posedge formal_clock) begin
        clk_last <= clk;
        first <= 1'b0;
    end

    always @* begin
        assume (clk != clk_last);
    end

    always @* begin
        if (first) begin
            assume (reset);
        end
    end

endmodule
